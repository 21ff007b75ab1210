"""Write the two layouts on which the strict antenna check is tried (scripts/check_antenna.py).

bad.gds: one sg13g2_inv_1 whose input carries a 10 um by 10 um Metal1 plate, about 410 times
its gate area, with no diode. good.gds: the same with an sg13g2_antennanp whose pin the plate
also reaches, so that a diode joined on Metal1 protects the gate.

    $PYTHON_EXE tests/antenna/make_gds.py OUT_DIR
"""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)


def write(out_dir, name, with_diode):
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells)
    top = layout.create_cell("antenna_test")
    dbu = layout.dbu
    for cell_name, x in [("sg13g2_inv_1", 0.0)] + ([("sg13g2_antennanp", -14.0)] if with_diode else []):
        cell = layout.cell(cell_name)
        if cell is None:
            raise SystemExit(f"make_gds: no cell {cell_name} in {cells}")
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(round(x / dbu), 0))))
    metal1 = layout.layer(*METAL1)
    boxes = [
        (-2.0, 1.52, 0.625, 1.85),    # strip onto the inverter's input pin (0.31 1.52 0.625 1.85)
        (-12.0, -3.0, -2.0, 7.0),     # the plate
    ]
    if with_diode:
        boxes.append((-13.62, 2.08, -12.0, 2.68))  # strip onto the diode's pin (0.38 2.08 0.98 2.68)
    for x0, y0, x1, y1 in boxes:
        top.shapes(metal1).insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    # keep only the test cell and what it uses
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and not top.called_cells().__contains__(cell.cell_index()):
            layout.delete_cell(cell.cell_index())
    layout.write(os.path.join(out_dir, name))


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_gds.py OUT_DIR")
    os.makedirs(sys.argv[1], exist_ok=True)
    write(sys.argv[1], "bad.gds", False)
    write(sys.argv[1], "good.gds", True)
    print(f"make_gds: bad.gds and good.gds in {sys.argv[1]}")


if __name__ == "__main__":
    main()
