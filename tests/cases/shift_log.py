#!/usr/bin/env python3
import pathlib
import re
import sys

# Stands in for the simulator: every scan output reads 0 from the first cycle on.
files = pathlib.Path(sys.argv[1]).read_text().split()
bench = next(pathlib.Path(f).read_text() for f in files if f.endswith("lap_scan_tb.sv"))
cycles = int(re.search(r"cycle <= (\d+)", bench).group(1))
width = int(re.search(r"logic \[(\d+):0\] pattern \[(\d+)\]", bench).group(2))
for cycle in range(1, cycles + 1):
    print(f"SHIFT {cycle} {'0' * width}")
print("SHIFT END")
