#!/usr/bin/env python3
"""Break a sign-off power run down by unit and by cell kind.

    scripts/power_breakdown.py INSTANCES_TSV [--activity ACTIVITY_TCL] [--report REPORT_JSON]
                               [--liberty MACRO_LIB ...] [--budget MW] [--out FILE]

INSTANCES_TSV is the sign-off power run's per-instance table (power/instances.tsv), with the columns instance,
cell, internal_w, switching_w and leakage_w, total_w. ACTIVITY_TCL is the same run's annotation
(activity/activity.tcl); with it, the read and write enable duty of every SRAM is listed beside its power.
REPORT_JSON is the run's report.json; with it, the sum of the table must equal the run's power_mw within 0.1%.

The power check takes the state of an SRAM's enables from each pin's duty as if the pins were independent, so a
port whose memory enable and read (or write) enable are one net is charged its access energy at the square of the
duty. With --liberty (the SRAMs' Liberty at the run's corner, with --activity) the script adds back the access
energy between the square and the duty itself, at the rate of the port's clock pin, for the functional ports and
for the BIST ports of the memory self-test alike, and gives that total beside the check's. With --budget, it fails
when either total exceeds the budget.

The script fails (exit 1) on a missing or empty file, a header that is not the one above, a row that does not
have six fields or whose power fields are not numbers, an SRAM without the enable duties in the annotation, a
port whose two enables differ in duty or rate (so that they are not one signal), and a sum that differs from the
report.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]

# Cell kinds, by master or by the name that the flow gives an inserted cell; the first match wins
REGISTER_CELLS = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dfrbp|dllrq|dlhq|dlhr|dlhrq|dllr)_\d+$")
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|antennanp|tap)")
KIND_BY_NAME = [
    ("balancing chains", re.compile(r"^.*_balance_\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkinv_|clkleaf_|cts_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("scan enable tree", re.compile(r"^scan_en_tree_")),
    ("reset trees", re.compile(r"^reset\d*_tree_")),
    ("repair buffers", re.compile(r"^(fanout|load_slew|rebuffer|max_cap|max_length|split|input|output|wire)\d+$")),
]

# Units, by the start of the instance name; the first match wins
UNITS = [
    ("memory self-test", re.compile(r"^(u_mbist\.|g_pair\[\d\]\.u_mbist_station\.|u_history_station\."
                                    r"|g_pair\[\d\]\.u_tap_proc\.g_compare\[\d\]\.u_compare\.|u_tx_history\.u_compare\.)")),
    ("tap processor lanes", re.compile(r"^g_pair\[\d\]\.u_tap_proc\.g_lane\[\d\]\.u_lane\.")),
    ("tap processor banks", re.compile(r"^g_pair\[\d\]\.u_tap_proc\.u_bank\d\.")),
    ("tap processor control and histories", re.compile(r"^g_pair\[\d\]\.u_tap_proc\.")),
    ("elastic buffers", re.compile(r"^g_pair\[\d\]\.u_rx_align\.")),
    ("pair control", re.compile(r"^g_pair\[\d\]\.")),
    ("deskew", re.compile(r"^u_deskew\.")),
    ("register handshake", re.compile(r"^u_regs_sync\.")),
    ("ring node", re.compile(r"^u_ring_node\.")),
    ("sequencer", re.compile(r"^u_sequencer\.")),
    ("bulk-delay search", re.compile(r"^u_tx_history\.u_search\.")),
    ("transmit history", re.compile(r"^u_tx_history\.")),
    ("export port", re.compile(r"^u_export\.")),
]

# The unit that a clock tree buffer serves, by the clock net in its name
TREE_UNITS = [
    ("tap processor gated clocks", re.compile(r"g_pair_\d+__u_tap_proc__")),
    ("elastic buffer gated clocks", re.compile(r"g_pair_\d+__u_rx_align__")),
    ("register handshake gated clocks", re.compile(r"u_regs_sync__")),
    ("ring node gated clocks", re.compile(r"u_ring_node__")),
    ("sequencer gated clocks", re.compile(r"u_sequencer__")),
    ("search gated clocks", re.compile(r"u_tx_history_u_search__")),
    ("transmit history gated clocks", re.compile(r"u_tx_history__")),
    ("memory self-test gated clocks", re.compile(r"u_mbist__")),
    ("core_clk", re.compile(r"core_clk")),
    ("rx_clk trees", re.compile(r"rx_clk\d")),
    ("ring_clk", re.compile(r"ring_clk")),
]


class Failure(Exception):
    pass


def kind_of(instance, cell):
    if cell.startswith("RM_"):
        return "macro"
    if PHYSICAL_CELLS.match(cell):
        return "fill, tap and antenna"
    if re.match(r"^sg13g2_s?lgcp_\d+$", cell):
        return "clock gates"
    for kind, pattern in KIND_BY_NAME:
        if pattern.match(instance):
            return kind
    if REGISTER_CELLS.match(cell):
        return "registers"
    if not cell.startswith("sg13g2_"):
        raise Failure(f"{instance}: cell {cell} is neither a kit cell nor a macro")
    return "combinational"


def unit_of(instance):
    for unit, pattern in UNITS:
        if pattern.match(instance):
            return unit
    return "top level and unnamed"


def tree_of(instance):
    for tree, pattern in TREE_UNITS:
        if pattern.search(instance):
            return tree
    return "other"


def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power field is not a number: {fields[2:]}")
            # A cell's tables can give a few femtowatts below zero (an antenna diode read -1 fW), which is no fault
            if any(value < -1e-9 for value in values):
                raise Failure(f"{path}:{number}: negative power {values}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise Failure(f"{path}: no instance rows")
    return rows


# Each access: its clock pin, the state in which the clock edge is charged its energy, and the two enables that the
# RTL drives from one signal
ACCESSES = {
    "read": ("A_CLK", "A_MEN&!A_WEN&A_REN", ("A_MEN", "A_REN")),
    "write": ("B_CLK", "B_MEN&B_WEN&!B_REN", ("B_MEN", "B_WEN")),
    "test read": ("A_BIST_CLK", "A_BIST_MEN&!A_BIST_WEN&A_BIST_REN", ("A_BIST_MEN", "A_BIST_REN")),
    "test write": ("B_BIST_CLK", "B_BIST_MEN&B_BIST_WEN&!B_BIST_REN", ("B_BIST_MEN", "B_BIST_WEN")),
}
ACCESS_PINS = sorted({pin for clock, _, enables in ACCESSES.values() for pin in (clock, *enables)})


def read_access_energies(paths):
    """Return {macro cell: {access: pJ}} from the rise energy of each access's clock pin in its access state."""
    energies = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        units = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text, re.I) and re.search(r'voltage_unit\s*:\s*"1V"', text)
        if not units:
            raise Failure(f"{path}: energies are not in pF times V squared")
        cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
        if not cell:
            raise Failure(f"{path}: no cell")
        found = {}
        for kind, (pin, state, _) in ACCESSES.items():
            start = re.search(r'pin\s*\(\s*%s\s*\)' % pin, text)
            if not start:
                raise Failure(f"{path}: no pin {pin}")
            block = text[start.end():]
            end = re.search(r'^\s*pin\s*\(', block, re.M)
            block = block[:end.start()] if end else block
            for power in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)', block):
                if power.group(1).replace(" ", "") == state:
                    found[kind] = float(power.group(2))
            if kind not in found:
                raise Failure(f"{path}: no {kind} energy on {pin} in the state {state}")
        energies[cell.group(1)] = found
    return energies


