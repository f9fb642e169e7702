"""Small GDS cases for scripts/mask_diff.py: a base, a change on M2 and V1 only, two changes
that reach the base layers, and two that reach the upper layers (a wire on M6, a via on V5
with a wire on M7)."""

import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

out = sys.argv[1]
layers = {"Active": (11, 0), "Gate": (7, 0), "M1": (19, 0), "V1": (21, 0), "M2": (20, 0),
          "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0), "M7": (70, 0)}


def case(name, cell_at=(0, 0), m1_extra=False, metal_edit=False, upper_edit=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    index = {key: layout.layer(*value) for key, value in layers.items()}

    # a cell with a device and an M1 pin, placed twice
    cell = layout.create_cell("CELL")
    cell.shapes(index["Active"]).insert(db.Box(0, 0, 400, 200))
    cell.shapes(index["Gate"]).insert(db.Box(180, -40, 220, 240))
    cell.shapes(index["M1"]).insert(db.Box(100, 40, 172, 600))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(*cell_at)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000, 0)))

    # routing between the two pins
    top.shapes(index["M2"]).insert(db.Box(100, 500, 1172, 572))
    top.shapes(index["V1"]).insert(db.Box(100, 500, 172, 572))
    top.shapes(index["V1"]).insert(db.Box(1100, 500, 1172, 572))
    if metal_edit:
        top.shapes(index["M2"]).insert(db.Box(100, 300, 1172, 372))
        top.shapes(index["V1"]).insert(db.Box(1100, 300, 1172, 372))
    if m1_extra:
        top.shapes(index["M1"]).insert(db.Box(1100, 600, 1172, 640))

    # upper straps
    top.shapes(index["M5"]).insert(db.Box(0, 800, 1400, 900))
    top.shapes(index["V5"]).insert(db.Box(200, 800, 300, 900))
    top.shapes(index["M6"]).insert(db.Box(200, 700, 300, 1400))
    top.shapes(index["V6"]).insert(db.Box(200, 1200, 300, 1300))
    top.shapes(index["M7"]).insert(db.Box(0, 1200, 1400, 1300))
    if upper_edit == "m6":
        top.shapes(index["M6"]).insert(db.Box(900, 700, 1000, 1400))
    if upper_edit == "v5_m7":
        top.shapes(index["V5"]).insert(db.Box(900, 800, 1000, 900))
        top.shapes(index["M7"]).insert(db.Box(0, 1500, 1400, 1600))
    layout.write(f"{out}/{name}.gds")


case("base")
case("metal_only", metal_edit=True)
case("cell_moved", cell_at=(4, 0), metal_edit=True)
case("m1_pad", m1_extra=True, metal_edit=True)
case("m6_wire", metal_edit=True, upper_edit="m6")
case("v5_m7", metal_edit=True, upper_edit="v5_m7")
