#!/usr/bin/env python3
import argparse

# A small grid as the power-grid stage writes it: M7 straps every 5 um alternating VDD and VSS,
# M6 straps every 4 um, with the vias and fill patches that the real DEF carries between them.
parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--power", action="store_true", help="write the feed points as a power TOML instead of a DEF")
parser.add_argument("--past-end", action="store_true", help="add a feed point 0.1 um beyond the end of a VDD strap")
parser.add_argument("--shift", action="store_true", help="move the grid east by one strap pitch")
parser.add_argument("--narrow", action="store_true", help="draw the first VDD M7 strap at 288 instead of 544")
parser.add_argument("--extra", action="store_true", help="add a VDD M7 strap between the first two straps")
parser.add_argument("--rect", action="store_true", help="add an M7 shape as a RECT, which the check does not read")
args = parser.parse_args()

units = 1000
pitch = 5000
shift = pitch if args.shift else 0
bottom, top = 1000, 29000
columns = [(5000 + i * pitch, "VDD" if i % 2 == 0 else "VSS") for i in range(8)]
rows = [(4000 + i * 4000, "VDD" if i % 2 == 0 else "VSS") for i in range(6)]

# FEED POINTS
if args.power:
    sources = {"VDD": [], "VSS": []}
    for x, net in columns:
        sources[net] += [(x, y) for y in (10000, 12000, 14000, top)]
    if args.past_end:
        sources["VDD"].append((columns[0][0], top + 100))
    lines = ["[power]"]
    for net, points in sources.items():
        entries = ", ".join(f'["M7", {x / units:.3f}, {y / units:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    raise SystemExit

# STRAPS BY NET
wires = {"VDD": [], "VSS": []}
for y, net in rows:
    wires[net].append(f"M6 288 + SHAPE STRIPE ( {2000 + shift} {y} ) ( {43000 + shift} * )")
    wires[net].append(f"M6 54 + SHAPE DRCFILL ( {1900 + shift} {y} ) ( {2100 + shift} {y} )")
for x, net in columns:
    width = 288 if args.narrow and x == columns[0][0] else 544
    wires[net].append(f"M7 {width} + SHAPE STRIPE ( {x + shift} {bottom} ) ( * {top} )")
    wires[net] += [f"M6 0 + SHAPE STRIPE ( {x + shift} {y} ) via6_7_544_96_1_7_78_78" for y, other in rows if other == net]
if args.extra:
    wires["VDD"].append(f"M7 544 + SHAPE STRIPE ( {columns[0][0] + pitch // 2 + shift} {bottom} ) ( * {top} )")

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN lap ;",
         f"UNITS DISTANCE MICRONS {units} ;", "DIEAREA ( 0 0 ) ( 50000 30000 ) ;", "SPECIALNETS 2 ;"]
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {use}")
    lines += [f"      {'+ ROUTED' if i == 0 else 'NEW'} {wire}" for i, wire in enumerate(wires[net])]
    if args.rect and net == "VDD":
        lines.append("      + RECT M7 ( 20000 1000 ) ( 20544 29000 )")
    lines[-1] += " ;"
lines += ["END SPECIALNETS", "END DESIGN"]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
