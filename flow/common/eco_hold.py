# ============================================================================
# eco_hold.py : route an ECO's changed nets with every other wire held
# ============================================================================
# openroad -python -exit flow/common/eco_hold.py, with the variables below.
#
# The router takes up every routed net on this OpenROAD, even in an ECO.
# So a scratch session reads the patched design as DEF (reading the .odb
# and turning nets special crashes), turns every routed net into a special
# net with its shapes as special wiring, and routes the rest. Those nets'
# entries are then spliced into the patched DEF, whose other nets keep
# their wires as they were.

import os
import re
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import wire_shapes  # noqa: E402


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"ECO hold: {name} is not set")
    return value


lefs = setting("ECO_HOLD_LEFS").split()
patched_def = setting("ECO_HOLD_DEF")
net_list = setting("ECO_HOLD_NETS")
scratch_def = setting("ECO_HOLD_SCRATCH")
spliced_def = setting("ECO_HOLD_OUT")
report_path = setting("ECO_HOLD_REPORT")
threads = int(setting("NUM_CORES"))
layers = f"{setting('MIN_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')}"
drc_report = setting("ECO_HOLD_DRC")
cell_list = setting("ECO_HOLD_CELLS")
routed_list = setting("ECO_HOLD_ROUTED_NETS")
clearance_um = float(os.environ.get("ECO_HOLD_CLEARANCE", "0.2"))
# Which held nets are routed again beside the changed cells: "cells" (any
# wire on M1, V1 or M2 within the clearance of a changed cell's outline),
# "pins" (only within the clearance of a changed cell's signal pins) or
# "none"
release_mode = os.environ.get("ECO_HOLD_RELEASE", "none")
if release_mode not in ("cells", "pins", "none"):
    sys.exit(f"ECO hold: ECO_HOLD_RELEASE is {release_mode}, not cells, pins or none")

report = open(report_path, "a")


def note(text):
    report.write(text + "\n")
    report.flush()
    print(text, flush=True)


with open(net_list) as f:
    changed = [line.strip() for line in f if line.strip()]
if not changed:
    sys.exit("ECO hold: no nets to route")
changed_set = set(changed)

# ----------------------------------------------------------------------------
# Scratch design from the patched DEF
# ----------------------------------------------------------------------------
# M1 pins cut back to where a V1 via's enclosure lies inside the drawn pin
# (eco_pins.py), so that new vias add no M1: on every cell
# (ECO_HOLD_TRIM_PINS=all, the default), on the changed cells alone (cells)
# or on none
trim_mode = os.environ.get("ECO_HOLD_TRIM_PINS", "all")
if trim_mode not in ("all", "cells", "none"):
    sys.exit(f"ECO hold: ECO_HOLD_TRIM_PINS is {trim_mode}, not all, cells or none")
trim = None
if trim_mode == "all":
    from eco_pins import trimmed_lefs  # noqa: E402
    lefs, trim = trimmed_lefs(lefs, os.path.splitext(scratch_def)[0] + "_lef", setting("TECH_LEF"))
elif trim_mode == "cells":
    from eco_pins import renamed_copies, SUFFIX  # noqa: E402
    cut_lef = os.path.splitext(scratch_def)[0] + "_cut.lef"
    trim = renamed_copies(lefs, cut_lef, setting("TECH_LEF"))
    lefs = lefs + [cut_lef]
if trim:
    note(f"pins cut back to V1 enclosures ({trim_mode}): {trim['pins']} pins of {trim['macros']} cells; "
         f"{len(trim['flat_only'])} pins of flat bars only, whose vias stand 2 nm out of M1")
    for name in trim["no_fit"]:
        note(f"pin with no place for a whole enclosure, kept as drawn: {name}")
tech = openroad.Tech()
for lef in lefs:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(patched_def)
block = design.getBlock()

# ----------------------------------------------------------------------------
# Cells that the ECO placed, resized or moved
# ----------------------------------------------------------------------------
# A held wire over such a cell can short its new pins or take their
# access, so nets with wires on the pin layers over these cells are routed
# again too.
with open(cell_list) as f:
    cell_names = [line.strip() for line in f if line.strip()]
