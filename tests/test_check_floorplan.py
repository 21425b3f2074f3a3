#!/usr/bin/env python3
import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = [PLATFORM / "lef/asap7_tech_1x_201209.lef", PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        PLATFORM / "lef/fakeram_256x64.lef", PLATFORM / "lef/fakeregfile_64x64.lef"]
EXPECTED = ["die aspect", "starting utilization", "table macros in facing pairs", "tracker macros in facing pairs",
            "pins on their edges", "scan chains", "technology ends at the top layer",
            "every row segment crossed by M7 straps"]

results = []
with tempfile.TemporaryDirectory() as work:
    bad = pathlib.Path(work) / "bad.def"
    subprocess.run([sys.executable, ROOT / "tests/cases/bad_floorplan_def.py", bad], check=True)
    run = subprocess.run([sys.executable, ROOT / "flow/check_floorplan.py", bad, "--floorplan-def", bad,
                          "--settings", ROOT / "flow/floorplan.toml", "--flow-settings", ROOT / "flow/settings.tcl",
                          "--lef", *LEFS], capture_output=True, text=True)
    print(run.stdout + run.stderr)
    results.append(("check fails on the bad floorplan", run.returncode == 1))
    for name in EXPECTED:
        results.append((f"reports {name}", f"FAIL: {name}" in run.stdout))

for name, ok in results:
    print(f"{'PASS' if ok else 'FAIL'}: {name}")
failures = sum(not ok for _, ok in results)
print(f"{len(results) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
