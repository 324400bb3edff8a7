#!/usr/bin/env python3
import os
import sys

import klayout.db as db

DBU = 0.00025
DIE = (20.0, 15.0)
LAYERS = {
    "GATE": (7, 0), "V0": (18, 0), "M1": (19, 0), "M1.PIN": (19, 251), "M2": (20, 0), "M2.PIN": (20, 251),
    "M2.LABEL": (20, 2), "V1": (21, 0), "V2": (25, 0), "M3": (30, 0), "M8": (80, 0), "M9": (90, 0),
    "DIEAREA": (235, 0),
}
FAULTS = ("m1_square", "gate_in_cell", "top_name", "stray_cell", "die", "unknown_layer", "pin_moved",
          "label_moved")


def box(cell, layout, name, left, bottom, right, top):
    cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(left, bottom, right, top))


def build(changed, fault=None):
    layout = db.Layout()
    layout.dbu = DBU

    # SPARE GATE
    gate = layout.create_cell("spare_nand2")
    for x in (0.3, 0.6):
        box(gate, layout, "GATE", x - 0.01, 0.0, x + 0.01, 1.08 if fault == "gate_in_cell" else 1.0)
    for x in (0.15, 0.45, 0.75):
        box(gate, layout, "V0", x - 0.01, 0.4, x + 0.01, 0.42)
    box(gate, layout, "M1", 0.13, 0.1, 0.17, 0.9)
    box(gate, layout, "M1", 0.43, 0.1, 0.47, 0.9)
    box(gate, layout, "M1", 0.73, 0.1, 0.77, 0.9)
    box(gate, layout, "M1.PIN", 0.43, 0.3, 0.47, 0.7)

    # TOP CELL
    top = layout.create_cell("p3p_ransac_3_2" if fault == "top_name" else "p3p_ransac")
    box(top, layout, "DIEAREA", 0.0, 0.0, DIE[0] + (0.5 if fault == "die" else 0.0), DIE[1])
    for x in (4.0, 8.0):
        top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(x, 5.0)))

    # ROUTES
    box(top, layout, "V1", 4.44, 5.49, 4.46, 5.51)
    box(top, layout, "M2", 4.4, 5.48, 19.9, 5.52)
    box(top, layout, "V2", 12.0, 5.49, 12.02, 5.51)
    box(top, layout, "M3", 11.99, 5.4, 12.03, 9.0)
    box(top, layout, "M2.PIN", 19.8, 5.48, 20.0, 5.52 + (0.1 if fault == "pin_moved" else 0.0))
    label_x = 19.85 if fault == "label_moved" else 19.9
    top.shapes(layout.layer(*LAYERS["M2.LABEL"])).insert(db.DText("irq", db.DTrans(label_x, 5.5)))

    # SUPPLY STRAPS
    for y in (2.0, 12.0):
        box(top, layout, "M8", 0.0, y - 0.1, DIE[0], y + 0.1)
    for x in (3.0, 17.0):
        box(top, layout, "M9", x - 0.1, 0.0, x + 0.1, DIE[1])

    # CHANGE
    # The new V1 cut gets its M1 enclosure drawn inside the gate's own M1 pin, so the M1
    # mask stays the same while its drawn shapes differ.
    if changed:
        box(top, layout, "V1", 8.44, 5.59, 8.46, 5.61)
        box(top, layout, "M1", 8.43, 5.58, 8.47, 5.62)
        box(top, layout, "M2", 8.4, 5.58, 8.5, 7.0)
        box(top, layout, "M2", 8.4, 6.96, 11.99, 7.0)
    if fault == "m1_square":
        box(top, layout, "M1", 6.0, 6.0, 6.04, 6.04)
    if fault == "unknown_layer":
        top.shapes(layout.layer(63, 0)).insert(db.DBox(6.0, 6.0, 6.04, 6.04))
    if fault == "stray_cell":
        stray = layout.create_cell("spare_nor2")
        box(stray, layout, "M1", 0.13, 0.1, 0.17, 0.9)
    return layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    build(False).write(os.path.join(folder, "before.gds"))
    build(True).write(os.path.join(folder, "after.gds"))
    for fault in FAULTS:
        build(True, fault).write(os.path.join(folder, f"after_{fault}.gds"))


if __name__ == "__main__":
    main()
