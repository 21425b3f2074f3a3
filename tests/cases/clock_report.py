#!/usr/bin/env python3
"""Stand-in for the router: writes a clock report with the given mean insertion at each corner."""
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--clk", nargs=2, type=float, required=True, metavar=("SLOW", "FAST"))
parser.add_argument("--cfg-clk", nargs=2, type=float, required=True, metavar=("SLOW", "FAST"))
parser.add_argument("script")
args = parser.parse_args()

corner = os.environ["CLOCK_CORNER"]
index = 0 if corner == "slow" else 1
with open(os.environ["CLOCK_REPORT"], "w") as report:
    for clock, means in (("clk", args.clk), ("cfg_clk", args.cfg_clk)):
        mean = means[index]
        report.write(f"CLOCK {clock} {corner} sinks 100 min {mean - 10:.2f} mean {mean:.2f} max {mean + 10:.2f} skew 20.00\n")
    report.write(f"MACRO u_table/clk clk {corner} arrival {args.clk[index]:.2f} launch 10 {args.clk[index]:.2f} "
                 f"capture 10 {args.clk[index]:.2f}\n")
