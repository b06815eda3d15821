#!/usr/bin/env python3
"""Floorplan picture of the routed layout for the README, drawn by make doc-image"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Pin groups by port name, each with its label and colour
PIN_GROUPS = [
    (r"rx_(clk|sample)(?P<pair>\d)$", "rx {pair}", 0xD62728),
    (r"tx_(symbol|strobe)$", "tx", 0x2CA02C),
    (r"coef_wr_(addr|data|en)$", "coef", 0x9467BD),
    (r"(core_clk|rst_n)$", "core_clk, rst_n", 0xFF7F0E),
    (r"ring_(clk|in|in_frame|out|out_frame)$", "ring", 0x8C564B),
    (r"scan_(in|en)$", "scan in", 0x1F77B4),
    (r"scan_out$", "scan out", 0x1F77B4),
    (r"test_mode$", "test_mode", 0xE377C2),
]

# Macro labels by instance name
MACRO_LABELS = [
    (r"g_pair\\?\[(?P<pair>\d)\\?\]\.u_tap_proc\.u_bank(?P<bank>\d)\.", "pair {pair} bank {bank}"),
    (r"u_tx_history\.", "tx history"),
]

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45,
}

WIDTH_PIXELS = 1000


def say(text):
    print(f"[doc-image] {text}", flush=True)


def fail(text):
    sys.exit(f"[doc-image] ERROR: {text}")


def read_lef(path, macros, sites):
    macro = None
    pin = None
    pin_is_signal = True
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": "", "size": None, "pins": []}
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                    for line in lef:
                        words = line.split()
                        if words[:1] == ["SIZE"]:
                            sites[site] = (float(words[1]), float(words[3]))
                        if words[:1] == ["END"]:
                            break
                continue
            if pin is not None:
                if key == "USE":
                    pin_is_signal = words[1].rstrip(";") in ("SIGNAL", "CLOCK")
                elif key == "RECT" and pin_is_signal:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    macro["pins"].append(((x1 + x2) / 2, (y1 + y2) / 2))
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
                continue
            if key == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                pin_is_signal = True
            elif key == "END" and words[1:2] == [macro["name"]]:
                if macro["size"] is None:
                    fail(f"{path}:{number}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None


def def_statements(lines):
    """Statements of a DEF section, each a list of words, up to its END line"""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    fail("a DEF section has no END line")


def placement(words):
    """Point and orientation of a + PLACED or + FIXED entry, or None"""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    design = {"die": None, "rows": [], "components": [], "pins": [], "dbu": None}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design["dbu"] = 1.0 / int(words[3])
            elif key == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                xs = [int(x) for x, y in points]
                ys = [int(y) for x, y in points]
                design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                if words[6] != "DO" or words[8:10] != ["BY", "1"]:
                    fail(f"row {words[1]} is not one horizontal row of sites")
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif key == "COMPONENTS":
                expected = int(words[1])
                for statement in def_statements(lines):
                    where = placement(statement)
                    if statement[0] != "-" or where is None:
                        fail(f"component {' '.join(statement[1:3])} is not placed")
                    design["components"].append((statement[1], statement[2], *where))
                if len(design["components"]) != expected:
                    fail(f"{len(design['components'])} components read, the DEF declares {expected}")
            elif key == "PINS":
                expected = int(words[1])
                count = 0
                for statement in def_statements(lines):
                    count += 1
                    if "POWER" in statement or "GROUND" in statement:
                        continue
                    where = placement(statement)
                    if statement[0] != "-" or where is None:
                        fail(f"pin {statement[1]} is not placed")
                    design["pins"].append((statement[1], *where))
                if count != expected:
                    fail(f"{count} pins read, the DEF declares {expected}")
            elif key == "NETS" and design["components"] and design["pins"]:
                break
    for item in ("dbu", "die", "rows", "components", "pins"):
        if not design[item]:
            fail(f"{path} has no {item}")
    return design


def text_region(text, height, dbu):
    """Text as polygons, height in um"""
    generator = db.TextGenerator.default_generator()
    scale = height / (generator.height() * generator.dbu())
    return generator.text(text, dbu, scale)


def place_text(shapes, text, height, dbu, anchor, align, vertical=False):
    """Put text on shapes, its box aligned at anchor by align (x and y of 0, 0.5 or 1)"""
    region = text_region(text, height, dbu)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    shift_x = anchor.x - box.left - int(align[0] * box.width())
    shift_y = anchor.y - box.bottom - int(align[1] * box.height())
    region.move(shift_x, shift_y)
    shapes.insert(region)


def spread(labels, gap):
    """Move labels along an edge apart so that none overlaps the next"""
    labels.sort(key=lambda label: label["centre"])
    for before, after in zip(labels, labels[1:]):
        least = before["centre"] + (before["length"] + after["length"]) / 2 + gap
        if after["centre"] < least:
            after["centre"] = least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the site and every master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Read the masters and the routed design
    macros = {}
    sites = {}
    for path in args.lef:
        read_lef(path, macros, sites)
    say(f"{len(macros)} masters read from {len(args.lef)} LEF files")
    say(f"reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = design["die"]
    say(f"{len(design['components'])} components and {len(design['pins'])} signal pins")

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("eqt_floorplan")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return top.shapes(layers[name])

    # Draw the die and the core
    shapes("die").insert(die)
    core = db.Box()
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            fail(f"site {site} is in no LEF file")
        width, height = sites[site]
        core += db.Box(x, y, x + count * step, y + int(round(height / dbu)))
    shapes("core").insert(core)

    # Draw the placed cells without the fill, and the macros with their pin edges
    size_of_text = die.width() * dbu * 0.015
    cells = 0
    macro_count = 0
    spares = {}
    for name, master, x, y, orientation in design["components"]:
        if master not in macros:
            fail(f"master {master} of {name} is in no LEF file")
        if orientation not in ORIENTATIONS:
            fail(f"{name} has orientation {orientation}")
        macro = macros[master]
        if macro["class"].startswith("CORE SPACER"):
            continue
        width, height = (int(round(value / dbu)) for value in macro["size"])
        rotation = db.Trans(ORIENTATIONS[orientation])
        footprint = rotation * db.Box(0, 0, width, height)
        placed = db.Trans(x - footprint.left, y - footprint.bottom) * rotation
        if not macro["class"].startswith("BLOCK"):
            shapes("cells").insert(placed * db.Box(0, 0, width, height))
            cells += 1
            cluster = re.match(r"spare_(\d+)_", name)
            if cluster:
                spares[cluster.group(1)] = spares.get(cluster.group(1), db.Box()) + placed * db.Box(0, 0, width, height)
            continue

        macro_count += 1
        box = placed * db.Box(0, 0, width, height)
        shapes("macros").insert(box)
        label = None
        for pattern, text in MACRO_LABELS:
            match = re.match(pattern, name)
            if match:
                label = text.format(**match.groupdict())
        if label is None:
            fail(f"no label for macro {name}")

        # Mark the edge that holds the macro's signal pins
        if macro["pins"]:
            centre_x = sum(x for x, y in macro["pins"]) / len(macro["pins"]) / dbu
            centre_y = sum(y for x, y in macro["pins"]) / len(macro["pins"]) / dbu
            band = int(round(min(width, height) * 0.06))
            edges = [
                (centre_y, db.Box(0, 0, width, band)),
                (height - centre_y, db.Box(0, height - band, width, height)),
                (centre_x, db.Box(0, 0, band, height)),
                (width - centre_x, db.Box(width - band, 0, width, height)),
            ]
            shapes("macro pins").insert(placed * min(edges, key=lambda edge: edge[0])[1])

        vertical = box.height() > box.width()
        place_text(shapes("macro labels"), label, size_of_text, dbu, box.center(), (0.5, 0.5), vertical)
    if macro_count == 0:
        fail("the DEF has no macros")
    say(f"{cells} cells and {macro_count} macros drawn")

    # Sort the pins into groups by edge
    groups = {}
    for name, x, y, orientation in design["pins"]:
        port = re.sub(r"\[\d+\]$", "", name)
        for pattern, text, colour in PIN_GROUPS:
            match = re.match(pattern, port)
            if match:
                label = text.format(**match.groupdict())
                break
        else:
            fail(f"pin {name} belongs to no group")
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        groups.setdefault((label, edge), {"colour": colour, "points": []})["points"].append((x, y))

    # Mark each spare cell cluster, enlarged so that it shows at the picture's scale
    margin = int(die.width() * 0.003)
    for box in spares.values():
        shapes("spares").insert(box.enlarged(margin, margin))
    say(f"{len(spares)} spare cell clusters")

    # Draw each pin as a mark outside the die, and label its group beyond the marks
    depth = int(die.width() * 0.012)
    half_width = int(die.width() * 0.0025)
    gap = int(die.width() * 0.006)
    labels = {"west": [], "east": [], "south": [], "north": []}
    for (label, edge), group in groups.items():
        layer_name = f"pins {group['colour']:06x}"
        along = []
        for x, y in group["points"]:
            if edge == "south":
                mark = db.Box(x - half_width, die.bottom - depth, x + half_width, die.bottom)
            elif edge == "north":
                mark = db.Box(x - half_width, die.top, x + half_width, die.top + depth)
            elif edge == "west":
                mark = db.Box(die.left - depth, y - half_width, die.left, y + half_width)
            else:
                mark = db.Box(die.right, y - half_width, die.right + depth, y + half_width)
            shapes(layer_name).insert(mark)
            along.append(x if edge in ("south", "north") else y)
        box = text_region(label, size_of_text, dbu).bbox()
        length = box.width() if edge in ("south", "north") else box.height()
        labels[edge].append({"text": label, "layer": layer_name, "length": length,
                             "centre": (min(along) + max(along)) / 2})
    say(f"{len(design['pins'])} pins in {len(groups)} groups")

    for edge, edge_labels in labels.items():
        spread(edge_labels, size_of_text * 0.8 / dbu)
        for label in edge_labels:
            centre = int(label["centre"])
            if edge == "south":
                anchor, align = db.Point(centre, die.bottom - depth - gap), (0.5, 1)
            elif edge == "north":
                anchor, align = db.Point(centre, die.top + depth + gap), (0.5, 0)
            elif edge == "west":
                anchor, align = db.Point(die.left - depth - gap, centre), (1, 0.5)
            else:
                anchor, align = db.Point(die.right + depth + gap, centre), (0, 0.5)
            place_text(shapes(label["layer"]), label["text"], size_of_text, dbu, anchor, align)

    # Render solid boxes on white, outlines hollow
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {
        "cells": (0xC9CDD2, 0xC9CDD2, 0),
        "core": (None, 0x8A9099, 1),
        "die": (None, 0x30343A, 2),
        "macros": (0x6F8FB5, 0x34506F, 1),
        "macro pins": (0x34506F, 0x34506F, 0),
        "macro labels": (0xFFFFFF, 0xFFFFFF, 0),
        "spares": (0xD9822B, 0xA65E17, 0),
    }
    for name in ["cells", "spares", "core", "macros", "macro pins", "macro labels", "die"] + \
            sorted(name for name in layers if name.startswith("pins ")):
        if name not in layers:
            continue
        fill, frame, width = styles.get(name, (None, None, 0))
        if name.startswith("pins "):
            fill = frame = int(name.split()[1], 16)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else frame
        properties.dither_pattern = 1 if fill is None else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    frame = top.bbox().enlarged(gap * 2, gap * 2)
    height_pixels = int(round(WIDTH_PIXELS * frame.height() / frame.width()))
    view.max_hier()
    say(f"writing {args.out}, {WIDTH_PIXELS} x {height_pixels} pixels")
    view.save_image_with_options(args.out, WIDTH_PIXELS, height_pixels, 0, 3, 0, frame.to_dtype(dbu), False)
    if not os.path.isfile(args.out):
        fail(f"{args.out} was not written")


if __name__ == "__main__":
    main()
