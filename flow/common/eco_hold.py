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
clearance_um = float(os.environ.get("ECO_HOLD_CLEARANCE", "0.05"))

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
tech = openroad.Tech()
for lef in lefs:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(patched_def)
block = design.getBlock()

# ----------------------------------------------------------------------------
# Cells that the ECO placed, resized or moved
# ----------------------------------------------------------------------------
# A held net is routed again only where its wires would short such a cell
# or take the access of its pins: M1 or V1 on the cell (grown by
# ECO_HOLD_CLEARANCE), or M2 across one of its signal pins. A wider rule
# (M1, V1 or M2 within 0.2 um, run r8f) released 302 nets, none of them
# with M1 or V1 on a changed cell, among them 15 buffer trees of 32 to 78
# pins that the router then could not fit back among the held wires.
with open(cell_list) as f:
    cell_names = [line.strip() for line in f if line.strip()]
clearance = int(clearance_um * block.getDbUnitsPerMicron())
tile = 5 * block.getDbUnitsPerMicron()


def box_index(boxes):
    index = {}
    for area in boxes:
        for tx in range(area[0] // tile, area[2] // tile + 1):
            for ty in range(area[1] // tile, area[3] // tile + 1):
                index.setdefault((tx, ty), []).append(area)
    return index


def overlaps(index, x0, y0, x1, y1):
    for tx in range(x0 // tile, x1 // tile + 1):
        for ty in range(y0 // tile, y1 // tile + 1):
            for area in index.get((tx, ty), ()):
                if x0 < area[2] and area[0] < x1 and y0 < area[3] and area[1] < y1:
                    return True
    return False


footprints = []
pins = []
for name in cell_names:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"ECO hold: changed cell {name} not in the DEF")
    box = inst.getBBox()
    footprints.append((box.xMin() - clearance, box.yMin() - clearance,
                       box.xMax() + clearance, box.yMax() + clearance))
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for _, shape in iterm.getGeometries():
            pins.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
footprints = box_index(footprints)
pins = box_index(pins)


def wire_shapes(wire):
    """Each shape of a routed wire: ('via', via, x, y, box) or ('rect', layer, box)."""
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


def conflict(found):
    """'cell' for M1 or V1 on a changed cell, 'pin' for M2 across its pin, else None."""
    kind = None
    for item in found:
        if item[0] == "rect":
            layers = [item[1].getName()]
            box = item[2:]
        else:
            layers = [item[1].getBottomLayer().getName(), item[1].getTopLayer().getName()]
            box = (item[4].xMin(), item[4].yMin(), item[4].xMax(), item[4].yMax())
        if "M1" in layers and overlaps(footprints, *box):
            return "cell"
        if "M2" in layers and overlaps(pins, *box):
            kind = "pin"
    return kind


# ----------------------------------------------------------------------------
# Routed nets become special, their shapes special wiring
# ----------------------------------------------------------------------------
held = 0
shapes = 0
released = []
reasons = {"cell": 0, "pin": 0}
blocked = {}
lowest = tech.getTech().findLayer(setting("MIN_ROUTING_LAYER")).getRoutingLevel()
highest = tech.getTech().findLayer(setting("MAX_ROUTING_LAYER")).getRoutingLevel()
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"ECO hold: {len(missing)} nets to route not in the DEF, first {missing[0]}")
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
    kind = conflict(found)
    if kind:
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        reasons[kind] += 1
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    rects = []
    for item in found:
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(swire, item[1], *item[2:], "NONE")
            if lowest <= item[1].getRoutingLevel() <= highest:
                rects.append(item[1:])
        shapes += 1
    blocked[net.getName()] = rects
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
changed = changed + released
note(f"held as special: {held} nets, {shapes} shapes")
note(f"to route: {len(changed)} nets, {len(released)} of them for wires at "
     f"{len(cell_names)} changed cells ({reasons['cell']} on a cell, "
     f"{reasons['pin']} across a pin)")


# ----------------------------------------------------------------------------
# Markers of a pass, by what they lie between
# ----------------------------------------------------------------------------
def read_markers(path):
    """Each marker of a router report: (rule, layer, [net names])."""
    if not os.path.exists(path):
        sys.exit(f"ECO hold: the router wrote no marker report {path}")
    markers = []
    rule = None
    nets = []
    with open(path) as f:
        for line in f:
            text = line.strip()
            if text.startswith("violation type:"):
                rule = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:"):
                nets = [source[4:] for source in text.split()[1:] if source.startswith("net:")]
            elif text.startswith("bbox"):
                if rule is None:
                    sys.exit(f"ECO hold: unparsed marker in {path}: {text}")
                markers.append((rule, text.split()[-1], nets))
                rule = None
                nets = []
    return markers


def find_net(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    if net is None:
        sys.exit(f"ECO hold: marker names net {name}, which is not in the design")
    return net


def kind_of(net):
    if net.getSigType() in ("POWER", "GROUND"):
        return "supply"
    return "held" if net.isSpecial() else "routed"


def summarize(markers):
    classes = {}
    for rule, layer, nets in markers:
        kinds = "-".join(sorted({kind_of(find_net(name)) for name in nets})) or "cell"
        classes[(rule, layer, kinds)] = classes.get((rule, layer, kinds), 0) + 1
    for (rule, layer, kinds), count in sorted(classes.items(), key=lambda item: -item[1]):
        note(f"  {rule:24s} {layer:4s} {kinds:16s} {count:6d}")


# ----------------------------------------------------------------------------
# Global and detailed routing, in passes
# ----------------------------------------------------------------------------
# With ECO_HOLD_PASSES above 1, the held nets that a pass's markers name
# are routed too in one more pass of the router. It is off by default:
# on run r8f it took the markers from 71 to 213 in the same spot, as each
# released net met the next held one.
passes = int(os.environ.get("ECO_HOLD_PASSES", "1"))
pass_iter = int(os.environ.get("ECO_HOLD_PASS_ITER", "8"))
end_iter = os.environ.get("ECO_HOLD_END_ITER", "")
step = int(os.environ.get("ECO_HOLD_DRC_STEP", "8"))
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {layers}")
router = design.getTritonRoute()

# A report left by an earlier attempt would be read as this one's
drc_dir = os.path.dirname(drc_report) or "."
for name in os.listdir(drc_dir):
    if name.startswith(os.path.basename(drc_report)):
        os.remove(os.path.join(drc_dir, name))

for number in range(1, passes + 1):
    last = number == passes

    # The global router counts special wiring of supply nets only, so the
    # held wires go in as routing blockages for its run alone. Without them
    # its guides crossed fully held regions (run r8f).
    started = time.time()
    obstructions = [odb.dbObstruction_create(block, *item)
                    for rects in blocked.values() for item in rects]
    design.evalTclString("global_route -allow_congestion -verbose")
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    note(f"pass {number}: global routing {time.time() - started:.0f} s, "
         f"{len(obstructions)} held wires as blockages")

    # ECO_HOLD_END_ITER caps the last pass; markers left stay in the report
    # and count as misses of the round
    started = time.time()
    limit = f" -droute_end_iter {pass_iter}" if not last else (
        f" -droute_end_iter {int(end_iter)}" if end_iter else "")
    limit += f" -drc_report_iter_step {step}"
    if number > 1:
        router.clearDesign()
    design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1{limit}")
    markers = read_markers(drc_report)
    note(f"pass {number}: detailed routing {time.time() - started:.0f} s, "
         f"{len(changed)} nets, {len(markers)} markers")
    summarize(markers)
    if last or not markers:
        break

    # The next pass routes every routed net again from its guides
    for name in changed:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    blocking = set()
    for _, _, nets in markers:
        for name in nets:
            net = find_net(name)
            if kind_of(net) == "held":
                blocking.add(net.getName())
    for name in sorted(blocking):
        net = block.findNet(name)
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        for iterm in net.getITerms():
            iterm.clearSpecial()
        del blocked[name]
    changed = changed + sorted(blocking)
    os.replace(drc_report, f"{drc_report}.pass{number}")
    note(f"pass {number}: {len(blocking)} held nets in its markers are routed in pass {number + 1}")

changed_set = set(changed)
with open(routed_list, "w") as f:
    f.write("\n".join(changed) + "\n")

unrouted = [name for name in changed
            if block.findNet(name).getWire() is None]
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
