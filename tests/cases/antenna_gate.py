# Gates with long wires for the antenna check

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def gate(cell, layout, x, y):
    """An NMOS gate of 1.0 x 0.13 um with its poly contacted on the field, returning the Metal1 pad's right edge."""
    box(cell, layout, ACTIV, x, y, x + 1.0, y + 1.0)
    box(cell, layout, GATPOLY, x + 0.435, y - 0.3, x + 0.565, y + 1.7)
    box(cell, layout, GATPOLY, x + 0.35, y + 1.3, x + 0.65, y + 1.7)
    box(cell, layout, CONT, x + 0.41, y + 1.41, x + 0.57, y + 1.57)
    box(cell, layout, METAL1, x + 0.3, y + 1.3, x + 0.7, y + 1.7)
    return x + 0.7


def diode(cell, layout, x, y):
    """An n+ diffusion of 0.6 x 0.6 um with one contact under a Metal1 pad."""
    box(cell, layout, ACTIV, x, y, x + 0.6, y + 0.6)
    box(cell, layout, CONT, x + 0.22, y + 0.22, x + 0.38, y + 0.38)
    box(cell, layout, METAL1, x + 0.15, y + 0.15, x + 0.45, y + 0.45)


def via1(cell, layout, x, y):
    box(cell, layout, VIA1, x, y, x + 0.19, y + 0.19)
    box(cell, layout, METAL1, x - 0.05, y - 0.05, x + 0.24, y + 0.24)
    box(cell, layout, METAL2, x - 0.05, y - 0.05, x + 0.24, y + 0.24)


def write(kind, path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(kind)

    # Draw a gate whose contact runs into 60 um of Metal1 and 400 um of Metal2, about 700
    # times the gate's area, with no diode
    right = gate(cell, layout, 0.0, 0.0)
    box(cell, layout, METAL1, right, 1.3, right + 60.0, 1.5)
    via1(cell, layout, right + 59.8, 1.3)
    box(cell, layout, METAL2, right + 59.8, 1.3, right + 459.8, 1.5)

    if kind == "antenna_bad":
        # Join a second gate's 200 um of Metal1 to a diode through Metal2 only, so that the
        # gate's Metal1 is unprotected while its net still has a diode
        right = gate(cell, layout, 0.0, 20.0)
        box(cell, layout, METAL1, right, 21.3, right + 200.0, 21.5)
        via1(cell, layout, right + 199.8, 21.3)
        box(cell, layout, METAL2, right + 199.8, 21.3, right + 210.0, 21.5)
        via1(cell, layout, right + 209.8, 21.3)
        diode(cell, layout, right + 209.6, 22.0)
        box(cell, layout, METAL1, right + 209.75, 21.25, right + 210.05, 22.6)
    else:
        # Put a diode on the first gate's Metal1
        diode(cell, layout, right + 10.0, 0.0)
        box(cell, layout, METAL1, right + 10.15, 0.15, right + 10.45, 1.5)

    layout.write(path)
    print(f"antenna_gate: wrote {kind} to {path}", flush=True)


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("antenna_bad", "antenna_clean"):
        sys.exit("usage: antenna_gate.py antenna_bad|antenna_clean OUTPUT.gds")
    write(sys.argv[1], sys.argv[2])
