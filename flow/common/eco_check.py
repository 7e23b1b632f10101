# ============================================================================
# eco_check.py : the router's own rule check around an ECO round's new wires
# ============================================================================
# openroad -python -exit flow/common/eco_check.py, with the variables below.
#
# The changed nets are routed in a scratch session in which every other net
# is held as special wiring (eco_hold.py). The router keeps plain spacing
# against those wires but not corner spacing or end-of-line rules: top run
# r13e's round ended with 0 router markers, and sign-off's routing item then
# found 119 corner-spacing and 19 end-of-line markers, each between a new
# wire and a held one. The router's check gives no corner marker where a
# corner lies on a fixed shape (in tests/cases/eco_check_corner.def, a pin
# on the facing end hid the marker), and held wires are fixed shapes in
# the scratch session. This session reads the spliced design, in which
# every net is ordinary routing again, runs the router's rule check
# (drt::check_drc) in windows around the new wires, and writes the signal
# nets of every marker. eco_hold.tcl routes those nets again, both sides
# of each marker, with the rest held, and checks once more.
#
#   ECO_CHECK_LEFS    technology, cell and macro LEFs
#   ECO_CHECK_DEF     spliced design (eco_hold.py's output)
#   ECO_CHECK_NETS    nets routed in the last pass, a name a line
#   ECO_CHECK_OUT     signal nets of the markers found, a name a line
#   ECO_CHECK_MARKERS the markers found (the router's report format)
#   ECO_CHECK_REPORT  summary, appended
#   NUM_CORES         threads
#   ECO_CHECK_TILE    window size in um (default 20)
#   ECO_CHECK_MOVABLE optional: nets that may be routed again (the round's
#                     routed nets). Then only those nets of each marker are
#                     listed, and ECO_CHECK_BLOCKAGES gets a blockage round
#                     each such marker for the next routing.

import os
import re
import sys
import time

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import wire_shapes  # noqa: E402


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"ECO check: {name} is not set")
    return value


lefs = setting("ECO_CHECK_LEFS").split()
spliced_def = setting("ECO_CHECK_DEF")
net_list = setting("ECO_CHECK_NETS")
out_list = setting("ECO_CHECK_OUT")
markers_path = setting("ECO_CHECK_MARKERS")
report_path = setting("ECO_CHECK_REPORT")
threads = int(setting("NUM_CORES"))
tile_um = float(os.environ.get("ECO_CHECK_TILE", "20"))

report = open(report_path, "a")


def note(text):
    report.write(text + "\n")
    report.flush()
    print(text, flush=True)


with open(net_list) as f:
    names = [line.strip() for line in f if line.strip()]
if not names:
    sys.exit("ECO check: no nets to check around")

