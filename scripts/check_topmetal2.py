"""TopMetal2 in the block's GDS: $PYTHON_EXE scripts/check_topmetal2.py build/flow/final.gds"""

import json
import os
import re
import sys

import klayout.db as db

# The kit's DRC deck names its layers, and its rule table holds the figures.
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
LAYER_NAMES = ("topmetal1_drw", "topmetal2_drw", "topvia2_drw", "ind_drw")
LISTED = 10


def kit_layers(deck):
    layers = {}
    with open(os.path.join(deck, "layers_def.drc")) as stream:
        for line in stream:
            match = re.match(r"\s*(\w+)\s*=\s*get_polygons\((\d+),\s*(\d+)\)", line)
            if match and match.group(1) in LAYER_NAMES:
                layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in LAYER_NAMES if name not in layers]
    if missing:
        raise RuntimeError(f"layers_def.drc defines no {', '.join(missing)}")
    return layers


def kit_rule(deck):
    with open(os.path.join(deck, "sg13g2_tech_default.json")) as stream:
        rules = json.load(stream)["drc_rules"]
    return rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    return condition


def main():
    if len(sys.argv) != 2:
        raise RuntimeError("usage: check_topmetal2.py GDS")
    gds = sys.argv[1]

    deck = os.path.join(os.environ["PDK_ROOT"], DECK)
    layers = kit_layers(deck)
    space, width, run = kit_rule(deck)
    metal = layers["topmetal2_drw"]
    via = layers["topvia2_drw"]
    print(f"TopMetal2 {metal[0]}/{metal[1]}, TopVia2 {via[0]}/{via[1]}, "
          f"TM2.bR: {space} um where a line is wider than {width} um and the run is over {run} um")

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{gds} has {len(tops)} top cells")
    top = tops[0]

    def shapes(index):
        count = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        return count

    # The block's supply pins are on TopMetal1, so a layout without it is not the block's.
    grid = shapes(layout.layer(*layers["topmetal1_drw"]))
    passed = check(grid > 0, f"{top.name} holds the supply grid ({grid} shapes on TopMetal1)")

    # Shapes on every purpose of TopMetal2 and TopVia2
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = shapes(index) if info.layer in (metal[0], via[0]) else 0
        if count:
            counts[f"{info.layer}/{info.datatype}"] = count
    total = sum(counts.values())
    found = ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
    passed &= check(total == 0, f"nothing on TopMetal2 or TopVia2 under {top.name} ({total} shapes{': ' + found if found else ''})")

    # TM2.bR
    # As in the kit's deck, the wide parts are what survives shrinking and
    # growing by half the width, and every line is measured against them
    # outside inductor areas. The deck's check is shielded, which lets two
    # wide lines 3 um apart pass, since each line's own edge hides the other.
    # This one is not. TopMetal2's minimum width and space leave no room for
    # a line to hide behind another within the rule's space anyway.
    def region(layer):
        return db.Region(top.begin_shapes_rec(layout.layer(*layer)))

    def dbu(microns):
        return int(round(microns / layout.dbu))

    lines = region(metal)
    half = dbu(width / 2)
    wide = (lines - region(layers["ind_drw"])).sized(-half).sized(half)
    pairs = lines.separation_check(wide, dbu(space), False, db.Metrics.Euclidian, None,
                                   dbu(run) + 1, None, False)
    places = pairs.polygons().merged()
    for place in list(places.each())[:LISTED]:
        box = place.bbox()
        print(f"  {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um between lines at "
              f"({box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f})")
    count = places.count()
    passed &= check(count == 0, f"TM2.bR: {count} {'place' if count == 1 else 'places'} where TopMetal2 lines are closer than {space} um")

    print("TM2 PASS" if passed else "TM2 FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: {error}")
        print("TM2 FAIL")
        sys.exit(1)
