#!/usr/bin/env python3
"""Pin groups of a layout"""
import argparse
import fnmatch
import re
import sys

GROUPS = [
    ("core_clk, rst_n", ["core_clk", "rst_n"]),
    ("ring_clk, ring_in, ring_out", ["ring_*"]),
    ("rx_clk0, rx_sample0", ["rx_clk0", "rx_sample0*"]),
    ("rx_clk1, rx_sample1", ["rx_clk1", "rx_sample1*"]),
    ("rx_clk2, rx_sample2", ["rx_clk2", "rx_sample2*"]),
    ("rx_clk3, rx_sample3", ["rx_clk3", "rx_sample3*"]),
    ("tx_symbol, tx_strobe", ["tx_*"]),
    ("coef_wr_*", ["coef_*"]),
    ("test_mode, scan_en, scan_in", ["test_mode", "scan_en", "scan_in*"]),
    ("scan_out", ["scan_out*"]),
]


def read_pins(path):
    # Read the die and each pin's placed point from the DEF
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_groups: {path} has no PINS section")
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        point = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and point and "USE POWER" not in entry and "USE GROUND" not in entry:
            pins[name.group(1).replace("\\", "")] = (int(point.group(2)) / units, int(point.group(3)) / units)
    return die, pins


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="LABEL=DEF for each layout")
    args = parser.parse_args()
    layouts = []
    for item in args.defs:
        label, path = item.split("=", 1)
        layouts.append((label, *read_pins(path)))

    # Give each group's edge and span along it, in um from the die's south-west corner
    print(f"{'group':32} " + " ".join(f"{label:>30}" for label, _, _ in layouts))
    for title, patterns in GROUPS:
        cells = []
        for label, die, pins in layouts:
            names = [name for name in pins if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
            if not names:
                sys.exit(f"pin_groups: no pin of {title} in {label}")
            edges = {edge_of(pins[name], die) for name in names}
            if len(edges) != 1:
                sys.exit(f"pin_groups: {title} spans edges {sorted(edges)} in {label}")
            edge = edges.pop()
            axis = 0 if edge in ("north", "south") else 1
            along = sorted(pins[name][axis] for name in names)
            cells.append(f"{edge} {along[0]:.2f}-{along[-1]:.2f} ({len(names)})")
        print(f"{title:32} " + " ".join(f"{cell:>30}" for cell in cells))


if __name__ == "__main__":
    main()