def read_duties(path, macros):
    """Return {macro instance: {pin: (toggle rate, duty)}} for the SRAM clock and enable pins of the annotation."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    pattern = re.compile(r'^set "::so::activity\((.+)\.(%s)\)" \{(\S+) (\S+)\}$' % "|".join(ACCESS_PINS), re.M)
    duties = defaultdict(dict)
    for match in pattern.finditer(text):
        name = match.group(1).replace("\\", "")
        try:
            duties[name][match.group(2)] = (float(match.group(3)), float(match.group(4)))
        except ValueError:
            raise Failure(f"{path}: unparsed activity of {name}.{match.group(2)}")
    for macro in macros:
        missing = sorted(set(ACCESS_PINS) - set(duties.get(macro, {})))
        if missing:
            raise Failure(f"{path}: no activity of {', '.join(missing)} for {macro}")
    return duties


def access_duty(duties, macro, access):
    """Return the duty of an access's enables, which must be one signal for the square to stand for their product."""
    first, second = (duties[macro][pin] for pin in ACCESSES[access][2])
    if abs(first[0] - second[0]) > 1e-6 * max(first[0], 1.0) or abs(first[1] - second[1]) > 1e-6:
        raise Failure(f"{macro}: {' and '.join(ACCESSES[access][2])} differ in activity ({first} against {second}), "
                      f"so they are not one signal and their product is not the square of a duty")
    return first[1]


