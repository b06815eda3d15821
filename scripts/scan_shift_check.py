#!/usr/bin/env python3
# Scan shift check of eqt

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
CLOCK_PORTS = ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk")
PLAN_DOMAIN = {0: "rx_clk0", 1: "rx_clk1", 2: "rx_clk2", 3: "rx_clk3", 4: "ring_clk"}
FIRST_STAGE = re.compile(r"(^|\.)meta_q\b")
SRAM_MASTERS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")
SRAM_CORE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"
BENCH = ROOT / "tests" / "scan" / "eqt_scan_tb.sv"

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class CheckError(Exception):
    pass


def say(text):
    print(f"[scan] {text}", flush=True)


def plan_domain(chain):
    return PLAN_DOMAIN.get(chain, "core_clk")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


# Read the pin directions of the kit models

def read_cell_pins(paths):
    pins = {}
    for path in paths:
        text = strip_comments(path.read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            directions = {}
            for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body):
                kind, _, msb, lsb, names = decl.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    directions[port] = (kind, width)
            pins[name] = directions
    return pins


# Read a flat structural netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if PLAIN_NAME.match(name) else token
    return token


def parse_netlist(path, top):
    tokens = [token for token in TOKEN.findall(path.read_text(errors="replace")) if token[:2] not in ("//", "/*")]
    position = 0
    netlist = Netlist()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' but found '{token}' (token {position})")
        position += 1
        return token

    def take_range():
        if peek() != "[":
            return None
        take("[")
        msb = take()
        take(":")
        lsb = take()
        take("]")
        if not (msb.isdigit() and lsb.isdigit()):
            raise CheckError(f"{path}: range [{msb}:{lsb}] is not numeric")
        return int(msb), int(lsb)

    def take_bits():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(take_bits())
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{path}: unexpected '{separator}' in a concatenation")
        token = take()
        constant = re.match(r"1'[bB]([01xXzZ])$", token)
        if constant:
            return [f"1'b{constant.group(1).lower()}"]
        if not (token[0].isalpha() or token[0] in "_\\"):
            raise CheckError(f"{path}: '{token}' is not a net or a single-bit constant")
        name = net_name(token)
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                raise CheckError(f"{path}: part select of {name} is not supported")
            take("]")
            return [f"{name}[{index}]"]
        if name in netlist.vectors:
            msb, lsb = netlist.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    # Find the top module
    while True:
        token = peek()
        if token is None:
            raise CheckError(f"{path}: module {top} not found")
        take()
        if token == "module" and peek() == top:
            break
    take(top)
    take("(")
    while take() != ")":
        pass
    take(";")

    # Read declarations, assignments and cells
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            if peek() in ("wire", "reg"):
                take()
            bus = take_range()
            while True:
                name = net_name(take())
                if bus:
                    netlist.vectors[name] = bus
                if token != "wire":
                    if bus:
                        msb, lsb = bus
                        step = -1 if msb >= lsb else 1
                        for index in range(msb, lsb + step, step):
                            netlist.ports[f"{name}[{index}]"] = token
                    else:
                        netlist.ports[name] = token
                if take() == ";":
                    break
            continue
        if token == "assign":
            left = take_bits()
            take("=")
            right = take_bits()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assignment widths differ at {left[0]}")
            netlist.aliases.extend(zip(left, right))
            continue
        master = token
        if peek() == "#":
            raise CheckError(f"{path}: parameterised cell {master} is not supported")
        name = take()
        name = name[1:] if name.startswith("\\") else name
        take("(")
        connections = {}
        if peek() != ")":
            while True:
                take(".")
                pin = take()
                take("(")
                connections[pin] = take_bits() if peek() != ")" else []
                take(")")
                if take() == ")":
                    break
        else:
            take(")")
        take(";")
        if name in netlist.instances:
            raise CheckError(f"{path}: instance {name} appears twice")
        netlist.instances[name] = (master, connections)
    return netlist


# Connect drivers and loads

