#!/usr/bin/env python3
import argparse
import re
import sys


def lef_rules(path, layers):
    rules = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer in layers and words[:1] == ["PITCH"]:
            rules.setdefault(layer, {})["pitch"] = float(words[1])
        elif layer in layers and words[:1] == ["WIDTH"] and words[2:] == [";"]:
            rules.setdefault(layer, {})["width"] = float(words[1])
        elif layer in layers and words[:2] == ["WIDTH", "0.033"]:
            rules[layer]["wide_spacing"] = float(words[2])
        elif layer in layers and words[:1] == ["DIRECTION"]:
            rules.setdefault(layer, {})["direction"] = words[1]
    return rules


def read_def(path, layers):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("track_share: the DEF has no special nets")
    straps = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                             section.group(1)):
        layer, width, x1, y1, x2, y2 = match.groups()
        if layer not in layers:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return units, die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    args = parser.parse_args()

    rules = lef_rules(args.lef, args.layers)
    units, die, straps = read_def(args.def_file, args.layers)
    print("layer  straps  width share  track share")
    for layer in args.layers:
        rule = rules[layer]
        vertical = rule["direction"] == "VERTICAL"
        span = (die[2] - die[0]) if vertical else (die[3] - die[1])
        length = (die[3] - die[1]) if vertical else (die[2] - die[0])
        own = [s for s in straps if s[0] == layer]
        if not own:
            sys.exit(f"track_share: no straps on {layer}")

        # A track is lost where its wire would sit closer to a strap than the wide-wire spacing.
        # Keep-outs of neighbouring straps overlap, so the blocked bands are merged in each
        # stretch of the layer between the ends of straps before they are counted.
        keep_out = rule["wide_spacing"] + rule["width"] / 2
        covered = 0.0
        straps_across = []
        for _, width, x1, y1, x2, y2 in own:
            across = x1 if vertical else y1
            low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
            covered += width / units * (high - low) / units
            half = width / 2 + keep_out * units
            straps_across.append((low, high, across - half, across + half))
        ends = sorted({s[0] for s in straps_across} | {s[1] for s in straps_across})
        blocked = 0.0
        for low, high in zip(ends, ends[1:]):
            spans = sorted((left, right) for start, stop, left, right in straps_across if start <= low and stop >= high)
            if not spans:
                continue
            merged = 0.0
            first, last = spans[0]
            for left, right in spans[1:]:
                if left > last:
                    merged += last - first
                    first, last = left, right
                else:
                    last = max(last, right)
            merged += last - first
            blocked += merged / units * (high - low) / units
        area = span * length / units / units
        width_share = covered / area
        track_share = min(1.0, blocked / area)
        print(f"{layer:<6} {len(own):>6}  {100 * width_share:10.1f}%  {100 * track_share:10.1f}%")


if __name__ == "__main__":
    main()
