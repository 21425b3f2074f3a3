#!/usr/bin/env python3
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LAYERMAP = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"
REMOVED = ["M8", "M9", "V7", "V8"]

results = []


def check(name, condition):
    results.append(condition)
    print(f"{'PASS' if condition else 'FAIL'}: {name}")


def run(*command):
    return subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True)


with tempfile.TemporaryDirectory() as work:
    work = pathlib.Path(work)
    kit = work / "kit"

    # SEVEN-LAYER COPY
    made = run(ROOT / "flow/kit/cut_stack.py", "--platform", PLATFORM,
               "--tech-lef", "lef/asap7_tech_1x_201209.lef", "--out", kit)
    check("layer cut runs", made.returncode == 0)
    lef = (kit / "tech.lef").read_text() if made.returncode == 0 else ""
    for layer in REMOVED:
        check(f"{layer} gone from the LEF", not re.search(rf"^\s*LAYER\s+{layer}\b", lef, re.M))
    check("M7 kept in the LEF", re.search(r"^LAYER M7\b", lef, re.M) is not None)
    set_rc = (kit / "setRC.tcl").read_text() if made.returncode == 0 else ""
    check("V7 and V8 gone from setRC", "V7" not in set_rc and "V8" not in set_rc and "V6" in set_rc)
    rules = (kit / "rcx_patterns.rules").read_text() if made.returncode == 0 else ""
    check("extraction rules hold seven metals", "LayerCount 7" in rules and "Metal 8" not in rules)

    # GDS CHECK
    bad = work / "removed_layer.gds"
    clean = work / "clean.gds"
    run(ROOT / "tests/cases/removed_layer_gds.py", bad)
    run(ROOT / "tests/cases/removed_layer_gds.py", clean, "--clean")
    removed = kit / "removed_layers.txt"
    failed = run(ROOT / "flow/kit/check_gds_layers.py", bad, "--layermap", LAYERMAP, "--removed", removed)
    check("GDS with M8 and V7 shapes fails", failed.returncode == 1 and "M8 drawing" in failed.stdout)
    passed = run(ROOT / "flow/kit/check_gds_layers.py", clean, "--layermap", LAYERMAP, "--removed", removed)
    check("GDS without them passes", passed.returncode == 0)
    missing = run(ROOT / "flow/kit/check_gds_layers.py", work / "none.gds", "--layermap", LAYERMAP, "--removed", removed)
    check("missing GDS fails", missing.returncode != 0)

failures = results.count(False)
print(f"{len(results) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
