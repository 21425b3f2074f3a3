#!/usr/bin/env python3
"""Write the design description of the patched copy, with its sources under the copy's folder."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the frozen design's JSON")
parser.add_argument("--root", required=True, help="folder of the patched copy, relative to the project")
parser.add_argument("--out", required=True)
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS", help="a clock's period in the copy")
parser.add_argument("--sdc", nargs="+", help="the flow's constraints of the copy")
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
root = args.root.rstrip("/")
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not (pathlib.Path(root) / path).is_file():
        raise SystemExit(f"copy_design: {root}/{path} is missing")

design["files"] = [f"{root}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{root}/{design['model']}"
for setting in args.clock:
    port, _, period = setting.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not period:
        raise SystemExit(f"copy_design: cannot set clock {setting}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
if args.sdc:
    design["flow"]["sdc"] = args.sdc
pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
