#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Lef:
    def __init__(self, paths):
        self.size, self.kind, self.outputs = {}, {}, {}
        self.layers = []
        for path in paths:
            macro = pin = None
            for line in pathlib.Path(path).read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and macro is None:
                    self.layers.append(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                    self.outputs[macro] = set()
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    self.kind[macro] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    self.outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


class Def:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [int(v) / self.units for v in
                    re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = map(int, match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", self.section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)([^;]*);", self.section(text, "PINS"), re.M):
            name, _, rest = match.groups()
            layer = re.search(r"\+ LAYER (\w+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None)
        self.nets = {}
        for match in re.finditer(r"^\s*- (\S+)((?:\s+\( [^)]* \))*)", self.section(text, "NETS"), re.M):
            name, terms = match.groups()
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", terms)
        self.straps = []
        for match in re.finditer(r"^\s*- (\S+)(.*?);", self.section(text, "SPECIALNETS"), re.M | re.S):
            net, body = match.groups()
            for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", body):
                layer, width, x1, y1, x2, y2 = wire.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.straps.append((net, layer, int(width) / self.units,
                                    *(int(v) / self.units for v in (x1, y1, x2, y2))))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", self.section(text, "SPECIALNETS")))
        core = [r for r in self.rows]
        self.core = (min(r[0] for r in core), min(r[1] for r in core), max(r[2] for r in core), max(r[1] for r in core))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}: {name}{': ' + detail if detail else ''}")
        self.failures += not ok


def tcl_setting(text, name):
    match = re.search(rf"^set {name} (.+)$", text, re.M)
    if not match:
        sys.exit(f"check_floorplan: flow settings have no {name}")
    return match.group(1).strip().strip("{}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flow-settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(pathlib.Path(args.settings).read_text())
    flow = pathlib.Path(args.flow_settings).read_text()
    lef = Lef(args.lef)
    placed = Def(args.placed_def)
    start = Def(args.floorplan_def)
    check = Check()
    row_height = 0.27

    # OUTLINE
    die_w, die_h = placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]
    core_w = placed.core[2] - placed.core[0]
    core_h = placed.core[3] + row_height - placed.core[1]
    aspect = settings["outline"]["aspect"]
    check("die aspect", abs(die_w / die_h - aspect) < 0.005 * aspect, f"{die_w:.3f} x {die_h:.3f} um")
    check("core aspect", abs(core_w / core_h - aspect) < 0.005 * aspect, f"{core_w:.3f} x {core_h:.3f} um")

    # UTILIZATION
    # Cells of the netlist, flops counted as their scan twins, and macros, over the core.
    def area(master):
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = lef.size.get(twin, lef.size[master])
        return width * height

    def is_cell(master):
        return lef.kind.get(master, "").startswith("CORE") and "WELLTAP" not in lef.kind[master]

    starting = sum(area(m) for m, _ in start.components.values()
                   if is_cell(m) or lef.kind.get(m) == "BLOCK")
    # The outline was sized at RTL freeze and is held since, so the target is judged on the frozen
    # netlist's area; a later netlist's start is reported beside it.
    target = settings["outline"]["utilization"]
    frozen = settings["outline"]["freeze_area_um2"]
    check("starting utilization", abs(frozen / (core_w * core_h) - target) < 0.01,
          f"{100 * frozen / (core_w * core_h):.1f}% at freeze against {100 * target:.0f}%")
    print(f"note: starting utilization of this netlist {100 * starting / (core_w * core_h):.1f}%")
    placed_area = sum(area(m) for m, _ in placed.components.values() if is_cell(m) or lef.kind.get(m) == "BLOCK")
    print(f"note: placed utilization {100 * placed_area / (core_w * core_h):.1f}%")

    # MACROS
    macros = settings["macros"]
    halo = macros["halo_um"]
    blocks = {n: (m, loc) for n, (m, loc) in placed.components.items() if lef.kind.get(m) == "BLOCK"}
    table = sorted(((loc[0], n, loc) for n, (m, loc) in blocks.items() if m == macros["table"]))
    tracker = sorted(((loc[0], n, loc) for n, (m, loc) in blocks.items() if m == macros["tracker"]))
    check("macro count", len(table) == 8 and len(tracker) == 4, f"{len(table)} table, {len(tracker)} tracker")
    table_w, table_h = lef.size[macros["table"]]
    core_top = placed.core[3] + row_height
    check("table row flush with the north edge",
          all(abs(loc[1] + table_h - core_top) < 0.001 for _, _, loc in table))
    names = [n for _, n, _ in table]
    kinds = ["stride" if macros["stride_pattern"] in n else "context" if macros["context_pattern"] in n else "?"
             for n in names]
    check("stride banks west, context banks east", kinds == ["stride"] * 4 + ["context"] * 4, " ".join(kinds))

    def facing_pairs(row, width):
        faults = []
        for index in range(0, len(row), 2):
            (x_west, name_west, west), (x_east, name_east, east) = row[index], row[index + 1]
            if ORIENT[west[2]] != "MY" or ORIENT[east[2]] != "R0":
                faults.append(f"{name_west} {ORIENT[west[2]]}, {name_east} {ORIENT[east[2]]}")
            gap = x_east - (x_west + width)
            if abs(gap - macros["channel_um"]) > 0.5:
                faults.append(f"channel of {gap:.2f} um after {name_west}")
        return faults

    faults = facing_pairs(table, table_w) if len(table) == 8 else ["count"]
    check("table macros in facing pairs (MY beside R0)", not faults, "; ".join(faults))
    tracker_w, _ = lef.size[macros["tracker"]]
    faults = facing_pairs(tracker, tracker_w) if len(tracker) == 4 else ["count"]
    middle = (placed.core[0] + placed.core[2]) / 2
    check("tracker macros in facing pairs on the south edge, east half",
          not faults and all(abs(loc[1] - placed.core[1]) < 0.001 and loc[0] >= middle for _, _, loc in tracker),
          "; ".join(faults))

    # KEEP-OUTS
    keep_outs = []
    for name, (master, loc) in blocks.items():
        width, height = lef.size[master]
        keep_outs.append((loc[0] - halo, loc[1] - halo, loc[0] + width + halo, loc[1] + height + halo))
    rows_in = [r for r in placed.rows for k in keep_outs
               if r[0] < k[2] - 0.001 and r[2] > k[0] + 0.001 and r[1] + row_height > k[1] + 0.001 and r[1] < k[3] - 0.001]
    check("no rows inside macro keep-outs", not rows_in, f"{len(rows_in)} rows")
    cells_in = []
    for name, (master, loc) in placed.components.items():
        if lef.kind.get(master) == "BLOCK" or loc is None:
            continue
        width, height = lef.size[master]
        for k in keep_outs:
            if loc[0] < k[2] - 0.001 and loc[0] + width > k[0] + 0.001 and loc[1] < k[3] - 0.001 and loc[1] + height > k[1] + 0.001:
                cells_in.append(name)
    check("no cells inside macro keep-outs", not cells_in, " ".join(cells_in[:5]))
    unplaced = [n for n, (_, loc) in placed.components.items() if loc is None]
    check("every instance placed", not unplaced, " ".join(unplaced[:5]))

    # PIN SIDES
    wrong = []
    for name, (layer, location) in placed.pins.items():
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = location
        side = ("west" if abs(x - placed.die[0]) < 0.5 else "east" if abs(x - placed.die[2]) < 0.5
                else "south" if abs(y - placed.die[1]) < 0.5 else "north" if abs(y - placed.die[3]) < 0.5 else "inside")
        base = name.split("[")[0]
        wanted = [s for s in ("west", "east", "south", "north")
                  if any(fnmatch.fnmatchcase(base, p) for p in settings["pins"][s])]
        if name in ("VDD", "VSS"):
            continue
        if side not in wanted:
            wrong.append(f"{name} on {side}")
    check("pins on their edges", not wrong, " ".join(wrong[:8]))

    # SCAN CHAINS
    output_pins = lef.outputs
    drivers, loads = {}, {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            master = placed.components.get(inst, (None,))[0]
            if inst == "PIN":
                loads.setdefault(net, []).append(("PIN", pin)) if pin.startswith("scan_out") else None
                drivers.setdefault(net, ("PIN", pin)) if not pin.startswith("scan_out") else None
            elif master and pin in output_pins.get(master, ()):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    pin_net = {(inst, pin): net for net, terms in placed.nets.items() for inst, pin in terms}

    def clock_root(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 50:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = placed.components[inst][0]
        follow = "CLK" if master.startswith("ICG") else "A"
        upstream = pin_net.get((inst, follow))
        return clock_root(upstream, depth + 1) if upstream else None

    flops = {n for n, (m, _) in placed.components.items() if m.startswith("SDFH")}
    chains, seen, faults = 0, set(), []
    for index in range(settings["scan"]["chains"]):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        domains, length = set(), 0
        while net is not None:
            # Repair may put buffers or inverters between a flop's QN and the next SI.
            reached, frontier = [], [net]
            while frontier:
                current = frontier.pop()
                for inst, pin in loads.get(current, []):
                    master = placed.components.get(inst, ("",))[0]
                    if inst == "PIN" or (pin == "SI" and inst in flops):
                        reached.append((inst, pin))
                    elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                        frontier.append(pin_net.get((inst, "Y")))
            ends = [p for i, p in reached if i == "PIN" and p == f"scan_out[{index}]"]
            if ends:
                break
            next_flops = [(i, p) for i, p in reached if p == "SI"]
            if len(next_flops) != 1:
                faults.append(f"chain {index} breaks after {length} flops")
                net = None
                break
            flop = next_flops[0][0]
            if flop in seen:
                faults.append(f"chain {index} loops at {flop}")
                net = None
                break
            seen.add(flop)
            length += 1
            domains.add(clock_root(pin_net.get((flop, "CLK"))))
            if pin_net.get((flop, "SE")) is None:
                faults.append(f"{flop} has no scan enable")
            net = pin_net.get((flop, "QN"))
        if net is not None:
            chains += 1
            if len(domains) != 1 or None in domains:
                faults.append(f"chain {index} clocked by {' '.join(sorted(map(str, domains)))}")
    missing = len(flops - seen)
    check("scan chains", chains == settings["scan"]["chains"] and not faults and not missing,
          f"{chains} chains, {len(seen)} of {len(flops)} flops" + ("; " + "; ".join(faults[:5]) if faults else ""))
    plain = [n for n, (m, _) in placed.components.items() if re.match(r"DFF|DHL", m)]
    check("no flop without scan", not plain, " ".join(plain[:5]))

    # ROUTING LAYERS
    top = settings["routing"]["top_layer"]
    metals = [l for l in lef.layers if re.fullmatch(r"M\d+", l)]
    check("technology ends at the top layer", metals and metals[-1] == top, " ".join(metals))
    for name in ("signal_layers", "clock_layers"):
        value = tcl_setting(flow, name)
        check(f"{name} within {settings['routing']['bottom_layer']}..{top}",
              int(value.split("-")[1][1:]) <= int(top[1:]) and int(value.split("-")[0][1:]) >= 1, value)
    above = [l for l in placed.special_layers | {p[0] for p in placed.pins.values() if p[0]}
             if re.fullmatch(r"M\d+", l) and int(l[1:]) > int(top[1:])]
    check("no pins or grid above the top layer", not above, " ".join(sorted(above)))

    # EVERY ROW SEGMENT REACHES BOTH NETS
    m7 = [s for s in placed.straps if s[1] == "M7"]
    unfed = []
    for x0, y, x1 in placed.rows:
        nets = {net for net, _, width, sx1, sy1, sx2, sy2 in m7
                if sx1 - width / 2 >= x0 and sx1 + width / 2 <= x1 and min(sy1, sy2) <= y and max(sy1, sy2) >= y + row_height}
        if not {"VDD", "VSS"} <= nets:
            unfed.append(f"({x0:.2f} {y:.2f})-{x1:.2f} has {' '.join(sorted(nets)) or 'none'}")
    check("every row segment crossed by M7 straps of VDD and VSS", not unfed and bool(m7),
          f"{len(unfed)} of {len(placed.rows)} rows" + (": " + "; ".join(unfed[:3]) if unfed else ""))

    print(f"{'FAIL' if check.failures else 'PASS'}: {check.failures} of the floorplan and scan checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
