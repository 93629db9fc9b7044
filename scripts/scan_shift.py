#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist and shifts through them in Verilator."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
RING_CHAINS = {7}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")
TIMEOUT = 600


def fail(message):
    print(message)
    print("SCAN FAIL")
    sys.exit(1)


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.vector_bits = set()


def net_name(items, position):
    """One net reference at items[position]; returns (names, next position)."""
    item = items[position]
    if item == "{":
        names = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            more, position = net_name(items, position)
            names.extend(more)
        return names, position + 1
    if "'" in item:
        return ["'" + item], position + 1
    name = item[1:] if item.startswith("\\") else item
    position += 1
    if position < len(items) and items[position] == "[":
        close = items.index("]", position)
        name += "[" + "".join(items[position + 1:close]) + "]"
        position = close + 1
    return [name], position


def read_netlist(path, top):
    with open(path) as handle:
        items = tokens(handle.read())
    try:
        start = next(i for i in range(len(items) - 1) if items[i] == "module" and items[i + 1] == top)
    except StopIteration:
        fail(f"no module {top} in {path}")
    end = items.index("endmodule", start)
    body = items[items.index(";", start) + 1:end]

    netlist = Netlist()
    statement = []
    for item in body:
        if item != ";":
            statement.append(item)
            continue
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                width = range(min(high, low), max(high, low) + 1)
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                if width:
                    netlist.vector_bits.update(bits)
                if keyword != "wire":
                    for bit in bits:
                        netlist.ports[bit] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            left, _ = net_name(statement, 1)
            right, _ = net_name(statement, equal + 1)
            for a, b in zip(left, right):
                netlist.aliases[a] = b
        else:
            cell_type = keyword
            name = statement[1].lstrip("\\")
            pins = {}
            position = statement.index("(", 2) + 1
            while position < len(statement) - 1:
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    fail(f"unread connection in {name}: {' '.join(statement[position:position + 5])}")
                pin = statement[position + 1]
                if statement[position + 2] != "(":
                    fail(f"unread connection in {name}, pin {pin}")
                if statement[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                names, position = net_name(statement, position + 3)
                if statement[position] != ")":
                    fail(f"unread connection in {name}, pin {pin}")
                pins[pin] = names
                position += 1
            netlist.cells[name] = cell_type
            netlist.pins[name] = pins
        statement = []
    return netlist


# Chain trace

class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}

        def canonical(net):
            seen = set()
            while net in netlist.aliases and net not in seen:
                seen.add(net)
                net = netlist.aliases[net]
            return net

        self.canonical = canonical
        for name, pins in netlist.pins.items():
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                net = canonical(nets[0])
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port, direction in netlist.ports.items():
            self.port_of.setdefault(canonical(port), []).append(port)

    def net(self, cell, pin):
        nets = self.netlist.pins[cell].get(pin, [])
        return self.canonical(nets[0]) if len(nets) == 1 else None

    def forward(self, net):
        """Scan data pins and output ports reached from net through buffers."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if self.netlist.ports[port] == "output":
                    reached.append((port, None, inversions))
            for cell, pin in self.loads.get(net, []):
                cell_type = self.netlist.cells[cell]
                if pin == "SCD":
                    reached.append((cell, pin, inversions))
                elif pin == "A" and BUFFER.match(cell_type):
                    stack.append((self.net(cell, "X"), inversions))
                elif pin == "A" and INVERTER.match(cell_type):
                    stack.append((self.net(cell, "Y"), inversions + 1))
        return reached

    def backward(self, net):
        """Input port that drives net through buffers, inverters and clock gates."""
        for depth in range(200):
            if net is None:
                return None
            for port in self.port_of.get(net, []):
                if self.netlist.ports[port] == "input":
                    return port
            if net not in self.driver:
                return None
            cell, _ = self.driver[net]
            cell_type = self.netlist.cells[cell]
            if BUFFER.match(cell_type) or INVERTER.match(cell_type):
                net = self.net(cell, "A")
            elif CLOCK_GATE.match(cell_type):
                net = self.net(cell, "CLK")
            else:
                return None
        return None


def trace(netlist):
    graph = Graph(netlist)
    errors = []
    scan_flops = {name for name, pins in netlist.pins.items() if {"SCD", "SCE", "CLK", "Q"} <= pins.keys()}
    plain_flops = sorted(name for name, pins in netlist.pins.items()
                         if "CLK" in pins and pins.keys() & {"Q", "Q_N"} and name not in scan_flops)
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")

    for name in sorted(scan_flops):
        if graph.backward(graph.net(name, "SCE")) != "scan_en":
            errors.append(f"scan enable of {name} does not come from scan_en")
    for name, cell_type in sorted(netlist.cells.items()):
        if CLOCK_GATE.match(cell_type) and graph.backward(graph.net(name, "SCE")) != "scan_en":
            errors.append(f"test enable of clock gate {name} does not come from scan_en")

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        members = []
        clocks = set()
        net = graph.canonical(f"scan_in[{index}]")
        ended = False
        while True:
            reached = graph.forward(net)
            flops = [(cell, inversions) for cell, pin, inversions in reached if pin == "SCD"]
            outputs = [(port, inversions) for port, pin, inversions in reached
                       if pin is None and port.startswith("scan_out[")]
            if outputs:
                if outputs != [(f"scan_out[{index}]", 0)] or flops:
                    errors.append(f"chain {index} reaches {outputs} and {len(flops)} scan inputs after {len(members)} flops")
                ended = True
                break
            if len(flops) != 1:
                errors.append(f"chain {index} reaches {len(flops)} scan inputs after {len(members)} flops")
                break
            flop, inversions = flops[0]
            if inversions % 2:
                errors.append(f"chain {index} is inverted before {flop}")
            if flop in on_chain:
                errors.append(f"chain {index} runs into {flop} of chain {on_chain[flop]}")
                break
            on_chain[flop] = index
            members.append(flop)
            clocks.add(graph.backward(graph.net(flop, "CLK")))
            net = graph.net(flop, "Q")
        expected = "clk_ring" if index in RING_CHAINS else "clk_cell"
        if clocks != {expected}:
            errors.append(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected}")
        chains.append((len(members) if ended else 0, sorted(map(str, clocks))))

    missed = sorted(scan_flops - on_chain.keys())
    if missed:
        errors.append(f"{len(missed)} scan flops on no chain, first {missed[0]}")
    return chains, len(scan_flops), errors


# Simulation

def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            fail(f"tool not found: {command[0]}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"time-out after {timeout} s: {command[0]}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build/flow/final.v"))
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    netlist_path = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist_path):
        fail(f"no netlist {netlist_path}")
    stem = os.path.splitext(os.path.basename(netlist_path))[0]
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build/scan", stem))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # trace
    chains, flop_count, errors = trace(read_netlist(netlist_path, "bloater_fdi"))
    print(f"netlist {netlist_path}: {flop_count} scan flops")
    print("chain  length  clock")
    for index, (length, clocks) in enumerate(chains):
        print(f"{index:<6} {length:<7} {','.join(clocks)}")
    print(f"on chains: {sum(length for length, _ in chains)}")
    for error in errors[:20]:
        print(f"trace: {error}")
    if len(errors) > 20:
        print(f"trace: {len(errors) - 20} more")

    # cell models from the kit's Liberty; the clock gate and the SRAM are in the testbench
    liberty = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    if not os.path.isfile(liberty):
        fail(f"no Liberty {liberty}")
    cells = os.path.join(work, "cells.v")
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
           os.path.join(work, "cells.log"), 120):
        fail(f"cell models failed, see {work}/cells.log")

    # build
    binary = os.path.join(work, "obj", "Vscan_shift_tb")
    # The shift itself takes well under a second, so the C++ is built without
    # optimization to save build time.
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", os.path.join(work, "obj"),
               os.path.join(ROOT, "tb/scan_shift_tb.sv"), cells, netlist_path]
    if run(command, os.path.join(work, "build.log"), TIMEOUT):
        fail(f"Verilator build failed, see {work}/build.log")
    built = time.time()

    # shift
    plusargs = [f"+length{index}={length}" for index, (length, _) in enumerate(chains)]
    plusargs.append(f"+ring_chains={sum(1 << index for index in RING_CHAINS):x}")
    log = os.path.join(work, "sim.log")
    code = run([binary] + plusargs, log, TIMEOUT)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    for line in lines:
        if not line.startswith("- ") and "Verilog $finish" not in line:
            print(line)
    print(f"build {built - started:.0f} s, shift {time.time() - built:.0f} s")

    verdicts = [line for line in lines if line in ("SHIFT PASS", "SHIFT FAIL")]
    if errors or code or verdicts != ["SHIFT PASS"]:
        print("SCAN FAIL")
        sys.exit(1)
    print("SCAN PASS")


if __name__ == "__main__":
    main()
