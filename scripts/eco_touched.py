#!/usr/bin/env python3
"""ECO touch count: eco_touched.py START.def ROUND1.def [ROUND2.def ...]"""

import re
import sys

FILL = re.compile(r"^sg13g2_fill_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")

# A cell is touched when it is added, removed, resized or moved. Fill is left
# out, since every round places it again. All rounds together may touch 3%
# of the start's standard cells, and no macro or grid shape may change.
TOUCH_LIMIT = 0.03


def read_def(path):
    cells = {}
    grid = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("SPECIALNETS"):
                section = "specialnets"
                continue
            if line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    if line.strip().startswith("-"):
                        raise SystemExit(f"FAIL: unparsed component line in {path}: {line.strip()}")
                    continue
                name, master, _, x, y, orient = match.groups()
                if FILL.match(master):
                    continue
                cells[name] = (master, int(x), int(y), orient)
            elif section == "specialnets":
                # Shapes only: the net headers list the pins that they join.
                text = line.strip()
                if text.startswith(("+ ROUTED", "NEW", "+ FIXED")):
                    grid.append(text)
    if not cells:
        raise SystemExit(f"FAIL: no components read from {path}")
    if not grid:
        raise SystemExit(f"FAIL: no power grid shapes read from {path}")
    return cells, grid


def compare(before, after):
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = []
    moved = []
    resized_moved = []
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old[0] != new[0]:
            resized.append(name)
            # A wider cell is legalized again and may move too. It counts
            # once, as resized; the sign-off frozen check counts it in both.
            if old[1:] != new[1:]:
                resized_moved.append(name)
        elif old[1:] != new[1:]:
            moved.append(name)
    return added, removed, resized, moved, resized_moved


def main(paths):
    if len(paths) < 2:
        raise SystemExit("usage: eco_touched.py START.def ROUND1.def [ROUND2.def ...]")
    start, start_grid = read_def(paths[0])
    standard = [name for name, cell in start.items() if not MACRO.match(cell[0])]
    limit = int(TOUCH_LIMIT * len(standard))
    failed = False
    previous = start
    touched = set()
    final = start
    for number, path in enumerate(paths[1:], 1):
        cells, grid = read_def(path)
        added, removed, resized, moved, resized_moved = compare(previous, cells)
        count = len(added) + len(removed) + len(resized) + len(moved)
        print(f"round {number}: {count} cells touched ({len(added)} added, {len(removed)} removed, "
              f"{len(resized)} resized of which {len(resized_moved)} also moved, {len(moved)} moved only)")
        touched.update(added, removed, resized, moved)
        if grid != start_grid:
            print(f"FAIL: round {number} changed the power grid")
            failed = True
        previous = cells
        final = cells
    for name, cell in start.items():
        if MACRO.match(cell[0]) and final.get(name) != cell:
            print(f"FAIL: macro {name} moved or changed")
            failed = True
    verdict = "pass" if len(touched) <= limit else "FAIL"
    if verdict == "FAIL":
        failed = True
    print(f"{verdict}: {len(touched)} cells touched in all rounds, limit {limit} "
          f"(3% of {len(standard)} standard cells at the start)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
