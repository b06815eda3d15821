#!/usr/bin/env python3
"""Point a source copy's design.json and bench file list at the copy"""
import json
import os
import sys

FOLDERS = ("rtl/", "tb/")


def moved(path, copy):
    if path.startswith(FOLDERS):
        return os.path.join(copy, path)
    return path


def main():
    # The copy is written in a work folder and then moved into place
    work, copy = sys.argv[1], sys.argv[2]
    name = os.path.join(work, "design.json")
    design = json.load(open(name))
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copy)
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if path.startswith(copy + "/"):
            path = os.path.join(work, os.path.relpath(path, copy))
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing")
    with open(name, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # The simulator's file list
    name = os.path.join(work, "tb", "eqt_tb.f")
    lines = [moved(line, copy) for line in open(name).read().splitlines()]
    with open(name, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
