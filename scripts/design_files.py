#!/usr/bin/env python3
"""RTL sources of design.json"""
import json
import sys


def main():
    design = json.load(open(sys.argv[1]))
    lines = []
    for folder in design.get("inc") or []:
        lines.append(f"+incdir+{folder}")
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    for define in defines:
        lines.append(f"+define+{define}")
    lines.extend(design["files"])
    sys.stdout.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
