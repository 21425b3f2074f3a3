#!/usr/bin/env python3
import argparse
import collections
import fractions
import pathlib
import re
import tomllib

from result import Result

Strap = collections.namedtuple("Strap", "net layer vertical centre width low high")
WIRE = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+")
WORD = re.compile(r"\(|\)|;|[^\s();]+")


class DefError(Exception):
    pass


def read_straps(path, layers):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^\s*SPECIALNETS \d+ ;(.*?)^\s*END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS or no SPECIALNETS")

    straps = []
    for block in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for shape in re.finditer(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", block):
            if shape.group(1) in layers:
                raise DefError(f"{path}: cannot read {net}'s {shape.group(0)}")
        for piece in WIRE.split(block)[1:]:
            if piece.split(None, 1)[0] in layers:
                straps += read_wire(path, net, WORD.findall(piece), int(units.group(1)))
    return straps


def read_wire(path, net, words, units):
    layer, width = (words + [""])[:2]
    position, shape = 2, None
    while words[position:position + 2] in (["+", "SHAPE"], ["+", "STYLE"]) and position + 2 < len(words):
        shape = words[position + 2] if words[position + 1] == "SHAPE" else shape
        position += 3
    points = []
    while words[position:position + 1] == ["("] and ")" in words[position:]:
        close = words.index(")", position)
        points.append(words[position + 1:close])
        position = close + 1

    # A via name may follow the last point, and the net's own attributes may follow the wire.
    tail = words[position:]
    if tail and tail[0] not in (";", "+"):
        tail = tail[1:]
    readable = width.isdigit() and points and "*" not in points[0] and (not tail or tail[0] in (";", "+"))
    for point in points:
        readable = readable and len(point) in (2, 3) and all(re.fullmatch(r"-?\d+|\*", value) for value in point)
        readable = readable and "*" not in point[2:]
    if not readable:
        raise DefError(f"{path}: cannot read {net}'s {layer} wire \"{' '.join(words[:24])}\"")
    if shape != "STRIPE" or int(width) == 0:
        return []

    # Special wires end flush with their points unless a point gives an extension.
    straps = []
    previous = None
    for point in points:
        x = previous[0] if point[0] == "*" else int(point[0])
        y = previous[1] if point[1] == "*" else int(point[1])
        current = (x, y, int(point[2]) if len(point) == 3 else 0)
        if previous and previous[:2] != current[:2]:
            if previous[0] != x and previous[1] != y:
                raise DefError(f"{path}: {net} has a diagonal {layer} wire at ({x}, {y})")
            vertical = previous[0] == x
            axis = 1 if vertical else 0
            start, end = sorted((previous, current), key=lambda end: end[axis])
            values = (x if vertical else y, int(width), start[axis] - start[2], end[axis] + end[2])
            straps.append(Strap(net, layer, vertical, *(fractions.Fraction(value, units) for value in values)))
        previous = current
    return straps


def distance(strap, x, y):
    across, along = (x, y) if strap.vertical else (y, x)
    return max(abs(across - strap.centre) - strap.width / 2, 0) + max(strap.low - along, along - strap.high, 0)


def name(strap):
    return f"{strap.layer} {strap.net} {'x' if strap.vertical else 'y'} {float(strap.centre):.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-config", required=True, help="power TOML with the released feed points")
    parser.add_argument("--reference-def", required=True, help="released final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the new implementation")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--result")
    args = parser.parse_args()
    result = Result("feed_points", args.result)

    for path in (args.power_config, args.reference_def, args.def_file):
        if not pathlib.Path(path).is_file():
            result.fail(f"missing input {path}")

    # FEED POINTS
    try:
        sources = tomllib.loads(pathlib.Path(args.power_config).read_text())["power"]["sources"]
        points = [(net, layer, fractions.Fraction(str(x)), fractions.Fraction(str(y)))
                  for net, entries in sources.items() for layer, x, y in entries]
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        result.fail(f"cannot read [power] sources from {args.power_config}: {error!r}")
    counts = collections.Counter(point[0] for point in points)
    if not counts["VDD"] or not counts["VSS"]:
        result.fail(f"{args.power_config} has no VDD or no VSS feed points")

    # STRAPS
    layers = set(args.layers) | {point[1] for point in points}
    try:
        reference = read_straps(args.reference_def, layers)
        design = read_straps(args.def_file, layers)
    except DefError as error:
        result.fail(str(error))
    for layer in sorted(layers):
        for path, straps in ((args.reference_def, reference), (args.def_file, design)):
            if not any(strap.layer == layer for strap in straps):
                result.fail(f"{path} has no {layer} straps")

    # POINTS ON SAME-NET STRAPS
    misses = []
    for net, layer, x, y in points:
        if not any(strap.net == net and strap.layer == layer and distance(strap, x, y) == 0 for strap in design):
            nearest = min((strap for strap in design if strap.layer == layer), key=lambda strap: distance(strap, x, y))
            misses.append(f"{net} ({float(x):.3f}, {float(y):.3f}) nearest {name(nearest)} "
                          f"{float(distance(nearest, x, y)):.3f} um away")

    # RELEASED STRAPS KEPT
    runs = collections.defaultdict(list)
    for strap in design:
        runs[strap[:5]].append((strap.low, strap.high))
    released = [strap for strap in reference if strap.layer in args.layers]
    lost = []
    for strap in released:
        reach = strap.low
        for low, high in sorted(runs.get(strap[:5], [])):
            reach = max(reach, high) if low <= reach else reach
        if reach < strap.high:
            lost.append(f"{name(strap)} width {float(strap.width):.3f} from {float(strap.low):.3f} to {float(strap.high):.3f}")
    lines = {strap[:5] for strap in released}
    added = collections.Counter(strap.layer for strap in design if strap[:5] not in lines)

    faults = []
    if misses:
        faults.append(f"{len(misses)} of {len(points)} feed points off a same-net strap: {'; '.join(misses[:3])}")
    if lost:
        faults.append(f"{len(lost)} of {len(released)} released straps not kept: {'; '.join(lost[:3])}")
    if faults:
        result.fail(". ".join(faults))
    kept = collections.Counter(strap.layer for strap in released)
    result.passed(f"{' and '.join(f'{count} {net}' for net, count in sorted(counts.items()))} feed points on same-net straps; "
                  f"released straps kept {', '.join(f'{layer} {kept[layer]}' for layer in args.layers)}; "
                  f"straps added {', '.join(f'{layer} {added[layer]}' for layer in args.layers)}")


if __name__ == "__main__":
    main()
