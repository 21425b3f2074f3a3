#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess

from result import Result

LINE = re.compile(r"CLOCK (\S+) (\S+) sinks (\d+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) skew (-?[\d.]+)")
MACRO = re.compile(r"MACRO (\S+) (\S+) (\S+) arrival (-?[\d.]+) launch (\d+) (-?[\d.]+) capture (\d+) (-?[\d.]+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--reference", nargs="*", default=[], metavar="CLOCK=SLOW,FAST",
                        help="mean insertion (ps) at the slow and fast corners that the tree must stay near")
    parser.add_argument("--window", type=float, default=10.0, help="largest distance from the reference (ps)")
    parser.add_argument("--result")
    args = parser.parse_args()
    result = Result("clock_tree", args.result)

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.db, args.spef, args.sdc] + args.slow_libs + args.fast_libs
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        result.fail(f"missing input {' '.join(missing)}")
    script = pathlib.Path(__file__).with_name("clock_tree.tcl")

    # ONE SESSION A CORNER
    rows = {}
    macros = {}
    for corner, libs in (("slow", args.slow_libs), ("fast", args.fast_libs)):
        report = work / f"{corner}.txt"
        report.unlink(missing_ok=True)
        environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_LIBS=" ".join(libs), CLOCK_DB=args.db,
                           CLOCK_SPEF=args.spef, CLOCK_SDC=args.sdc, CLOCK_REPORT=str(report))
        try:
            run = subprocess.run(shlex.split(args.router) + [str(script)], env=environment,
                                 capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            result.fail(f"the {corner} corner ran past {args.timeout} s")
        log = work / f"{corner}.log"
        log.write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not report.is_file():
            result.fail(f"the {corner} corner stopped with exit {run.returncode}; see {log}")
        for line in report.read_text().splitlines():
            if line.startswith(("EARLIEST ", "LATEST ")):
                continue
            if line.startswith("MACRO "):
                match = MACRO.fullmatch(line.strip())
                if not match or match.group(3) != corner:
                    result.fail(f"cannot read \"{line}\" in {report}")
                name, pin, _, arrival, launched, launch, captured, capture = match.groups()
                macros[(name, pin, corner)] = (float(arrival), int(launched), float(launch), int(captured), float(capture))
                continue
            match = LINE.fullmatch(line.strip())
            if not match:
                result.fail(f"cannot read \"{line}\" in {report}")
            clock = match.group(1)
            if match.group(2) != corner:
                result.fail(f"{report} names corner {match.group(2)}")
            rows[(clock, corner)] = tuple(map(float, match.groups()[3:])) + (int(match.group(3)),)

    # TABLE
    print("clock     corner  sinks  insertion min  mean    max (ps)  skew (ps)")
    figures = []
    for clock in args.clocks:
        for corner in ("slow", "fast"):
            if (clock, corner) not in rows:
                result.fail(f"no arrivals for {clock} at the {corner} corner")
            low, mean, high, skew, sinks = rows[(clock, corner)]
            print(f"{clock:9} {corner:6} {sinks:6}  {low:13.1f} {mean:6.1f} {high:6.1f}  {skew:9.1f}")
            figures.append(f"{clock} {corner} insertion {mean:.0f} ({low:.0f} to {high:.0f}) skew {skew:.0f}")
    for corner in ("slow", "fast"):
        offset = rows[("clk", corner)][1] - rows[("cfg_clk", corner)][1]
        print(f"mean insertion of clk less cfg_clk at {corner}: {offset:.1f} ps")
        figures.append(f"clk-cfg_clk {corner} {offset:.0f}")

    # INSERTION AGAINST THE REFERENCE
    outside = []
    for entry in args.reference:
        clock, _, values = entry.partition("=")
        try:
            references = dict(zip(("slow", "fast"), map(float, values.split(",")), strict=True))
        except ValueError:
            result.fail(f"--reference takes CLOCK=SLOW,FAST, not {entry}")
        for corner, reference in references.items():
            if (clock, corner) not in rows:
                result.fail(f"no arrivals for {clock} at the {corner} corner")
            mean = rows[(clock, corner)][1]
            print(f"{clock} at {corner}: mean insertion {mean:.1f} ps against {reference:.1f} ps, "
                  f"{mean - reference:+.1f} ps (window {args.window:g} ps)")
            figures.append(f"{clock} {corner} {mean - reference:+.1f} from {reference:g}")
            if abs(mean - reference) > args.window:
                outside.append(f"{clock} at {corner} {mean:.1f} ps against {reference:g} ps")
    if outside:
        result.fail(f"mean insertion more than {args.window:g} ps from the reference: " + ", ".join(outside))

    # MACRO CLOCK PINS AGAINST THEIR REGISTERS
    if not macros:
        result.fail("no macro clock pins in the report")
    print()
    print("macro clock pin                                 corner  arrival  launch (n)      capture (n)   (ps)")
    for corner in ("slow", "fast"):
        pins = sorted(key for key in macros if key[2] == corner)
        if not pins:
            result.fail(f"no macro clock pins at the {corner} corner")
        worst_launch = worst_capture = 0.0
        for name, pin, _ in pins:
            arrival, launched, launch, captured, capture = macros[(name, pin, corner)]
            if launched == 0 or (pin != "wclk" and captured == 0):
                result.fail(f"{name}/{pin} has no launching or capturing register at the {corner} corner")
            print(f"{name + '/' + pin:47} {corner:6} {arrival:8.1f}  {launch:7.1f} ({launched:4})  "
                  + (f"{capture:7.1f} ({captured:4})" if captured else "      - (   0)"))
            worst_launch = max(worst_launch, arrival - launch, key=abs)
            if captured:
                worst_capture = max(worst_capture, arrival - capture, key=abs)
        arrivals = [macros[key][0] for key in pins]
        figures.append(f"macros {corner} {min(arrivals):.0f} to {max(arrivals):.0f}, "
                       f"most {worst_launch:.0f} from launch and {worst_capture:.0f} from capture registers")
    result.passed("ps, late arrivals at register and macro clock pins: " + "; ".join(figures))


if __name__ == "__main__":
    main()