class Graph:
    def __init__(self, netlist, cell_pins):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.find(name), []).append(("port", name))
        for name, (master, connections) in netlist.instances.items():
            if master not in cell_pins:
                raise CheckError(f"cell {master} of {name} has no kit model")
            model = cell_pins[master]
            for pin, bits in connections.items():
                if pin not in model:
                    raise CheckError(f"{name} ({master}) has no pin {pin}")
                direction, width = model[pin]
                if len(bits) not in (0, width):
                    raise CheckError(f"{name} pin {pin} has {len(bits)} bits, the model {width}")
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    net = self.find(bit)
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, pin_bit))
        for net in list(self.loads):
            if re.match(r"1'b[01]$", net):
                self.drivers.setdefault(net, []).append(("constant", net))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, drivers
        return drivers[0], drivers


def is_scan_flop(cell_pins, master):
    return {"SCD", "SCE", "CLK"} <= set(cell_pins.get(master, {}))


def cell_role(master):
    if re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master):
        return "buffer"
    if re.match(r"sg13g2_inv_\d+$", master):
        return "inverter"
    if re.match(r"sg13g2_s?lgcp_\d+$", master):
        return "clock gate"
    return None


def describe(drivers):
    if not drivers:
        return "no driver"
    return f"{len(drivers)} drivers, " + " and ".join(f"{owner} {pin}" for owner, pin in drivers)


def trace_back(graph, net, accept_gate):
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return None, inversions, f"a loop at net {net}"
        seen.add(net)
        driver, drivers = graph.driver(net)
        if driver is None:
            return None, inversions, f"net {net} has {describe(drivers)}"
        owner, pin = driver
        if owner in ("port", "constant"):
            return driver, inversions, None
        role = cell_role(graph.master(owner))
        if role == "buffer" and pin == "X":
            net = graph.pin_net(owner, "A")
        elif role == "inverter" and pin == "Y":
            inversions += 1
            net = graph.pin_net(owner, "A")
        elif role == "clock gate" and accept_gate and pin == "GCLK":
            net = graph.pin_net(owner, "CLK")
        else:
            return driver, inversions, None
        if net is None:
            return None, inversions, f"{owner} has an open input"


