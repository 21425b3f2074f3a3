#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import pathlib
import re
import sys
import tomllib

ROW_UM = 0.27
SITE_UM = 0.054
TRACK_GRID_UM = 0.048          # M4 and M5 pitch
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def netlist(path):
    instances, ports = [], []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port_pattern = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    for line in pathlib.Path(path).read_text().splitlines():
        port = port_pattern.match(line)
        if port:
            direction, high, low, names = port.groups()
            for name in (n.strip() for n in names.split(",")):
                if high is None:
                    ports.append((name, direction))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports.extend((f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + step, step))
            continue
        match = pattern.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances.append((match.group(1), match.group(2)))
    return instances, ports


def db_name(verilog_name):
    # Escaped names keep their brackets in the database, written with a backslash
    if verilog_name.startswith("\\"):
        return verilog_name[1:].replace("[", "\\[").replace("]", "\\]")
    return verilog_name


def bank_number(name):
    numbers = re.findall(r"\[(\d+)\]", name)
    return int(numbers[-1]) if numbers else 0


def snap(value, grid, offset=0.0):
    return round((value - offset) / grid) * grid + offset


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--grid-tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(pathlib.Path(args.settings).read_text())
    outline, macros, pins, grid = settings["outline"], settings["macros"], settings["pins"], settings["grid"]
    sizes, blocks = lef_sizes(args.lef)
    instances, ports = netlist(args.netlist)

    # AREA AFTER SCAN
    cell_area = macro_area = 0.0
    flops = 0
    for master, _ in instances:
        if master not in sizes:
            sys.exit(f"plan: no LEF size for {master}")
        if master in blocks:
            macro_area += sizes[master][0] * sizes[master][1]
            continue
        scan_twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        if scan_twin != master:
            flops += 1
        width, height = sizes.get(scan_twin, sizes[master])
        cell_area += width * height

    # OUTLINE
    # Rows come in multiples of 8, so the core's corners and the macros stay on the 0.048 um pin grid.
    core_area = (cell_area + macro_area) / outline["utilization"]
    rows = outline.get("core_rows") or 8 * round(math.sqrt(core_area / outline["aspect"]) / ROW_UM / 8)
    margin_y = outline["margin_rows"] * ROW_UM
    margin_x = margin_y * outline["aspect"]
    core_height = rows * ROW_UM
    core_width = core_height * outline["aspect"]
    die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)

    # MACROS
    table = sorted((n for m, n in instances if m == macros["table"]), key=bank_number)
    stride = [n for n in table if macros["stride_pattern"] in n]
    context = [n for n in table if macros["context_pattern"] in n]
    tracker = sorted((n for m, n in instances if m == macros["tracker"]), key=bank_number)
    if len(stride) != 4 or len(context) != 4 or len(tracker) != 4:
        sys.exit(f"plan: expected 4 stride, 4 context and 4 tracker macros, found "
                 f"{len(stride)}, {len(context)} and {len(tracker)}")
    table_width, table_height = sizes[macros["table"]]
    tracker_width, tracker_height = sizes[macros["tracker"]]
    channel = macros["channel_um"]
    pair_pitch = 2 * table_width + channel
    if core_width < 4 * pair_pitch:
        sys.exit(f"plan: the core ({core_width:.2f} um) is narrower than the table row ({4 * pair_pitch:.2f} um)")

    # Each pair is MY then R0, so the two pin edges face each other across the channel.
    placements = []
    table_top = core[3]
    for index, name in enumerate(stride + context):
        pair, side = divmod(index, 2)
        x = core[0] + pair * pair_pitch + side * (table_width + channel)
        placements.append((name, x, table_top - table_height, "MY" if side == 0 else "R0", "table"))
    table_end = core[0] + 4 * pair_pitch

    # M7 straps repeat with the pair pitch, so every channel sees the same VDD and VSS offsets.
    # pdngen measures a strap's offset to its centre, from the core's corner.
    strap_pitch = pair_pitch / grid["straps_per_pair"]
    channel_centre = core[0] + table_width + channel / 2
    vdd_centre = channel_centre - strap_pitch / 4
    strap_offset = (vdd_centre - core[0]) % strap_pitch

    # Tracker pairs sit in the east half on the south edge, channel centres in step with the straps.
    tracker_pair = 2 * tracker_width + channel
    east_half = core[0] + core_width / 2
    start = east_half + (core_width / 2 - 2 * tracker_pair) / 2
    first_centre = start + tracker_width + channel / 2
    shift = (first_centre - channel_centre) % strap_pitch
    start -= shift if shift < strap_pitch / 2 else shift - strap_pitch
    for index, name in enumerate(tracker):
        pair, side = divmod(index, 2)
        x = start + pair * tracker_pair + side * (tracker_width + channel)
        placements.append((name, x, core[1], "MY" if side == 0 else "R0", "tracker"))

    # PINS
    # West and east pins sit below the macro row, south pins across the edge, and the
    # configuration, clock and reset pins in the north-east corner beside the table row.
    def matches(name, patterns):
        base = name.split("[")[0]
        return any(fnmatch.fnmatchcase(base, p) for p in patterns)

    sides = {side: [n for n, _ in ports if matches(n, pins[side])] for side in ("west", "east", "south", "north")}
    unplaced = [n for n, _ in ports if not any(n in group for group in sides.values())]
    if unplaced:
        sys.exit(f"plan: ports on no edge: {' '.join(unplaced[:10])}")

    lane_order = re.compile(r"^(\w+?)\[(\d+)\]$")

    def lane_key(name, width_of):
        match = lane_order.match(name)
        if not match:
            return (0, name, 0)
        base, bit = match.group(1), int(match.group(2))
        if base not in width_of:
            return (0, base, bit)
        return (bit // width_of[base], base, bit % width_of[base])

    widths = {"ren_pc": 38, "ren_prd": 9, "ren_rob": 9, "ren_ckpt": 5, "ren_valid": 1,
              "el_addr": 40, "el_prd": 9, "el_rob": 9, "el_valid": 1, "el_ready": 1,
              "agu_addr": 40, "agu_pc": 38, "agu_rob": 9, "agu_valid": 1}

    def spread(names, low, high):
        if not names:
            return []
        step = (high - low) / len(names)
        return [snap(low + (i + 0.5) * step, TRACK_GRID_UM, 0.012) for i in range(len(names))]

    macro_bottom = table_top - table_height - macros["halo_um"]
    west = sorted(sides["west"], key=lambda n: (not n.startswith("flush_"), lane_key(n, widths)))
    east = sorted(sides["east"], key=lambda n: lane_key(n, widths))
    south = sorted(sides["south"], key=lambda n: lane_key(n, widths))
    scan = sorted((n for n in sides["north"] if n.startswith("scan_")), key=lambda n: lane_key(n, {"scan_in": 1, "scan_out": 1}))
    corner = [n for n in sides["north"] if not n.startswith("scan_")]

    pin_places = []
    for name, y in zip(west, spread(west, core[1] + 2, macro_bottom - 2)):
        pin_places.append((name, pins["horizontal_layer"], die[0], y))
    for name, y in zip(east, spread(east, core[1] + 2, macro_bottom - 2)):
        pin_places.append((name, pins["horizontal_layer"], die[2], y))
    for name, x in zip(south, spread(south, core[0] + 2, core[2] - 2)):
        pin_places.append((name, pins["vertical_layer"], x, die[1]))
    for name, x in zip(corner, spread(corner, table_end + 2, core[2] - 2)):
        pin_places.append((name, pins["vertical_layer"], x, die[3]))
    for name, x in zip(scan, spread(scan, core[0] + 2, table_end - 2)):
        pin_places.append((name, pins["vertical_layer"], x, die[3]))

    # OUTPUT
    lines = [
        f"initialize_floorplan -site asap7sc7p5t -die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}} "
        f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        "source $::env(KIT)/tracks.tcl",
        "",
    ]
    for name, x, y, orient, _ in placements:
        lines.append(f"place_macro -macro_name {{{db_name(name)}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
    lines.append("")
    for name, layer, x, y in pin_places:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    # The first row is unflipped, so VDD rails lie an odd number of rows above the core's edge.
    m6_pitch = grid["m6_rows"] * ROW_UM
    lines = [
        f"set grid_m7_width {grid['m7_width_um']:.4f}",
        f"set grid_m7_pitch {strap_pitch:.4f}",
        f"set grid_m7_offset {strap_offset:.4f}",
        f"set grid_m7_spacing {strap_pitch / 2 - grid['m7_width_um']:.4f}",
        f"set grid_m6_width {grid['m6_width_um']:.4f}",
        f"set grid_m6_pitch {m6_pitch:.4f}",
        f"set grid_m6_offset {ROW_UM:.4f}",
        f"set grid_m6_spacing {m6_pitch / 2 - grid['m6_width_um']:.4f}",
        f"set macro_halo {macros['halo_um']:.3f}",
        f"set tap_distance {settings['taps']['distance_um']}",
    ]
    pathlib.Path(args.grid_tcl).write_text("\n".join(lines) + "\n")

    summary = {
        "die_um": die, "core_um": core, "core_rows": rows,
        "cell_area_after_scan_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "flops": flops, "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "pair_pitch_um": pair_pitch, "m7_pitch_um": strap_pitch, "m7_offset_um": strap_offset,
        "macros": [{"name": n, "x": x, "y": y, "orient": o, "kind": k} for n, x, y, o, k in placements],
    }
    pathlib.Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"plan: core {core_width:.3f} x {core_height:.3f} um ({rows} rows), "
          f"utilization {summary['utilization']:.3f}, {flops} flops, M7 pitch {strap_pitch:.4f} um")


if __name__ == "__main__":
    main()
