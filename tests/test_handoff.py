#!/usr/bin/env python3
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

results = []


def check(name, condition, run=None):
    results.append(condition)
    print(f"{'PASS' if condition else 'FAIL'}: {name}")
    if run is not None and not condition:
        print((run.stdout + run.stderr).strip()[-1500:])


def check_lef(folder, removed):
    return subprocess.run([sys.executable, ROOT / "flow/handoff/check_lef.py", folder / "lap.lef",
                           "--netlist", folder / "lap.v", "--removed", removed], capture_output=True, text=True)


with tempfile.TemporaryDirectory() as work:
    work = pathlib.Path(work)
    removed = work / "removed_layers.txt"
    removed.write_text("V7\nM8\nV8\nM9\nV9\nPad\n")
    bad, clean = work / "bad", work / "clean"
    subprocess.run([sys.executable, ROOT / "tests/cases/abstract_lef.py", bad], check=True)
    subprocess.run([sys.executable, ROOT / "tests/cases/abstract_lef.py", clean, "--clean"], check=True)

    # LEF ABSTRACT
    run = check_lef(bad, removed)
    check("an abstract with V7 and M8 shapes and a port without a pin fails", run.returncode == 1
          and "removed layers named: M8 V7" in run.stdout and "ports without a pin, such as ren_valid[1]" in run.stdout, run)
    run = check_lef(clean, removed)
    check("the same abstract on M1 to M7 with every port passes", run.returncode == 0
          and "4 ports and VDD VSS as pins on M4 M5 M7" in run.stdout, run)
    run = check_lef(work / "none", removed)
    check("a missing abstract fails", run.returncode != 0 and "no file" in run.stderr, run)

failures = results.count(False)
print(f"{len(results) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
