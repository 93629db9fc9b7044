#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan chain spoiled, for the scan shift check."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift  # noqa: E402

# cut: the scan input of a flop in mid-chain tied low
# reset: the reset of a flop in mid-chain tied active, which no trace of SCD and Q sees
# swap: the first flops of two chains exchange their scan inputs
parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["cut", "reset", "swap"])
parser.add_argument("netlist")
parser.add_argument("spoiled")
parser.add_argument("--chain", type=int, default=3)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()
netlist = scan_shift.read_netlist(arguments.netlist, "bloater_fdi")
graph = scan_shift.Graph(netlist)


def chain_flops(index):
    flops = []
    net = graph.canonical(f"scan_in[{index}]")
    while True:
        reached = [cell for cell, pin, _ in graph.forward(net) if pin == "SCD"]
        if len(reached) != 1:
            return flops
        flops.append(reached[0])
        net = graph.net(reached[0], "Q")


def reconnect(text, instance, pin, value):
    """Text of the netlist with one pin of one instance connected to value."""
    name = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else instance
    header = re.compile(r"\s" + re.escape(name) + r"\s*\(")
    match = header.search(text)
    if not match:
        sys.exit(f"no instance {instance}")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    connection = re.compile(r"\.(" + pin + r")\s*\((\\\S+\s|[^()])*\)")
    changed, count = connection.subn(lambda found: f".{pin}({value})", statement, count=1)
    if count != 1:
        sys.exit(f"no pin {pin} on {instance}")
    return text[:match.start()] + changed + text[end:]


def reference(net):
    if net in netlist.vector_bits or re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return "\\" + net + " "


flops = chain_flops(arguments.chain)
if len(flops) < 3:
    sys.exit(f"chain {arguments.chain} has only {len(flops)} flops")
victim = flops[len(flops) // 2]

if arguments.mode == "cut":
    text = reconnect(text, victim, "SCD", "1'b0")
    print(f"chain {arguments.chain}: scan input of {victim} tied low")
elif arguments.mode == "reset":
    text = reconnect(text, victim, "RESET_B", "1'b0")
    print(f"chain {arguments.chain}: reset of {victim} tied active")
else:
    other = (arguments.chain + 1) % scan_shift.CHAINS
    first = flops[0]
    second = chain_flops(other)[0]
    first_net = netlist.pins[first]["SCD"][0]
    second_net = netlist.pins[second]["SCD"][0]
    text = reconnect(text, first, "SCD", reference(second_net))
    text = reconnect(text, second, "SCD", reference(first_net))
    print(f"chains {arguments.chain} and {other}: first flops {first} and {second} swapped scan inputs")

with open(arguments.spoiled, "w") as handle:
    handle.write(text)
