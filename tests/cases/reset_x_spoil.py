#!/usr/bin/env python3
"""Writes a copy of a netlist whose control output comes from a flop that is never reset."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("spoiled")
parser.add_argument("--port", default="pipe2_valid")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()
netlist = scan_shift.read_netlist(arguments.netlist, "bloater_fdi")
graph = scan_shift.Graph(netlist)

# flop behind the port, through buffers
net = graph.canonical(arguments.port)
while net in graph.driver:
    cell, _ = graph.driver[net]
    if not (scan_shift.BUFFER.match(netlist.cells[cell]) or scan_shift.INVERTER.match(netlist.cells[cell])):
        break
    net = graph.net(cell, "A")
if net not in graph.driver or "RESET_B" not in netlist.pins[graph.driver[net][0]]:
    sys.exit(f"no flop with a reset drives {arguments.port}")
flop = graph.driver[net][0]
q_net = netlist.pins[flop]["Q"][0]

# The flop keeps its own value and its reset is tied off, so it holds the
# unknown value it starts with.
name = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else flop
match = re.compile(r"\s" + re.escape(name) + r"\s*\(").search(text)
if not match:
    sys.exit(f"no instance {flop}")
end = text.index(";", match.end())
statement = text[match.start():end]
own = q_net if q_net in netlist.vector_bits or re.fullmatch(r"[A-Za-z_][\w$]*", q_net) else "\\" + q_net + " "
for pin, value in (("RESET_B", "1'b1"), ("D", own)):
    statement, count = re.subn(r"\.(" + pin + r")\s*\((\\\S+\s|[^()])*\)", f".{pin}({value})", statement, count=1)
    if count != 1:
        sys.exit(f"no pin {pin} on {flop}")
text = text[:match.start()] + statement + text[end:]
print(f"{arguments.port}: {flop} holds its start value and is never reset")

with open(arguments.spoiled, "w") as handle:
    handle.write(text)