clearance = int(clearance_um * block.getDbUnitsPerMicron())
tile = 5 * block.getDbUnitsPerMicron()
tiles = {}
for name in cell_names:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"ECO hold: changed cell {name} not in the DEF")
    if release_mode == "none":
        continue
    if release_mode == "cells":
        boxes = [inst.getBBox()]
    else:
        boxes = [iterm.getBBox() for iterm in inst.getITerms()
                 if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]
    for box in boxes:
        area = (box.xMin() - clearance, box.yMin() - clearance,
                box.xMax() + clearance, box.yMax() + clearance)
        for tx in range(area[0] // tile, area[2] // tile + 1):
            for ty in range(area[1] // tile, area[3] // tile + 1):
                tiles.setdefault((tx, ty), []).append(area)
pin_layers = {"M1", "V1", "M2"}


def over_changed_cell(layer, x0, y0, x1, y1):
    if layer.getName() not in pin_layers:
        return False
    for tx in range(x0 // tile, x1 // tile + 1):
        for ty in range(y0 // tile, y1 // tile + 1):
            for area in tiles.get((tx, ty), ()):
                if x0 < area[2] and area[0] < x1 and y0 < area[3] and area[1] < y1:
                    return True
    return False


def touches_changed_cell(found):
    for item in found:
        if item[0] == "rect":
            if over_changed_cell(item[1], *item[2:]):
                return True
        else:
            via, box = item[1], item[4]
            for layer in (via.getBottomLayer(), via.getTopLayer()):
                if over_changed_cell(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    return True
    return False


# The changed cells of the round take the cut-back copies, in the repair
# passes too (ECO_HOLD_TRIM_CELLS, the round's first list)
if trim_mode == "cells":
    with open(os.environ.get("ECO_HOLD_TRIM_CELLS", "") or cell_list) as f:
        for name in [line.strip() for line in f if line.strip()]:
            inst = block.findInst(name)
            master = inst and block.getDataBase().findMaster(inst.getMaster().getName() + SUFFIX)
            if master is None or not inst.swapMaster(master):
                sys.exit(f"ECO hold: no cut-back copy for cell {name}")

# ----------------------------------------------------------------------------
# Routed nets become special, their shapes special wiring
# ----------------------------------------------------------------------------
held = 0
shapes = 0
released = []
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"ECO hold: {len(missing)} nets to route not in the DEF, first {missing[0]}")
# A repair pass (eco_hold.tcl) starts from a spliced design, in which the
# nets to route again still have their wires
if os.environ.get("ECO_HOLD_DESTROY", "") == "1":
    for name in changed:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if net.getName() in changed_set:
        if net.getWire() is not None:
            sys.exit(f"ECO hold: net {net.getName()} to route still has wires")
        continue
    wire = net.getWire()
    if wire is None:
        continue
    found = wire_shapes(wire)
    if touches_changed_cell(found):
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in found:
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(swire, item[1], *item[2:], "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
changed = changed + released
changed_set = set(changed)
with open(routed_list, "w") as f:
    f.write("\n".join(changed) + "\n")
note(f"held as special: {held} nets, {shapes} shapes")
note(f"to route: {len(changed)} nets, {len(released)} of them for wires over "
     f"{len(cell_names)} changed cells")

# Blockages round the markers of an earlier pass (eco_check.py), which keep
# the nets routed again from the corners that the router cannot see
blockage_file = os.environ.get("ECO_HOLD_BLOCKAGES", "")
if blockage_file and os.path.exists(blockage_file):
    count = 0
    tech_db = block.getDataBase().getTech()
    with open(blockage_file) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            layer = tech_db.findLayer(fields[0])
            if layer is None or len(fields) != 5:
                sys.exit(f"ECO hold: unparsed blockage line: {line.strip()}")
            box = [int(round(float(value) * block.getDbUnitsPerMicron())) for value in fields[1:]]
            odb.dbObstruction_create(block, layer, *box)
            count += 1
    note(f"blockages round earlier markers: {count}")

# ----------------------------------------------------------------------------
# Global and detailed routing of the changed nets alone
# ----------------------------------------------------------------------------
started = time.time()
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {layers}")
design.evalTclString("global_route -allow_congestion -verbose")
note(f"global routing: {time.time() - started:.0f} s")
started = time.time()
# ECO_HOLD_END_ITER caps the router's iterations; markers left stay in the
# report and count as misses of the round
end_iter = os.environ.get("ECO_HOLD_END_ITER", "")
limit = f" -droute_end_iter {int(end_iter)}" if end_iter else ""
# Markers are written every few iterations too, so that a round that
# stalls shows where
limit += f" -drc_report_iter_step {int(os.environ.get('ECO_HOLD_DRC_STEP', '8'))}"
design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1{limit}")
note(f"detailed routing: {time.time() - started:.0f} s")

# A net with one pin (a cell's open output) has nothing to route
unrouted = [name for name in changed
            if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    sys.exit(f"ECO hold: {len(unrouted)} changed nets left without wires, first {unrouted[0]}")
design.evalTclString(f"write_def {scratch_def}")

# ----------------------------------------------------------------------------
# Splice: the changed nets' entries replace theirs in the patched DEF
# ----------------------------------------------------------------------------
entry_start = re.compile(r"^\s*-\s+(\S+)")


def net_entries(path):
    """NETS section of a DEF: (lines before, {name: entry text}, order, lines after)."""
    with open(path) as f:
        lines = f.readlines()
    begin = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[begin + 1:end]:
        match = entry_start.match(line)
        if match and current is None:
            current = match.group(1)
            entries[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f"ECO hold: unparsed line in NETS of {path}: {line.strip()}")
        else:
            entries[current].append(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"ECO hold: unterminated net {current} in {path}")
    return lines[:begin + 1], entries, order, lines[end:]


head, patched, order, tail = net_entries(patched_def)
_, routed, _, _ = net_entries(scratch_def)

# The scratch DEF names vias that the router made; the patched DEF must
# carry their definitions too
def via_section(path):
    with open(path) as f:
        text = f.read()
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return {}
    vias = {}
    for body in re.split(r"(?m)^\s*-\s+", match.group(1))[1:]:
        name = body.split()[0]
        vias[name] = "    - " + body.rstrip() + "\n"
    return vias


patched_vias = via_section(patched_def)
scratch_vias = via_section(scratch_def)
escaped = {name: name for name in routed}
for name in changed:
    key = name if name in routed else None
    if key is None:
        # DEF escapes some characters of the database's names
        candidates = [entry for entry in routed if entry.replace("\\", "") == name.replace("\\", "")]
        if len(candidates) != 1:
            sys.exit(f"ECO hold: routed net {name} not found in {scratch_def}")
        key = candidates[0]
    if key not in patched:
        sys.exit(f"ECO hold: net {key} not found in {patched_def}")
    patched[key] = routed[key]

used = set()
for name in changed_set:
    for line in "".join(patched.get(name, [])).split("\n"):
        for via in re.findall(r"\)\s+(\S+)", line):
            if via in scratch_vias:
                used.add(via)
new_vias = [scratch_vias[via] for via in sorted(used) if via not in patched_vias]

with open(spliced_def, "w") as out:
    for line in head:
        out.write(line)
    for name in order:
        out.writelines(patched[name])
    out.writelines(tail)

if new_vias:
    with open(spliced_def) as f:
        text = f.read()
    match = re.search(r"^VIAS (\d+) ;\n", text, re.M)
    if match:
        count = int(match.group(1)) + len(new_vias)
        text = text[:match.start()] + f"VIAS {count} ;\n" + "".join(new_vias) + text[match.end():]
    else:
        components = re.search(r"^COMPONENTS ", text, re.M)
        text = (text[:components.start()] + f"VIAS {len(new_vias)} ;\n" + "".join(new_vias)
                + "END VIAS\n" + text[components.start():])
    with open(spliced_def, "w") as f:
        f.write(text)
note(f"spliced {len(changed)} routed nets into {spliced_def}, {len(new_vias)} new vias")
report.close()
