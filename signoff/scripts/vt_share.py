#!/usr/bin/env python3
import argparse
import collections
import re

import netlist as netlist_module
from result import Result

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros, which are not counted")
    parser.add_argument("--flavour", default="SLVT")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--result")
    args = parser.parse_args()
    result = Result("slvt_share", args.result)

    try:
        design = netlist_module.Netlist(args.netlist)
    except netlist_module.NetlistError as error:
        result.fail(str(error))

    # CELLS BY THRESHOLD VOLTAGE
    counts = collections.Counter()
    unknown = set()
    for master, _ in design.instances.values():
        if master in args.black_box or PHYSICAL.match(master):
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", master)
        if not match:
            unknown.add(master)
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    if unknown:
        result.fail(f"cells of no known flavour: {' '.join(sorted(unknown)[:8])}")
    total = sum(counts.values())
    if total == 0:
        result.fail("the netlist has no standard cells")

    for flavour in ("LVT", "SLVT", "RVT"):
        print(f"{flavour:5} {counts[flavour]:7} {100 * counts[flavour] / total:6.2f}%")
    share = 100 * counts[args.flavour] / total
    figure = f"{share:.2f}% {args.flavour} ({counts[args.flavour]} of {total} cells, taps and macros left out) against at most {args.max_pct:g}%"
    if share > args.max_pct:
        result.fail(figure)
    result.passed(figure)


if __name__ == "__main__":
    main()
