#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess

from result import Result

LINE = re.compile(r"CLOCK (\S+) (\S+) sinks (\d+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) skew (-?[\d.]+)")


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
    result.passed("ps, late arrivals at register and macro clock pins: " + "; ".join(figures))


if __name__ == "__main__":
    main()
