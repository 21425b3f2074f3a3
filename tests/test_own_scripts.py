#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import shlex
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "signoff/scripts"
CASES = ROOT / "tests/cases"
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CELL_LIBS = [LIBERTY / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}"
             for flavour in ("LVT", "SLVT")
             for group, date in (("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]

parser = argparse.ArgumentParser()
parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
options = parser.parse_args()

results = []


def check(name, condition, run=None):
    results.append(condition)
    print(f"{'PASS' if condition else 'FAIL'}: {name}")
    if run is not None and not condition:
        print((run.stdout + run.stderr).strip()[-1500:])


def script(name, *arguments):
    return subprocess.run([sys.executable, SCRIPTS / name, *map(str, arguments)], capture_output=True, text=True)


with tempfile.TemporaryDirectory() as work:
    work = pathlib.Path(work)

    # SCAN SHIFT
    settings = work / "scan.toml"
    settings.write_text('[scan]\nchains = 2\nclocks = ["clk", "cfg_clk"]\n')
    good, broken, slvt = work / "good.v", work / "broken.v", work / "slvt.v"
    subprocess.run([sys.executable, CASES / "scan_netlist.py", good], check=True)
    subprocess.run([sys.executable, CASES / "scan_netlist.py", broken, "--broken"], check=True)
    subprocess.run([sys.executable, CASES / "scan_netlist.py", slvt, "--slvt"], check=True)

    def shift(netlist, simulate, *extra):
        return script("scan_shift.py", "--netlist", netlist, "--liberty", *CELL_LIBS, "--settings", settings,
                      "--work", work / "scan", "--simulate", simulate, "--result", work / "scan.txt", *extra)

    run = shift(good, options.simulate)
    check("two short chains shift with their lengths and inversions", run.returncode == 0
          and "2 chains (1 on cfg_clk, 1 on clk) of 2 to 2 flops" in run.stdout, run)
    run = shift(broken, options.simulate)
    check("a net that feeds two scan inputs fails the trace", run.returncode == 1
          and "chain 0 reaches 2 scan inputs after 1 flops" in run.stdout, run)
    run = shift(good, f"{shlex.quote(sys.executable)} {CASES / 'shift_log.py'} {{files}}")
    check("outputs known before the chain length fail the comparison", run.returncode == 1
          and "first known scan_out after 1 cycles, traced length 2" in run.stdout, run)
    run = shift(good, "sleep 30", "--timeout", "1")
    check("a simulation past its time-out fails", run.returncode == 1 and "ran past 1 s" in run.stdout, run)
    run = shift(good, "false")
    check("a simulator that exits 1 fails", run.returncode == 1 and "exited with 1" in run.stdout, run)
    run = shift(work / "none.v", options.simulate)
    check("a missing netlist fails", run.returncode == 1 and "no netlist" in run.stdout, run)

    # FOUR-STATE RESET RUN
    subprocess.run([sys.executable, CASES / "x_scan_out_rtl.py", work / "rtl"], check=True)
    simulate = options.simulate.format(files=work / "rtl/files.f", top="lap_reset_x_tb")
    run = script("record.py", "reset_x", "--result", work / "reset_x.txt", "--figure", "RESET_X", "X-FAULT",
                 "--pass", "^RESET_X PASS", "--", *shlex.split(simulate))
    check("scan_out unknown after reset fails the reset run", run.returncode == 1
          and "X-FAULT" in run.stdout and "scan_out" in run.stdout, run)
    run = script("record.py", "reset_x", "--result", work / "reset_x.txt", "--figure", "RESET_X",
                 "--pass", "^RESET_X PASS", "--timeout", "1", "--", "sleep", "30")
    check("a reset run past its time-out fails", run.returncode == 1 and "ran past 1 s" in run.stdout, run)

    # SLVT SHARE
    run = script("vt_share.py", slvt, "--max-pct", "25", "--result", work / "vt.txt")
    check("a netlist with 3 of 9 cells in SLVT fails", run.returncode == 1 and "33.33% SLVT" in run.stdout, run)
    run = script("vt_share.py", good, "--max-pct", "25", "--result", work / "vt.txt")
    check("the same netlist in LVT passes", run.returncode == 0, run)

    # CLOCK TREES
    run = script("clock_tree.py", "--router", "false", "--db", work / "none.odb", "--spef", work / "none.spef",
                 "--sdc", ROOT / "constraints/lap_func.sdc", "--slow-libs", *CELL_LIBS[:3], "--fast-libs", *CELL_LIBS[:3],
                 "--work", work / "clock", "--result", work / "clock.txt")
    check("a missing routed database fails the clock report", run.returncode == 1 and "missing input" in run.stdout, run)
    for name in ("none.odb", "none.spef"):
        (work / name).write_text("")

    def insertion(clk, cfg_clk):
        router = f"{shlex.quote(sys.executable)} {CASES / 'clock_report.py'} --clk {clk} --cfg-clk {cfg_clk}"
        return script("clock_tree.py", "--router", router, "--db", work / "none.odb", "--spef", work / "none.spef",
                      "--sdc", ROOT / "constraints/lap_func.sdc", "--slow-libs", *CELL_LIBS[:3],
                      "--fast-libs", *CELL_LIBS[:3], "--work", work / "clock", "--result", work / "clock.txt",
                      "--reference", "clk=325,195", "cfg_clk=309,181", "--window", "10")

    run = insertion("331 190", "305 185")
    check("a tree within 10 ps of the reference insertion passes", run.returncode == 0, run)
    run = insertion("310 186", "294 172")
    check("a tree 15 ps short of the reference insertion at SS fails", run.returncode == 1
          and "clk at slow 310.0 ps against 325 ps" in run.stdout, run)

    # IR DROP AND TRACKS
    report = work / "report.json"
    report.write_text(json.dumps({"figures": {}, "checks": {"ir": {"status": "error", "items": [], "figures": {}}}}))
    grid = work / "grid.def"
    grid.write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\nSPECIALNETS 1 ;\n"
                    "- VDD ( * VDD ) + ROUTED M6 544 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 )\n"
                    "  NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 ) ;\nEND SPECIALNETS\nEND DESIGN\n")
    tech = LIBERTY.parent.parent / "lef/asap7_tech_1x_201209.lef"
    run = script("ir_tracks.py", "--report", report, "--def", grid, "--lef", tech, "--result", work / "ir.txt")
    check("a sign-off report without an IR figure fails", run.returncode == 1 and "gave no ir_drop_pct" in run.stdout
          and "grid tracks M6" in run.stdout, run)

    # MACRO POWER FLOOR
    instances = work / "instances.tsv"
    instances.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                         "u_bank\tfakeram_256x64\t0.00095\t0.0\t0.00013\t0.00108\n"
                         "u_file\tfakeregfile_64x64\t0.00041\t0.0\t0.00013\t0.00054\n")
    config = work / "power.toml"
    config.write_text("[power]\nmacro_mw.fakeram_256x64 = 0.95\nmacro_mw.fakeregfile_64x64 = 1.0\n")
    floors = ["--floor", "fakeram_256x64=2.0", "fakeregfile_64x64=1.5"]
    run = script("macro_power.py", "--instances", instances, "--power-config", config, *floors)
    check("macros counted at their floors pass", run.returncode == 0, run)
    config.write_text("[power]\nmacro_mw.fakeram_256x64 = 0.85\nmacro_mw.fakeregfile_64x64 = 1.0\n")
    run = script("macro_power.py", "--instances", instances, "--power-config", config, *floors)
    check("an added power 0.1 mW short fails the floor", run.returncode == 1 and "below the floor" in run.stdout, run)

    # REVISION 1 BENCH ON A LATER REVISION
    for side, text in (("one", "BENCH PASS"), ("two", "BENCH PASS")):
        (work / side).mkdir()
        (work / side / "run.test=workload.log").write_text(f"FIGURE cycles 10\n- simulator report\n{text}\n")
    report = work / "bench.json"
    report.write_text(json.dumps({"checks": {"bench": {"status": "pass"}}}))
    run = script("bench_compare.py", work / "one", work / "two", "--report", report, "--key", "rev1_bench_rev3")
    check("runs that print the same pass", run.returncode == 0 and "1 of 1 runs" in run.stdout, run)
    (work / "two" / "run.test=workload.log").write_text("FIGURE cycles 11\nBENCH PASS\n")
    run = script("bench_compare.py", work / "one", work / "two", "--report", report, "--key", "rev1_bench_rev3")
    check("a run that prints another figure fails under the revision's key",
          run.returncode == 1 and "FAIL: rev1_bench_rev3:" in run.stdout and "differ: test=workload" in run.stdout, run)
    (work / "two" / "run.test=workload.log").unlink()
    run = script("bench_compare.py", work / "one", work / "two", "--report", report, "--key", "rev1_bench_rev3")
    check("a missing run fails", run.returncode == 1 and "is missing" in run.stdout, run)

    # FEED POINTS ON THE RELEASED GRID
    def grid(name, *options):
        subprocess.run([sys.executable, CASES / "grid_def.py", work / name, *options], check=True)
        return work / name

    released = grid("released.def")
    feeds = grid("feeds.toml", "--power")

    def feed_points(design, config=feeds):
        return script("feed_points.py", "--power-config", config, "--reference-def", released, "--def", design,
                      "--result", work / "feed_points.txt")

    run = feed_points(grid("same.def"))
    check("the released grid passes against itself", run.returncode == 0
          and "16 VDD and 16 VSS feed points" in run.stdout and "straps added M6 0, M7 0" in run.stdout, run)
    run = feed_points(grid("shifted.def", "--shift"))
    check("a grid shifted by one strap pitch fails", run.returncode == 1
          and "32 of 32 feed points off a same-net strap" in run.stdout, run)
    run = feed_points(grid("narrow.def", "--narrow"))
    check("a narrower strap on the same centre line fails", run.returncode == 1
          and "1 of 14 released straps not kept: M7 VDD x 5.000 width 0.544" in run.stdout, run)
    run = feed_points(grid("extra.def", "--extra"))
    check("a strap added between released ones passes and is counted", run.returncode == 0
          and "straps added M6 0, M7 1" in run.stdout, run)
    run = feed_points(released, grid("past_end.toml", "--power", "--past-end"))
    check("a feed point 0.1 um past a strap's end fails", run.returncode == 1
          and "VDD (5.000, 29.100) nearest M7 VDD x 5.000" in run.stdout, run)
    run = feed_points(grid("rect.def", "--rect"))
    check("an M7 shape the check cannot read fails", run.returncode == 1 and "cannot read VDD's + RECT M7" in run.stdout, run)
    run = feed_points(work / "none.def")
    check("a missing DEF fails", run.returncode == 1 and "missing input" in run.stdout, run)

    # SUMMARY
    run = script("summary.py", "--results", work, "--keys", "scan_shift", "absent", "--pending", work / "pending")
    check("a script that left no result fails the summary", run.returncode == 1 and "no result in" in run.stdout, run)

failures = results.count(False)
print(f"{len(results) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
