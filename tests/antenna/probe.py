"""Probe layouts for the strict antenna check.

Writes three small GDS files, each an sg13g2_inv_1 whose input carries a
long Metal2 wire:

  bare        no diode, so the check must report the input
  diode       an sg13g2_antennanp joined on Metal2, so the check must pass
  late_diode  the diode joined only on Metal3, so the Metal2 step must fail

The cells come from the kit's own GDS at run time.
"""

import argparse
import os

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

WIRE_LENGTH = 1000.0
WIRE_WIDTH = 0.3
DIODE_X = 10.0


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, top):
    # Metal1 pad, Via1 and Metal2 pad, then Via2 and Metal3 when asked
    box(cell, layout, METAL1, x - 0.155, y - 0.155, x + 0.155, y + 0.155)
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL2, x - 0.155, y - 0.155, x + 0.155, y + 0.155)
    if top == 3:
        box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL3, x - 0.155, y - 0.155, x + 0.155, y + 0.155)


def probe(library, name, diode_layer):
    layout = db.Layout()
    layout.dbu = 0.001
    source = db.Layout()
    source.read(library)
    top = layout.create_cell(name)
    for cell_name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        target = layout.create_cell(cell_name)
        target.copy_tree(source.cell(cell_name))
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")

    # Inverter input and its long Metal2 wire
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    pin_x, pin_y = 0.47, 1.685
    via_stack(top, layout, pin_x, pin_y, 2)
    box(top, layout, METAL2, pin_x - 0.155, pin_y - WIRE_WIDTH / 2,
        pin_x + WIRE_LENGTH, pin_y + WIRE_WIDTH / 2)

    # Diode beside it, on Metal2 or through Metal3
    if diode_layer:
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(DIODE_X, 0)))
        diode_x, diode_y = DIODE_X + 0.5, 2.3
        via_stack(top, layout, diode_x, diode_y, diode_layer)
        if diode_layer == 2:
            box(top, layout, METAL2, pin_x, pin_y - 0.155, diode_x + 0.155, pin_y + 0.155)
            box(top, layout, METAL2, diode_x - 0.155, pin_y - 0.155, diode_x + 0.155, diode_y + 0.155)
        else:
            join_x = pin_x + 2.0
            via_stack(top, layout, join_x, pin_y, 3)
            box(top, layout, METAL3, join_x - 0.155, pin_y - 0.155, diode_x + 0.155, pin_y + 0.155)
            box(top, layout, METAL3, diode_x - 0.155, pin_y - 0.155, diode_x + 0.155, diode_y + 0.155)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    os.makedirs(args.out, exist_ok=True)
    for name, diode_layer in (("bare", 0), ("diode", 2), ("late_diode", 3)):
        layout = probe(library, name, diode_layer)
        layout.write(os.path.join(args.out, name + ".gds"))
        print(f"antenna probe {name}: {os.path.join(args.out, name + '.gds')}")


if __name__ == "__main__":
    main()
