# ============================================================================
# layer_xor.py : front-end, V0 and M1 of two GDS files must be equal
# ============================================================================
# $PYTHON_EXE flow/common/layer_xor.py A0.gds A1.gds [TOP]
#
# A metal-only stepping changes wiring from V1 up. This script merges every
# shape of the layers below V1 (the ASAP7 layer numbers below: wells, fins,
# gates, dummies, gate cut, active, selects, LIG, LISD, V0, M1, SDT and the
# threshold and SRAM marker layers), each datatype on its own, over the
# whole hierarchy of the top cell, and XORs the two files layer by layer.
# A via from V1 up whose M1 enclosure lies on M1 that was drawn already
# leaves M1 unchanged; one that adds M1 outside it is a difference.
#
# Prints one line a layer and 'LAYER XOR PASS' or 'LAYER XOR FAIL'; exits 0
# only on PASS. A missing file, a missing or differing top cell, or a file
# without any shape on these layers is an error (exit 2).
import sys

import klayout.db as db

# Layers below V1 (asap7.lyp): 1 well, 2 fin, 3, 7 gate, 8 dummy, 10 gate
# cut, 11 active, 12 and 13 selects, 16 LIG, 17 LISD, 18 V0, 19 M1, 88 SDT,
# 97 SLVT, 98 LVT, 99 SRAMDRC, 110 SRAMVT
FRONT = {1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 18, 19, 88, 97, 98, 99, 110}


def fail(message):
    print(f"LAYER XOR ERROR {message}")
    sys.exit(2)


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # a missing or broken file
        fail(f"{path}: {error}")
    if top_name:
        cell = layout.cell(top_name)
        if cell is None:
            fail(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path}: {len(tops)} top cells, name one")
        cell = tops[0]
    return layout, cell


def layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in FRONT:
            found[(info.layer, info.datatype)] = index
    return found


def region(layout, cell, index):
    if index is None:
        return db.Region()
    shapes = db.Region(cell.begin_shapes_rec(index))
    shapes.merged_semantics = True
    return shapes


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: layer_xor.py A0.gds A1.gds [TOP]")
    top_name = sys.argv[3] if len(sys.argv) == 4 else ""
    before, before_top = load(sys.argv[1], top_name)
    after, after_top = load(sys.argv[2], top_name)
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    before_layers = layers(before)
    after_layers = layers(after)
    keys = sorted(set(before_layers) | set(after_layers))
    differing = 0
    shapes_seen = 0
    for key in keys:
        a = region(before, before_top, before_layers.get(key))
        b = region(after, after_top, after_layers.get(key))
        shapes_seen += a.count() + b.count()
        xor = a ^ b
        area = xor.area() * before.dbu * before.dbu
        verdict = "same" if xor.is_empty() else "DIFFERS"
        print(f"{key[0]}/{key[1]}: {a.count()} and {b.count()} merged shapes, "
              f"xor {xor.count()} shapes {area:.6f} um2, {verdict}")
        if not xor.is_empty():
            differing += 1
            box = xor.bbox()
            print(f"  first difference within ({box.left * before.dbu:.3f}, "
                  f"{box.bottom * before.dbu:.3f}) to ({box.right * before.dbu:.3f}, "
                  f"{box.top * before.dbu:.3f}) um")
    if not keys or shapes_seen == 0:
        fail("no shape on any layer below V1 in either file")
    if differing:
        print(f"LAYER XOR FAIL {differing} of {len(keys)} layers differ below V1")
        sys.exit(1)
    print(f"LAYER XOR PASS {len(keys)} layers below V1 equal")


main()
