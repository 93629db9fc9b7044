#!/usr/bin/env python3
"""Spoils the shift mode's fast SDC in a spoiled view set made by views_spoil.py."""

import argparse
import os
import re
import sys

# shift mode's fast SDC: every port budget counted from the ideal clock edge,
# as the project's SDC gives it before the clock tree is built
parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("spoiled")
arguments = parser.parse_args()
source = os.path.abspath(arguments.views)


def read(name):
    with open(os.path.join(source, name)) as handle:
        return handle.read()


def write(name, text):
    target = os.path.join(arguments.spoiled, name)
    os.remove(target)
    with open(target, "w") as handle:
        handle.write(text)


# Shift mode's fast SDC
# The project's own budgets, before views.tcl moves them by the reference
# pin's clock arrival, are those of the ideal clock.
delay = re.compile(r"^(set_(?:input|output)_delay) (\S+) (.*?)(?: -reference_pin \[get_pins \{[^}]+\}\])? (\[get_ports \{[^}]+\}\])$", re.M)
ideal = {}
for match in delay.finditer(read(os.path.join("work", "project_shift_fast.sdc"))):
    ideal[(match.group(1), match.group(3), match.group(4))] = match.group(2)
shift = read("bloater_fdi_shift_fast.sdc")
moved = 0


def to_ideal(match):
    global moved
    key = (match.group(1), match.group(3), match.group(4))
    if key not in ideal or float(ideal[key]) == float(match.group(2)):
        return match.group(0)
    moved += 1
    return "%s %s %s %s" % (match.group(1), ideal[key], match.group(3), match.group(4))


shift = delay.sub(to_ideal, shift)
if moved == 0:
    sys.exit("no port budget of the shift mode's fast SDC differs from the ideal clock's")
write("bloater_fdi_shift_fast.sdc", shift)
print("shift fast SDC spoiled in %s" % arguments.spoiled)
