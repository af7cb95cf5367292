"""Damage a GDS for the antenna check's own test.

Usage: python3 plate.py IN.gds OUT.gds TOPCELL

Writes a copy of IN.gds with one sg13g2_inv_1 placed 100 um below and left
of the top cell's extent and a 40 um square Metal1 plate joined to its
input A alone. The plate's ratio to the inverter's gate area is several
thousand, so the antenna check must report Ant.b_Metal1 on it. The cell is
taken from the layout, or from the kit's cell GDS when the layout lacks it.
"""
import os
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
METAL1 = (8, 0)
PIN_A = (0.31, 1.52, 0.625, 1.85)  # input A on Metal1, from the cell's LEF
PLATE = 40.0


def main():
    source, target, top_name = sys.argv[1:4]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"plate: no cell {top_name} in {source}")
    cell = layout.cell(CELL)
    if cell is None:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
        library = db.Layout()
        library.read(kit)
        cell = layout.create_cell(CELL)
        cell.copy_tree(library.cell(CELL))
    box = top.dbbox()
    x0, y0 = box.left - 100.0, box.bottom - 100.0
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x0, y0)))
    metal1 = layout.layer(*METAL1)
    left, bottom, right, upper = PIN_A
    # The plate lies to the left of the cell and reaches the pin by a strip
    top.shapes(metal1).insert(db.DBox(x0 - PLATE - 1.0, y0 + bottom, x0 - 1.0, y0 + bottom + PLATE))
    top.shapes(metal1).insert(db.DBox(x0 - 1.0, y0 + bottom, x0 + right, y0 + upper))
    layout.write(target)
    print(f"plate: {CELL} at ({x0:.2f}, {y0:.2f}) um with a {PLATE:.0f} um Metal1 plate on A, written to {target}")


if __name__ == "__main__":
    main()
