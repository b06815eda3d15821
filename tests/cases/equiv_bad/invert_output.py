#!/usr/bin/env python3
"""Output inverter fault"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: invert_output.py NETLIST.v OUT.v [PORT_BIT]")
    source, target = sys.argv[1:3]
    port_bit = sys.argv[3] if len(sys.argv) == 4 else "coef_wr_data[0]"
    text = open(source).read()

    # Find the port buffer that drives the bit
    pattern = re.compile(
        r"^(\s*)sg13g2_buf_(\d+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*)\.X\(%s\)" % re.escape(port_bit),
        re.MULTILINE,
    )
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"invert_output: expected one buffer driving {port_bit}, found {len(found)}")

    # Swap it for an inverter of the same strength where the kit has one
    strength = found[0][1] if found[0][1] in ("1", "2", "4", "8") else "1"
    edited = pattern.sub(lambda match: f"{match.group(1)}sg13g2_inv_{strength}{match.group(3)}.Y({port_bit})", text)
    open(target, "w").write(edited)
    print(f"invert_output: {port_bit} is now driven by sg13g2_inv_{strength}")


if __name__ == "__main__":
    main()
