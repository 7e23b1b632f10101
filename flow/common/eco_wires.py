# ============================================================================
# eco_wires.py : shapes of a routed net's wire, for the ECO round's scripts
# ============================================================================
# Imported by eco_hold.py and eco_check.py (openroad -python).

import odb


def wire_shapes(wire):
    """Each shape of a routed wire: ('via', via, x, y, box) or ('rect', layer, x0, y0, x1, y1)."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                x, y = box.getViaXY()
                found.append(("via", box.getTechVia() or box.getVia(), x, y, box))
            else:
                found.append(("rect", box.getTechLayer(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax()))
    return found
