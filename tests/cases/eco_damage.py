"""Spoiled ECO rounds for the touch count: eco_damage.py START.def OUT_DIR"""

import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+)(\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


def component_lines(lines):
    section = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            section = False
        elif section:
            match = COMPONENT.match(line)
            if match:
                yield index, match


def shift(lines, index, match, distance):
    x = int(match.group(4)) + distance
    lines[index] = f"{match.group(1)}{match.group(2)}{match.group(3)}{x}{match.group(5)}\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_damage.py START.def OUT_DIR")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    found = list(component_lines(lines))
    standard = [(i, m) for i, m in found if not m.group(2).startswith(("sg13g2_fill", "RM_IHPSG13_"))]
    sram = [(i, m) for i, m in found if m.group(2).startswith("RM_IHPSG13_")]

    # Each round moves 900 cells, under the limit of 1,742 alone and over it
    # together.
    first = lines[:]
    for index, match in standard[:900]:
        shift(first, index, match, 480)
    with open(f"{sys.argv[2]}/round1.def", "w") as handle:
        handle.writelines(first)

    # The second round also moves a macro and narrows one grid stripe.
    second = first[:]
    for index, match in standard[-900:]:
        shift(second, index, match, 480)
    shift(second, *sram[0], 960)
    grid = [i for i, line in enumerate(second) if line.strip().startswith("NEW Metal5 1800")]
    second[grid[0]] = second[grid[0]].replace("NEW Metal5 1800", "NEW Metal5 1600", 1)
    with open(f"{sys.argv[2]}/round2.def", "w") as handle:
        handle.writelines(second)


if __name__ == "__main__":
    main()
