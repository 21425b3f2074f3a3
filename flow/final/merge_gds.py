#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="KLayout technology of the seven-layer kit")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout, as patterns")
    parser.add_argument("--top", default="lap")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # Wiring and vias come from the DEF; every cell keeps only its name, for the libraries to fill.
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    # Only cells that a library draws are emptied: via cells keep the geometry the DEF gave them.
    drawn = set()
    for library in args.gds:
        scratch = kdb.Layout()
        scratch.read(library)
        drawn |= {cell.name for cell in scratch.each_cell()}
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in placed and cell.name in drawn:
            cell.clear()
    for library in args.gds:
        layout.read(library)

    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty()
                   and not any(fnmatch.fnmatchcase(name, p) for p in args.allow_empty))
    if empty:
        sys.exit(f"merge_gds: no layout for {' '.join(empty[:10])}")

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged.write(args.output)
    print(f"merge_gds: wrote {args.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
