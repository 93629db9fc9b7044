"""Spoiled GDS for the TopMetal2 check: $PYTHON_EXE tests/cases/topmetal2_damage.py OUT.gds"""

import sys

import klayout.db as db

TOP_METAL2 = (134, 0)

# Widths, space and parallel run of each pair of lines, in um. The first two
# pairs break TM2.bR. The others are too far apart, too narrow or too short,
# so the check must find exactly two places.
PAIRS = [
    (6.0, 6.0, 3.0, 100.0),
    (6.0, 3.0, 3.0, 100.0),
    (6.0, 6.0, 6.0, 100.0),
    (3.0, 3.0, 3.0, 100.0),
    (6.0, 6.0, 3.0, 40.0),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: topmetal2_damage.py OUT.gds")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bloater_fdi")
    straps = layout.create_cell("straps")
    layer = layout.layer(*TOP_METAL2)

    # Pairs in a cell below the top
    x = 0.0
    for first, second, space, run in PAIRS:
        straps.shapes(layer).insert(db.DBox(x, 0.0, x + first, run))
        x += first + space
        straps.shapes(layer).insert(db.DBox(x, 0.0, x + second, run))
        x += second + 50.0
    top.insert(db.DCellInstArray(straps.cell_index(), db.DTrans(db.DVector(20.0, 20.0))))

    layout.write(sys.argv[1])
    print(f"wrote {sys.argv[1]}: {2 * len(PAIRS)} TopMetal2 lines, two pairs breaking TM2.bR")


if __name__ == "__main__":
    main()
