#!/usr/bin/env python3
import argparse
import pathlib
import sys

import klayout.db as kdb


def removed_pairs(layermap, names):
    pairs = {}
    for line in pathlib.Path(layermap).read_text().splitlines():
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name, purpose, layer, datatype = words[:4]
        if name in names and layer.isdigit() and datatype.isdigit():
            pairs[(int(layer), int(datatype))] = f"{name} {purpose}"
    missing = set(names) - {label.split()[0] for label in pairs.values()}
    if missing:
        sys.exit(f"check_gds_layers: the layer map has no {' '.join(sorted(missing))}")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--layermap", required=True)
    parser.add_argument("--removed", required=True, help="file with one removed layer a line")
    args = parser.parse_args()

    names = [n for n in pathlib.Path(args.removed).read_text().split() if n]
    map_names = {line.split()[0] for line in pathlib.Path(args.layermap).read_text().splitlines()
                 if line.split() and not line.startswith("#")}
    unmapped = [n for n in names if n not in map_names]
    if unmapped:
        print(f"note: not in the kit's layer map, so not checked: {' '.join(unmapped)}")
    pairs = removed_pairs(args.layermap, [n for n in names if n in map_names])

    if not args.gds.is_file():
        sys.exit(f"check_gds_layers: no GDS at {args.gds}")
    layout = kdb.Layout()
    layout.read(str(args.gds))

    found = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        label = pairs.get((info.layer, info.datatype))
        if label is None:
            continue
        count = sum(cell.shapes(layer_index).size() for cell in layout.each_cell())
        if count:
            print(f"{args.gds}: {count} shapes on {info.layer}/{info.datatype} ({label})")
            found += count

    if found:
        print(f"FAIL: {found} shapes on removed layers")
        return 1
    checked = sorted({label.split()[0] for label in pairs.values()})
    print(f"PASS: no shapes on {' '.join(checked)} in {args.gds.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
