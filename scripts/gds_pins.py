#!/usr/bin/env python3
# ============================================================================
# gds_pins.py : top-level pin shapes copied onto drawn metal
# ============================================================================

import sys

import klayout.db as db

# sky130 li1 and met1 to met5
METALS = (67, 68, 69, 70, 71, 72)
PIN, DRAWING = 16, 20


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    copied = 0
    for metal in METALS:
        pins = layout.find_layer(metal, PIN)
        if pins is None:
            continue
        drawn = layout.layer(metal, DRAWING)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1

    layout.write(target)
    print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWING}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_pins.py IN.gds OUT.gds")
    main(*sys.argv[1:])
