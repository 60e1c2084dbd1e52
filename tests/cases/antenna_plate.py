"""Bad case for the strict antenna check: one gate under a 100 um x 100 um Metal1 plate.

    $PYTHON_EXE tests/cases/antenna_plate.py OUT.gds

A GatPoly line crosses an Activ strip (a gate of 0.13 um x 1 um); the poly
runs on past the strip to a contact under the plate. No diffusion joins the
net, so its Metal1 ratio is about 77,000 against the kit's limit of 200.
The cell is named antenna_plate.
"""

import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_plate")

    def box(name, x1, y1, x2, y2):
        cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x1, y1, x2, y2))

    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.435, -0.5, 0.565, 3.0)
    box("GatPoly", 0.3, 2.5, 0.7, 3.0)
    box("Cont", 0.41, 2.66, 0.59, 2.84)
    box("Metal1", -49.5, 2.5, 50.5, 102.5)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