def access_rate(duties, macro, access):
    """Return the clock edges per second of an access's clock pin."""
    return duties[macro][ACCESSES[access][0]][0] / 2.0


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(title, keys, sums, counts):
    lines = [f"## {title}", "", "| | cells | internal mW | switching mW | leakage mW | total mW |", "|---|---|---|---|---|---|"]
    total = [0.0] * 4
    for key in keys:
        values = sums[key]
        total = [a + b for a, b in zip(total, values)]
        lines.append(f"| {key} | {counts[key]} | " + " | ".join(milliwatts(v) for v in values) + " |")
    lines.append(f"| all | {sum(counts[k] for k in keys)} | " + " | ".join(milliwatts(v) for v in total) + " |")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances")
    parser.add_argument("--activity")
    parser.add_argument("--report")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--budget", type=float)
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    by_kind = defaultdict(lambda: [0.0] * 4)
    kind_count = defaultdict(int)
    by_unit = defaultdict(lambda: [0.0] * 4)
    unit_count = defaultdict(int)
    by_unit_kind = defaultdict(lambda: defaultdict(float))
    by_tree = defaultdict(lambda: [0.0] * 4)
    tree_count = defaultdict(int)
    macros = {}
    for instance, cell, values in rows:
        kind = kind_of(instance, cell)
        unit = unit_of(instance)
        for index in range(4):
            by_kind[kind][index] += values[index]
            by_unit[unit][index] += values[index]
        kind_count[kind] += 1
        unit_count[unit] += 1
        by_unit_kind[unit][kind] += values[3]
        if kind in ("clock tree", "balancing chains", "clock gates"):
            tree = unit_of(instance) if kind == "clock gates" else tree_of(instance)
            for index in range(4):
                by_tree[tree][index] += values[index]
            tree_count[tree] += 1
        if kind == "macro":
            macros[instance] = (cell, values)

    total = sum(values[3] for _, _, values in rows)
    if args.report:
        try:
            report = json.load(open(args.report))
            reported = float(report["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure(f"cannot read power_mw from {args.report}: {error}")
        if abs(total * 1e3 - reported) > 1e-3 * reported:
            raise Failure(f"the table sums to {total * 1e3:.3f} mW, the report gives {reported:.3f} mW")

    lines = [f"# Power by unit and cell kind", "", f"From {args.instances}: {len(rows)} instances, {milliwatts(total)} mW.", ""]
    kinds = sorted(by_kind, key=lambda k: -by_kind[k][3])
    units = sorted(by_unit, key=lambda u: -by_unit[u][3])
    lines += table("By cell kind", kinds, by_kind, kind_count)
    lines += table("By unit", units, by_unit, unit_count)
    lines += ["## By unit and cell kind (total mW)", "", "| unit | " + " | ".join(kinds) + " |", "|---" * (len(kinds) + 1) + "|"]
    for unit in units:
        lines.append(f"| {unit} | " + " | ".join(f"{by_unit_kind[unit][k] * 1e3:.3f}" for k in kinds) + " |")
    lines.append("")
    lines += table("Clock trees and gates, by the clock or unit they serve", sorted(by_tree, key=lambda t: -by_tree[t][3]), by_tree, tree_count)
    if args.activity:
        duties = read_duties(args.activity, macros)
        lines += ["## SRAMs", "", "| instance | macro | total mW | read enable duty | write enable duty "
                  "| test read enable duty | test write enable duty |", "|---|---|---|---|---|---|---|"]
        for instance in sorted(macros):
            cell, values = macros[instance]
            shown = " | ".join(f"{access_duty(duties, instance, access):.4f}" for access in ACCESSES)
            lines.append(f"| {instance} | {cell} | {milliwatts(values[3])} | {shown} |")
        lines.append("")
    corrected = None
    if args.liberty:
        if not args.activity:
            raise Failure("--liberty needs --activity")
        energies = read_access_energies(args.liberty)
        lines += ["## SRAM access energy at the duty", "",
                  "| instance | check's mW | added mW, functional ports | added mW, BIST ports | at the duty mW |",
                  "|---|---|---|---|---|"]
        added_total = 0.0
        test_total = 0.0
        for instance in sorted(macros):
            cell, values = macros[instance]
            if cell not in energies:
                raise Failure(f"no Liberty given for {cell}")
            added = {}
            for access in ACCESSES:
                duty = access_duty(duties, instance, access)
                added[access] = access_rate(duties, instance, access) * 1e-12 * energies[cell][access] * (duty - duty * duty)
            functional = added["read"] + added["write"]
            test = added["test read"] + added["test write"]
            added_total += functional + test
            test_total += test
            lines.append(f"| {instance} | {milliwatts(values[3])} | {milliwatts(functional)} | {milliwatts(test)} "
                         f"| {milliwatts(values[3] + functional + test)} |")
        corrected = total + added_total
        lines += ["", f"Total with the SRAM accesses at their duty: {milliwatts(corrected)} mW "
                  f"(the check's {milliwatts(total)} mW, {milliwatts(test_total)} mW of it added on the BIST ports).", ""]
    if args.budget is not None:
        worst = max(total, corrected if corrected is not None else total)
        verdict = "within" if worst * 1e3 <= args.budget else "over"
        lines += [f"Budget {args.budget:.1f} mW: {milliwatts(worst)} mW, {verdict} it.", ""]
    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text)
    if args.budget is not None and max(total, corrected or 0.0) * 1e3 > args.budget:
        raise Failure(f"{max(total, corrected or 0.0) * 1e3:.3f} mW is over the budget of {args.budget:.1f} mW")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