def trace_chains(graph, cell_pins):
    clock_of = {}

    def clock_domain(flop):
        net = graph.pin_net(flop, "CLK")
        if net is None:
            return None, "open CLK"
        if net not in clock_of:
            driver, _, problem = trace_back(graph, net, True)
            if problem:
                clock_of[net] = (None, problem)
            elif driver[0] == "port" and driver[1] in CLOCK_PORTS:
                clock_of[net] = (driver[1], None)
            else:
                clock_of[net] = (None, f"clock from {driver[0]} {driver[1]}")
        return clock_of[net]

    chains = []
    problems = []
    owner_of = {}
    for chain in range(CHAINS):
        # Walk back from scan_out to scan_in
        start = f"scan_in[{chain}]"
        net = graph.find(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        broken = None
        while broken is None:
            driver, steps, problem = trace_back(graph, net, False)
            inversions += steps
            if problem:
                broken = problem
                break
            owner, pin = driver
            if owner == "port":
                if pin != start:
                    broken = f"it reaches port {pin} instead of {start}"
                break
            if owner == "constant":
                broken = f"it reaches the constant {pin}"
                break
            master = graph.master(owner)
            if not (is_scan_flop(cell_pins, master) and pin in ("Q", "Q_N")):
                broken = f"it reaches {owner} ({master}) pin {pin}"
                break
            if owner in owner_of:
                broken = f"{owner} is already on chain {owner_of[owner]}"
                break
            owner_of[owner] = chain
            flops.append(owner)
            if pin == "Q_N":
                inversions += 1
            net = graph.pin_net(owner, "SCD")
            if net is None:
                broken = f"{owner} has an open SCD"
        flops.reverse()

        # Check the clocks and the last flop
        record = {"index": chain, "flops": flops, "inversions": inversions, "broken": broken,
                  "domains": set(), "problems": []}
        if broken:
            record["problems"].append(f"chain {chain} is broken: {broken}")
        elif not flops:
            record["problems"].append(f"chain {chain} holds no flop")
        for flop in flops:
            domain, problem = clock_domain(flop)
            if problem:
                record["problems"].append(f"chain {chain}: {flop} has {problem}")
            else:
                record["domains"].add(domain)
        if len(record["domains"]) > 1:
            record["problems"].append(f"chain {chain} mixes clocks {', '.join(sorted(record['domains']))}")
        elif record["domains"] and plan_domain(chain) not in record["domains"]:
            found = next(iter(record["domains"]))
            record["problems"].append(f"chain {chain} runs on {found}, the specification puts it on {plan_domain(chain)}")
        if flops and FIRST_STAGE.search(flops[-1]):
            record["problems"].append(f"chain {chain} ends on synchronizer first stage {flops[-1]}")
        chains.append(record)
        problems.extend(record["problems"])

    # Every scan flop on a chain, shifted by scan_en
    flop_count = 0
    plain = 0
    spares = 0
    enable_problems = 0
    for name, (master, _) in graph.netlist.instances.items():
        if is_scan_flop(cell_pins, master):
            flop_count += 1
            net = graph.pin_net(name, "SCE")
            driver, inversions, problem = trace_back(graph, net, False) if net else (None, 0, "open SCE")
            if problem or driver != ("port", "scan_en") or inversions % 2:
                enable_problems += 1
                if enable_problems <= 5:
                    problems.append(f"{name} SCE is not driven from scan_en")
        elif re.match(r"sg13g2_df\w+$", master):
            # A spare flop has its clock on a tie cell, so it never shifts nor captures
            net = graph.pin_net(name, "CLK")
            driver = graph.driver(net)[0] if net else None
            if driver and driver[0] not in ("port", "constant") and graph.master(driver[0]).startswith("sg13g2_tie"):
                spares += 1
            else:
                plain += 1
    if enable_problems > 5:
        problems.append(f"{enable_problems - 5} more scan flops have SCE off scan_en")
    unchained = flop_count - len(owner_of)
    if unchained:
        problems.append(f"{unchained} scan flops are on no chain")
    if plain:
        problems.append(f"{plain} flops have no scan input")
    say(f"{spares} spare flops with a tied clock stand off the chains")
    return chains, flop_count, problems


# Write the netlist of a placed layout

def netlist_from_def(def_path, work, threads, timeout):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += [kit / "sg13g2_sram" / "lef" / f"{master}.lef" for master in SRAM_MASTERS]
    for lef in lefs:
        if not lef.is_file():
            raise CheckError(f"kit view {lef} is missing")

    # Drop vias and supply nets, since their generated via rules belong to the layout's technology file
    connectivity = work / "layout.def"
    skipping = None
    with def_path.open(errors="replace") as source, connectivity.open("w") as target:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if skipping:
                if word == "END" and line.split()[1:2] == [skipping]:
                    skipping = None
                continue
            if word in ("VIAS", "SPECIALNETS"):
                skipping = word
                continue
            target.write(line)
    if skipping:
        raise CheckError(f"{def_path}: section {skipping} has no end")

    netlist = work / "eqt.scan.v"
    script = work / "write_netlist.tcl"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs)
                      + f"read_def {connectivity}\nwrite_verilog {netlist}\n")
    openroad = shlex.split(os.environ.get("OPENROAD", "openroad"))
    log = work / "write_netlist.log"
    say(f"writing the netlist of {def_path}, log in {log}")
    status = run_logged(openroad + ["-exit", "-no_splash", "-threads", str(threads), str(script)], log, timeout)
    if status != 0 or not netlist.is_file():
        raise CheckError(f"OpenROAD could not write the netlist (exit {status}), see {log}")
    return netlist


# Shift patterns in the simulator

def simulator_command():
    value = os.environ.get("SIM_RUN", "").strip()
    if not value:
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "print-sim-run"],
                                input="print-sim-run:\n\t@echo $(SIM_RUN)\n", capture_output=True, text=True, cwd=ROOT)
        value = result.stdout.strip()
    if not value:
        raise CheckError("no simulator command in SIM_RUN or tools/tools.mk")
    return shlex.split(value)


def run_logged(command, log, timeout, echo=None):
    with log.open("w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace", cwd=ROOT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
        expired = threading.Event()

        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, stop)
        timer.start()
        try:
            for line in process.stdout:
                output.write(line)
                if echo and echo(line):
                    say("  " + line.rstrip())
            status = process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    return status


