#!/usr/bin/env python3
"""Draw the top cell's pin shapes on their metal layers."""

import sys

import klayout.db as db

# GDS layer numbers of the metals, pin and drawing datatypes
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
PIN = 2
DRAWING = 0


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    total = 0
    for name, number in METALS.items():
        pins = db.Region(top.shapes(layout.layer(number, PIN)))
        drawn = db.Region(top.shapes(layout.layer(number, DRAWING)))
        missing = pins.merged() - drawn
        if not missing.is_empty():
            top.shapes(layout.layer(number, DRAWING)).insert(missing)
        print(f"{name}: {pins.count()} pin shapes, {missing.count()} drawn anew")
        total += missing.count()
    layout.write(target)
    print(f"wrote {target} with {total} pin shapes added to the metal layers")


if __name__ == "__main__":
    main()
