#!/usr/bin/env python3
"""Puts the timing groups of every pin of a Liberty file in a fixed order."""

import os
import re
import sys

# write_timing_model keeps a pin's arcs in a map keyed by clock edge, so a
# pin with checks on both clocks (rst_cell_n) can list them in either order
# from one session to the next. Each pin's timing groups are sorted by
# related pin, timing type and then their whole text, and everything else
# stays where the writer put it.

OPENER = re.compile(r"^\s*([A-Za-z_]+)\s*\(.*\)\s*\{\s*$")


def parse(lines, start):
    """Returns the items of one group body and the index after its closing line."""
    items = []
    index = start
    while index < len(lines):
        line = lines[index]
        if re.match(r"^\s*\}\s*$", line):
            return items, index
        match = OPENER.match(line)
        if match:
            body, end = parse(lines, index + 1)
            if end >= len(lines):
                sys.exit("group at line %d has no end" % (index + 1))
            items.append({"kind": match.group(1), "open": line, "body": body, "close": lines[end]})
            index = end + 1
        else:
            items.append(line)
            index += 1
    return items, index


def text(item):
    if isinstance(item, str):
        return item + "\n"
    return item["open"] + "\n" + "".join(text(child) for child in item["body"]) + item["close"] + "\n"


def attribute(group, name):
    for child in group["body"]:
        if isinstance(child, str):
            match = re.match(r'^\s*%s\s*:\s*"?([^";]*)"?\s*;' % name, child)
            if match:
                return match.group(1)
    return ""


def arrange(items, parent):
    for item in items:
        if not isinstance(item, str):
            arrange(item["body"], item["kind"])
    if parent != "pin":
        return
    slots = [index for index, item in enumerate(items) if not isinstance(item, str) and item["kind"] == "timing"]
    groups = sorted((items[index] for index in slots),
                    key=lambda group: (attribute(group, "related_pin"), attribute(group, "timing_type"), text(group)))
    for index, group in zip(slots, groups):
        items[index] = group


path = sys.argv[1]
with open(path) as handle:
    source = handle.read()
lines = source.split("\n")
trailing = lines[-1] == ""
if trailing:
    lines.pop()
items, end = parse(lines, 0)
if end != len(lines):
    sys.exit("%s: unmatched closing brace at line %d" % (path, end + 1))
arrange(items, "")
result = "".join(text(item) for item in items)
if not trailing:
    result = result[:-1]
if sorted(result.split("\n")) != sorted(source.split("\n")):
    sys.exit("%s: sorting changed the file's lines" % path)

temporary = path + ".sorting"
with open(temporary, "w") as handle:
    handle.write(result)
os.replace(temporary, path)