def simulate(netlist, chains, work, arguments):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    models += [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in SRAM_MASTERS + (SRAM_CORE,)]
    for model in models + [BENCH]:
        if not model.is_file():
            raise CheckError(f"{model} is missing")

    # List the sources and hand the traced chains to the bench
    file_list = work / "scan_shift.f"
    lines = ["+define+FUNCTIONAL", str(netlist)] + [str(model) for model in models] + [str(BENCH)]
    for record in chains:
        length = 0 if record["broken"] else len(record["flops"])
        lines.append(f"+scan_length{record['index']}={length}")
        lines.append(f"+scan_invert{record['index']}={record['inversions'] % 2}")
    file_list.write_text("\n".join(lines) + "\n")

    command = simulator_command() + ["--netlist", "--list", str(file_list), "--top", "eqt_scan_tb",
                                     "--seed", str(arguments.seed), "--threads", str(arguments.threads)]
    log = work / "scan_shift.log"
    say(f"simulating, log in {log}")
    started = time.monotonic()
    status = run_logged(command, log, arguments.timeout, echo=lambda line: line.startswith("scan:"))
    say(f"simulation ended with exit {status} after {time.monotonic() - started:.0f} s")

    text = log.read_text(errors="replace")
    counts = re.findall(r"^scan_shift_errors (\d+)$", text, re.M)
    if len(counts) != 1:
        tail = text.splitlines()[-20:]
        for line in tail:
            say("  " + line)
        raise CheckError(f"the bench gave no result, the simulator exited with {status}, see {log}")
    return int(counts[0]), status, log


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched eqt netlist and shift patterns through them.")
    parser.add_argument("layout", nargs="?",
                        help="netlist (.v) or placed layout (.def), by default the placed netlist of BUILD_DIR, else its DEF")
    parser.add_argument("--work", help="scratch folder, by default build/scan/check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each tool run")
    arguments = parser.parse_args()

    here = Path.cwd()
    if arguments.layout:
        layout = Path(arguments.layout)
        layout = layout if layout.is_absolute() else here / layout
    else:
        place = ROOT / os.environ.get("BUILD_DIR", "build/eqt") / "place"
        layout = place / "eqt.place.v" if (place / "eqt.place.v").is_file() else place / "eqt.place.def"
    work = Path(arguments.work) if arguments.work else ROOT / "build" / "scan" / "check"
    work = work if work.is_absolute() else here / work
    work.mkdir(parents=True, exist_ok=True)

    problems = []
    try:
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        if not layout.is_file():
            raise CheckError(f"{layout} is missing")
        netlist = netlist_from_def(layout, work, arguments.threads, arguments.timeout) if layout.suffix == ".def" else layout

        # Read the models and the netlist
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        model_files = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
        model_files += [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in SRAM_MASTERS]
        for model in model_files:
            if not model.is_file():
                raise CheckError(f"kit model {model} is missing")
        cell_pins = read_cell_pins(model_files)
        say(f"reading {netlist}")
        graph = Graph(parse_netlist(netlist, "eqt"), cell_pins)
        for chain in range(CHAINS):
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                if port not in graph.netlist.ports:
                    raise CheckError(f"port {port} is missing")

        # Trace every chain
        chains, flop_count, problems = trace_chains(graph, cell_pins)
        say(f"{flop_count} scan flops")
        say(f"{'chain':>5}  {'clock':<9} {'flops':>6} {'inversions':>10}  last flop")
        for record in chains:
            domain = ",".join(sorted(record["domains"])) or "-"
            last = record["flops"][-1] if record["flops"] else "-"
            state = "broken" if record["broken"] else f"{len(record['flops']):>6}"
            say(f"{record['index']:>5}  {domain:<9} {state:>6} {record['inversions']:>10}  {last}")
        intact = [record for record in chains if not record["broken"] and record["flops"]]
        print(f"FIGURE scan_chains {len(intact)}")
        if intact:
            print(f"FIGURE scan_longest_chain {max(len(record['flops']) for record in intact)}")
        if not intact:
            raise CheckError("no chain traces, so nothing is shifted")
        if problems:
            say(f"{len(problems)} problems in the chains, shifting the traced chains all the same")

        # Shift three patterns through every traced chain
        errors, status, log = simulate(netlist, chains, work, arguments)
        print(f"FIGURE scan_shift_errors {errors}")
        if errors:
            problems.append(f"{errors} scan_out bits differ from the patterns, see {log}")
        elif status != 0:
            problems.append(f"the simulator exited with {status}, see {log}")
    except CheckError as error:
        problems.append(str(error))

    # Report the verdict
    for problem in problems:
        say(f"ERROR {problem}")
    if problems:
        say(f"FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    say("PASS every chain traces and shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
