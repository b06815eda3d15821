#!/usr/bin/env python3
"""Masks that differ between two GDS files of one block"""
import argparse
import re
import sys

import klayout.db as db


def say(text):
    print(f"[masks] {text}", flush=True)


# Name each GDS layer number from the platform's layer map
def layer_names(map_file):
    names = {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[0] != "NAME":
            names.setdefault(int(fields[2]), fields[0])
    return names


# The merge draws DEF vias as cells of their own, which belong to the routing like the top's own shapes
def is_via(cell):
    return cell.name.startswith("VIA_")


# The placed kit cells of the top: master name and transformation
def placements(top):
    found = []
    for instance in top.each_inst():
        if not is_via(instance.cell):
            found.append((instance.cell.name, str(instance.cplx_trans), instance.size()))
    return sorted(found)


# The routing on one layer: the top's own shapes and its vias, without the kit cells' layouts
def routing(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    kit = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not is_via(cell)]
    shapes.unselect_cells(kit)
    return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    names = layer_names(args.map)
    if not names:
        sys.exit(f"mask_diff: no layer read from {args.map}")

    # Read both layouts
    layouts = {}
    tops = {}
    for key, path in (("base", args.base), ("changed", args.changed)):
        say(f"reading {path}")
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"mask_diff: {path} has no cell {args.top}")
        layouts[key] = layout
        tops[key] = top
    if layouts["base"].dbu != layouts["changed"].dbu:
        sys.exit("mask_diff: the two layouts have different database units")

    # Compare the placed cells and the cells' own layouts
    lines = []
    base_cells = placements(tops["base"])
    changed_cells = placements(tops["changed"])
    same_cells = base_cells == changed_cells
    lines.append(f"placed kit cells: {len(base_cells)} in the base, {len(changed_cells)} in the change, "
                 f"{'the same masters in the same places' if same_cells else 'DIFFERENT'}")
    changed_masters = []
    for cell in layouts["base"].each_cell():
        if cell.cell_index() == tops["base"].cell_index() or is_via(cell):
            continue
        other = layouts["changed"].cell(cell.name)
        if other is None:
            changed_masters.append(cell.name)
            continue
        for index in layouts["base"].layer_indexes():
            info = layouts["base"].get_info(index)
            other_index = layouts["changed"].find_layer(info)
            mine = db.Region(cell.shapes(index))
            theirs = db.Region(other.shapes(other_index)) if other_index is not None else db.Region()
            if not (mine ^ theirs).is_empty():
                changed_masters.append(cell.name)
                break
    lines.append(f"cell layouts that differ: {len(changed_masters)}" + (f" ({', '.join(changed_masters[:10])})" if changed_masters else ""))
    lines.append("")

    # Compare the top's own shapes on every layer
    infos = {}
    for key in ("base", "changed"):
        for index in layouts[key].layer_indexes():
            info = layouts[key].get_info(index)
            infos[(info.layer, info.datatype)] = info
    rows = []
    changed_layers = set()
    for layer, datatype in sorted(infos):
        info = infos[(layer, datatype)]
        regions = {}
        texts = {}
        for key in ("base", "changed"):
            index = layouts[key].find_layer(info)
            shapes = tops[key].shapes(index) if index is not None else None
            regions[key] = routing(layouts[key], tops[key], index) if shapes is not None else db.Region()
            texts[key] = sorted(str(shape.text) for shape in shapes.each() if shape.is_text()) if shapes is not None else []
        difference = regions["base"] ^ regions["changed"]
        count = difference.count()
        text_change = texts["base"] != texts["changed"]
        name = names.get(layer, f"layer {layer}")
        state = "changed" if count or text_change else "same"
        if state == "changed":
            changed_layers.add(layer)
        rows.append((name, layer, datatype, regions["base"].count(), regions["changed"].count(), count,
                     difference.area() * layouts["base"].dbu ** 2, state))
        say(f"{name} {layer}/{datatype}: {state}, {count} differing polygons")

    lines.append(f"{'layer':<12} {'gds':>7} {'base shapes':>12} {'new shapes':>12} {'differing':>10} {'area um2':>10} state")
    for name, layer, datatype, base_count, changed_count, count, area, state in rows:
        lines.append(f"{name:<12} {f'{layer}/{datatype}':>7} {base_count:>12} {changed_count:>12} {count:>10} {area:>10.2f} {state}")
    lines.append("")

    # One mask a GDS layer number: drawing, pin and fill shapes of a layer share it
    masks = sorted({names.get(layer, f"layer {layer}") for layer in changed_layers})
    lines.append(f"masks changed: {len(masks)} ({', '.join(masks) if masks else 'none'})")
    verdict = same_cells and not changed_masters
    lines.append(("PASS" if verdict else "FAIL") + "  base_layers            "
                 + ("every cell and its layout as in the base" if verdict else "cells or cell layouts differ from the base"))
    with open(args.report, "w") as handle:
        handle.write(f"eqt masks of {args.changed} against {args.base}\n\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"FIGURE masks_changed {len(masks)}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