started = time.time()
tech = openroad.Tech()
for lef in lefs:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(spliced_def)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Windows: grid tiles under the new wires, a margin round each shape,
# joined along each row of tiles
# ----------------------------------------------------------------------------
tile = int(tile_um * dbu)
margin = int(0.5 * dbu)
tiles = set()
unrouted = []
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ECO check: net {name} is not in {spliced_def}")
    wire = net.getWire()
    if wire is None:
        # A net with one pin (a cell's open output) has nothing to route
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(name)
        continue
    for item in wire_shapes(wire):
        if item[0] == "rect":
            x0, y0, x1, y1 = item[2:]
        else:
            box = item[4]
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        for tx in range((x0 - margin) // tile, (x1 + margin) // tile + 1):
            for ty in range((y0 - margin) // tile, (y1 + margin) // tile + 1):
                tiles.add((tx, ty))
if unrouted:
    sys.exit(f"ECO check: {len(unrouted)} nets have no wires, first {unrouted[0]}")
windows = []
for ty in sorted({ty for _, ty in tiles}):
    row = sorted(tx for tx, y in tiles if y == ty)
    start = previous = row[0]
    for tx in row[1:] + [None]:
        if tx is not None and tx == previous + 1:
            previous = tx
            continue
        windows.append((start * tile, ty * tile, (previous + 1) * tile, (ty + 1) * tile))
        if tx is not None:
            start = previous = tx

note(f"rule check windows: {len(windows)} of {tile_um:g} um tiles, {len(tiles)} tiles")
if os.environ.get("ECO_CHECK_WINDOWS_ONLY", "") == "1":
    sys.exit(0)

# ----------------------------------------------------------------------------
# The router's check in each window
# ----------------------------------------------------------------------------
design.evalTclString(f"set_thread_count {threads}")
pattern_type = re.compile(r"^violation type:\s*(.+)$")
pattern_srcs = re.compile(r"^srcs:\s*(.*)$")
pattern_box = re.compile(r"^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s*(\S+)$")
found = {}
scratch = markers_path + ".window"
for index, (x0, y0, x1, y1) in enumerate(windows):
    if os.path.exists(scratch):
        os.remove(scratch)
    design.evalTclString(
        f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {scratch} -marker_name eco_check_{index}")
    if not os.path.exists(scratch):
        sys.exit(f"ECO check: the router wrote no report for window {index}")
    current = None
    with open(scratch) as f:
        for raw in f:
            line = raw.strip()
            if not line:
                continue
            match = pattern_type.match(line)
            if match:
                current = {"type": match.group(1), "srcs": None, "box": None}
                continue
            if current is None:
                sys.exit(f"ECO check: unparsed line in the router's report: {line}")
            match = pattern_srcs.match(line)
            if match:
                current["srcs"] = match.group(1).split()
                continue
            match = pattern_box.match(line)
            if match:
                current["box"] = (match.group(5),) + tuple(float(v) for v in match.group(1, 2, 3, 4))
                if current["srcs"] is None:
                    sys.exit(f"ECO check: a marker without sources: {line}")
                key = (current["type"], tuple(sorted(current["srcs"])), current["box"])
                found[key] = current
                current = None
                continue
            sys.exit(f"ECO check: unparsed line in the router's report: {line}")
    if current is not None:
        sys.exit("ECO check: the router's report ends inside a marker")
if os.path.exists(scratch):
    os.remove(scratch)

# ----------------------------------------------------------------------------
# Nets to route again: the signal nets of each marker between two nets, or
# on a net that this pass routed
# ----------------------------------------------------------------------------
# On a design read from DEF, the check also finds markers within a single
# held net (top run r13e: 45 of metal spacing and 9 of minimum width on
# nets that the round did not touch, none of which sign-off's routing item
# reported). Those are counted and left alone.
supplies = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
routed_now = set(names)
movable = None
blockages = []
if os.environ.get("ECO_CHECK_MOVABLE", ""):
    with open(os.environ["ECO_CHECK_MOVABLE"]) as f:
        movable = {line.strip() for line in f if line.strip()}
    if not os.environ.get("ECO_CHECK_BLOCKAGES", ""):
        sys.exit("ECO check: ECO_CHECK_MOVABLE needs ECO_CHECK_BLOCKAGES")
held_only = 0
release = set()
kinds = {}
without_net = 0
held_single = 0
with open(markers_path, "w") as f:
    for key in sorted(found):
        marker = found[key]
        nets = [src[4:] for src in marker["srcs"] if src.startswith("net:")]
        nets = sorted({name for name in nets if name not in supplies and block.findNet(name) is not None})
        if not nets:
            without_net += 1
        elif len(nets) == 1 and nets[0] not in routed_now and len(marker["srcs"]) == 1:
            held_single += 1
            continue
        kinds[marker["type"]] = kinds.get(marker["type"], 0) + 1
        if movable is not None:
            nets = [name for name in nets if name in movable]
            if not nets:
                held_only += 1
            else:
                layer, bx0, by0, bx1, by1 = marker["box"]
                blockages.append((layer, bx0 - 0.03, by0 - 0.03, bx1 + 0.03, by1 + 0.03))
        release.update(nets)
        layer, bx0, by0, bx1, by1 = marker["box"]
        f.write(f"violation type: {marker['type']}\n\tsrcs: {' '.join(marker['srcs'])}\n"
                f"\tbbox = ({bx0:.4f}, {by0:.4f}) - ({bx1:.4f}, {by1:.4f}) on Layer {layer}\n")
with open(out_list, "w") as f:
    for name in sorted(release):
        f.write(name + "\n")
if movable is not None:
    with open(os.environ["ECO_CHECK_BLOCKAGES"], "a") as f:
        for layer, bx0, by0, bx1, by1 in blockages:
            f.write(f"{layer} {bx0:.4f} {by0:.4f} {bx1:.4f} {by1:.4f}\n")
    note(f"rule check: {len(blockages)} blockages for the next routing, "
         f"{held_only} markers between held nets only")
summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
note(f"rule check around {len(names)} nets in {len(windows)} windows ({time.time() - started:.0f} s): "
     f"{len(found) - held_single} markers ({summary}); {len(release)} signal nets to route again; "
     f"{without_net} markers name no signal net; {held_single} within a single held net left alone")
report.close()
