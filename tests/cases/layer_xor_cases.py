# ============================================================================
# layer_xor_cases.py : small GDS pairs for flow/common/layer_xor.py
# ============================================================================
# $PYTHON_EXE tests/cases/layer_xor_cases.py OUTDIR writes a0.gds and, as
# stepping cases against it: a1_wires.gds (a new M2 wire and a V1 via whose
# M1 enclosure lies on M1 that is drawn already, expected equal),
# a1_moved.gds (one cell instance moved by one site), a1_m1.gds (an M1
# shape added outside the drawn M1) and a1_v0.gds (a V0 cut removed).
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def build(name, move=0, extra_m1=False, drop_v0=False, wires=False):
    layout = db.Layout()
    layout.dbu = 0.001
    m1 = layout.layer(19, 0)
    v0 = layout.layer(18, 0)
    gate = layout.layer(7, 0)
    m2 = layout.layer(20, 0)
    v1 = layout.layer(21, 0)
    cell = layout.create_cell("GATE")
    cell.shapes(gate).insert(db.Box(100, 0, 116, 270))
    cell.shapes(m1).insert(db.Box(60, 40, 78, 230))
    if not drop_v0:
        cell.shapes(v0).insert(db.Box(60, 100, 78, 118))
    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(216 + move, 0)))
    if wires:
        top.shapes(m2).insert(db.Box(0, 120, 400, 138))
        top.shapes(v1).insert(db.Box(60, 120, 78, 138))
        # the via's M1 enclosure, inside the cell's M1
        top.shapes(m1).insert(db.Box(60, 110, 78, 148))
    if extra_m1:
        top.shapes(m1).insert(db.Box(140, 40, 158, 230))
    layout.write(os.path.join(out, name))


build("a0.gds")
build("a1_wires.gds", wires=True)
build("a1_moved.gds", move=54)
build("a1_m1.gds", wires=True, extra_m1=True)
build("a1_v0.gds", drop_v0=True)
