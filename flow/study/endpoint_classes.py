#!/usr/bin/env python3
"""Sort the failing endpoints of a timing report by class, with count, worst slack and reach."""
import argparse
import collections
import re
import sys

# CLASSES
# Checked in order; the first whose start and end patterns both match takes the endpoint.
CLASSES = [
    ("port paths", r"^port:", r".*"),
    ("port paths", r".*", r"^port:"),
    ("recovery kill", r"^u_rename\.kill_ckpt", r".*"),
    ("SR and CR read, write-buffer forward and tag compare", r"^u_(stride|context)\.(g_wb|cr_|spec_hit|sr_)", r".*"),
    ("speculative table update", r"^u_stride\.g_spec_entry", r".*"),
    ("pick of the two oldest and enqueue", r".*", r"^u_launch_queue\."),
    ("event counters", r".*", r"^u_config\.event_count"),
    ("AGU compare into the tracker", r"^u_tracker\.a1_", r"^u_tracker\."),
    ("training", r"^u_train\.", r".*"),
]


def read_locations(path):
    locations = {}
    units = 1000
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="PATH lines: slack, start pin, end pin, clocks")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--traverse-um", type=float, default=120.0, help="reach counted as a traverse")
    args = parser.parse_args()

    locations = read_locations(args.def_file)
    ports = {}
    rows = []
    for line in open(args.report):
        if line.startswith("PATH "):
            _, slack, start, end, *_ = line.split()
            rows.append((float(slack), start, end))
        elif line.startswith("PORTS "):
            _, side, slack, start, end = line.split()
            ports[side] = (float(slack), start, end)
        elif not line.startswith("WNS "):
            sys.exit(f"endpoint_classes: cannot read {line.strip()!r}")
    if not rows:
        sys.exit("endpoint_classes: no failing endpoint in the report")
    if sorted(ports) != ["inputs", "outputs"]:
        sys.exit("endpoint_classes: the report lacks the port paths")

    # CLASS, COUNT, WORST SLACK AND REACH
    table = collections.OrderedDict((name, [0, 0.0, 0.0, 0]) for name, _, _ in CLASSES)
    table["others"] = [0, 0.0, 0.0, 0]
    examples = {}
    for slack, start, end in rows:
        start_cell = start.rsplit("/", 1)[0] if "/" in start else "port:" + start
        end_cell = end.rsplit("/", 1)[0] if "/" in end else "port:" + end
        name = next((name for name, first, last in CLASSES
                     if re.search(first, start_cell) and re.search(last, end_cell)), "others")
        reach = 0.0
        if start_cell in locations and end_cell in locations:
            (x0, y0), (x1, y1) = locations[start_cell], locations[end_cell]
            reach = abs(x1 - x0) + abs(y1 - y0)
        entry = table[name]
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] = max(entry[2], reach)
        entry[3] += reach > args.traverse_um
        if name not in examples or slack < examples[name][0]:
            examples[name] = (slack, start, end)

    print(f"{len(rows)} failing endpoints")
    print(f"{'class':54} {'count':>6} {'worst (ps)':>11} {'reach (um)':>11} {'over ' + str(int(args.traverse_um)) + ' um':>11}")
    for name, (count, worst, reach, far) in table.items():
        if count:
            print(f"{name:54} {count:6d} {worst:11.1f} {reach:11.0f} {far:11d}")
    print()
    for side, (slack, start, end) in ports.items():
        print(f"worst path of the {side}: {slack:.1f} ps, {start} -> {end}")
    for name, (slack, start, end) in examples.items():
        print(f"worst of {name}: {slack:.1f} ps, {start} -> {end}")


if __name__ == "__main__":
    main()
