#!/usr/bin/env python3
import json
import pathlib
import sys

# The block's RTL with scan_out left unknown, and a file list for the reset bench.
root = pathlib.Path(__file__).resolve().parents[2]
work = pathlib.Path(sys.argv[1])
work.mkdir(parents=True, exist_ok=True)
files = []
for name in json.loads((root / "design.json").read_text())["files"]:
    text = (root / name).read_text()
    if name.endswith("rtl/lap.sv"):
        if "assign scan_out = '0;" not in text:
            sys.exit("x_scan_out_rtl: the top no longer ties scan_out low")
        text = text.replace("assign scan_out = '0;", "assign scan_out = 'x;")
    copy = work / pathlib.Path(name).name
    copy.write_text(text)
    files.append(copy)
files += [root / "model/ICGx1_ASAP7_75t_L.sv", root / "model/fakeram_256x64.sv", root / "model/fakeregfile_64x64.sv",
          root / "tb/lap_reset_x_tb.sv"]
(work / "files.f").write_text("\n".join(map(str, files)) + "\n")
