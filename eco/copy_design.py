#!/usr/bin/env python3
"""Write the design description of the patched copy, with its sources under the copy's folder."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the frozen design's JSON")
parser.add_argument("--root", required=True, help="folder of the patched copy, relative to the project")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
root = args.root.rstrip("/")
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not (pathlib.Path(root) / path).is_file():
        raise SystemExit(f"copy_design: {root}/{path} is missing")

design["files"] = [f"{root}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{root}/{design['model']}"
pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
