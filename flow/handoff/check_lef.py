#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", re.M)


def netlist_ports(path):
    ports = set()
    for _, high, low, name in PORT.findall(pathlib.Path(path).read_text()):
        if not high:
            ports.add(name)
            continue
        first, last = sorted((int(high), int(low)))
        ports.update(f"{name}[{bit}]" for bit in range(first, last + 1))
    return ports


def read_lef(path):
    """Pins with their use and layers, obstruction layers, and every layer named."""
    pins = {}
    obstructions = set()
    named = set()
    current = None
    in_obstruction = False
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = words[1]
            pins[current] = {"use": None, "layers": set(), "shapes": 0}
        elif words[0] == "END" and current is not None and words[1:2] == [current]:
            current = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "USE" and current is not None:
            pins[current]["use"] = words[1]
        elif words[0] == "LAYER":
            named.add(words[1])
            if current is not None:
                pins[current]["layers"].add(words[1])
            elif in_obstruction:
                obstructions.add(words[1])
        elif words[0] in ("RECT", "POLYGON") and current is not None:
            pins[current]["shapes"] += 1
    return pins, obstructions, named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--netlist", required=True, help="Verilog whose top module's ports the LEF must hold")
    parser.add_argument("--removed", required=True, help="file with one removed layer a line")
    parser.add_argument("--supplies", nargs="+", default=["VDD:POWER", "VSS:GROUND"], help="NET:USE")
    args = parser.parse_args()

    for path in (args.lef, pathlib.Path(args.netlist), pathlib.Path(args.removed)):
        if not path.is_file():
            sys.exit(f"check_lef: no file at {path}")
    removed = set(pathlib.Path(args.removed).read_text().split())
    ports = netlist_ports(args.netlist)
    if not ports:
        sys.exit(f"check_lef: no ports read from {args.netlist}")
    pins, obstructions, named = read_lef(args.lef)

    faults = []
    above = sorted(named & removed)
    if above:
        faults.append(f"removed layers named: {' '.join(above)}")
    missing = sorted(ports - set(pins))
    if missing:
        faults.append(f"{len(missing)} ports without a pin, such as {' '.join(missing[:5])}")
    supplies = dict(entry.split(":") for entry in args.supplies)
    extra = sorted(set(pins) - ports - set(supplies))
    if extra:
        faults.append(f"{len(extra)} pins that the netlist lacks, such as {' '.join(extra[:5])}")
    for net, use in supplies.items():
        if net not in pins:
            faults.append(f"no supply pin {net}")
        elif pins[net]["use"] != use:
            faults.append(f"{net} has USE {pins[net]['use']}, not {use}")
    empty = sorted(name for name, pin in pins.items() if pin["shapes"] == 0)
    if empty:
        faults.append(f"{len(empty)} pins without a shape, such as {' '.join(empty[:5])}")

    layers = sorted({layer for pin in pins.values() for layer in pin["layers"]})
    if faults:
        for fault in faults:
            print(f"{args.lef}: {fault}")
        print(f"FAIL: {len(faults)} faults in {args.lef.name}")
        return 1
    print(f"PASS: {len(ports)} ports and {' '.join(supplies)} as pins on {' '.join(layers)}, obstructions on "
          f"{' '.join(sorted(obstructions))}, none of {' '.join(sorted(removed))} in {args.lef.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
