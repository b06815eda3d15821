#!/usr/bin/env python3
"""GDS of a routed DEF with its cells' layouts"""
import argparse
import os
import re
import sys

import klayout.db as db


VIA_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}


def say(text):
    print(f"[gds] {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", required=True, help="layer map of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, args.map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"[gds] ERROR: {path} is missing")

    # Give the reader the LEF files and the map by full path, since relative ones count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.read_lef_with_def = False

    say(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"[gds] ERROR: {args.def_file} has no cell {args.top}")

    # Empty the cells that the DEF made from LEF, keeping its vias, then fill them from the GDS files
    kept = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            kept += 1
            continue
        cell.clear()
    say(f"{kept} via cells kept")
    for path in args.gds:
        say(f"reading {path}")
        layout.read(path)

    # Copy the design's own tree into a clean layout and check that every cell has a layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.cell_index() != merged_top.cell_index() and cell.is_empty() and cell.child_cells() == 0
                   and not (allowed and allowed.fullmatch(cell.name)))
    if empty:
        sys.exit(f"[gds] ERROR: {len(empty)} cells have no layout: {' '.join(empty[:20])}")

    # Check that the signal vias came through, which a reader that misses the LEF drops with a warning only
    missing = []
    for name, (number, datatype) in VIA_LAYERS.items():
        index = merged.find_layer(number, datatype)
        if index is None or merged_top.begin_shapes_rec(index).at_end():
            missing.append(name)
    if missing:
        sys.exit(f"[gds] ERROR: no {' '.join(missing)} shapes, so the DEF's vias were lost")

    merged.write(args.out)
    say(f"wrote {args.out}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
