# ============================================================================
# eco_pins.py : cell LEFs with M1 pins cut back to where a V1 via fits
# ============================================================================
# Imported by eco_hold.py. A metal-only stepping keeps M1 as drawn, so each
# new VIA12 must have its M1 enclosure (18 x 22 nm on this kit) inside the
# pin it lands on. The router places a via with its centre on the pin
# shape, and at a bar's end the enclosure then stands out, with the cut
# partly off the pin. The scratch routing session therefore reads copies of
# the cell LEFs in which each signal pin's M1 is only the locus of via
# centres whose enclosure lies inside the drawn pin:
#   - an upright bar (18 nm wide) is cut back at both ends by half the
#     enclosure's height;
#   - a flat bar (18 nm high) cannot hold the 22 nm enclosure, so it is left
#     out where the pin has an upright bar; a pin of flat bars alone keeps
#     them, cut back at both ends by half the enclosure's width, and is
#     listed, since its vias stand 2 nm out of M1;
#   - any wider shape is cut back by half the enclosure on each side.
# Only the scratch session reads these copies; the routed wires are spliced
# into the design with the drawn cells, whose M1 then holds every new via.
# The copies either replace the kit's cells (every pin cut back) or stand
# beside them under a suffixed name, which only the changed cells take.
# No M1 wire is routed (the lowest routing layer is M2), so the parts cut
# off are never taken by another net.

import os
import re

# VIA12's M1 enclosure on the kit, in um: half its width (x) and height (y)
HALF_X = 0.009
HALF_Y = 0.011
BAR = 0.0185
LEAST = 0.002


def _rect_kind(x0, y0, x1, y1):
    width, height = x1 - x0, y1 - y0
    if width <= BAR and height > width:
        return "upright"
    if height <= BAR and width > height:
        return "flat"
    return "wide"


def _cut(kind, rect):
    x0, y0, x1, y1 = rect
    if kind == "upright":
        out = (x0, y0 + HALF_Y, x1, y1 - HALF_Y)
    elif kind == "flat":
        out = (x0 + HALF_X, y0, x1 - HALF_X, y1)
    else:
        out = (x0 + HALF_X, y0 + HALF_Y, x1 - HALF_X, y1 - HALF_Y)
    if out[2] - out[0] < LEAST - 1e-9 and kind == "wide":
        return None
    if kind == "upright" and out[3] - out[1] < LEAST - 1e-9:
        return None
    if kind == "flat" and out[2] - out[0] < LEAST - 1e-9:
        return None
    return out


def _fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def trim_lef(text, summary):
    """The LEF text with every CORE macro's signal pins on M1 cut back."""
    lines = text.split("\n")
    out = []
    macro = None
    core = False
    pin = None
    pin_lines = []
    pin_power = False

    def flush_pin():
        # Rewrite the M1 rectangles of one pin, collected in pin_lines
        nonlocal pin_lines
        rects = []
        layer = None
        for index, line in enumerate(pin_lines):
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
            if match and layer == "M1":
                rect = tuple(float(value) for value in match.groups())
                rects.append((index, rect, _rect_kind(*rect)))
            elif re.match(r"\s*(RECT|POLYGON)\b", line) and layer == "M1":
                raise SystemExit(f"ECO pins: unparsed M1 shape in {macro}/{pin}: {line.strip()}")
        if pin_power or not core or not rects:
            out.extend(pin_lines)
            pin_lines = []
            return
        has_upright = any(kind == "upright" and _cut(kind, rect) for _, rect, kind in rects)
        replaced = {}
        kept = 0
        for index, rect, kind in rects:
            if kind == "flat" and has_upright:
                replaced[index] = None
                continue
            cut = _cut(kind, rect)
            replaced[index] = cut
            if cut:
                kept += 1
        if not kept:
            # Nothing holds a whole enclosure: keep the drawn pin, and list it
            summary["no_fit"].append(f"{macro}/{pin}")
            out.extend(pin_lines)
        else:
            if not has_upright:
                summary["flat_only"].append(f"{macro}/{pin}")
            for index, line in enumerate(pin_lines):
                if index in replaced:
                    cut = replaced[index]
                    if cut:
                        indent = line[:len(line) - len(line.lstrip())]
                        out.append(indent + "RECT " + " ".join(_fmt(value) for value in cut) + " ;")
                else:
                    out.append(line)
            summary["pins"] += 1
        pin_lines = []

    for line in lines:
        stripped = line.strip()
        if pin is not None:
            pin_lines.append(line)
            if re.match(r"USE\s+(POWER|GROUND)\b", stripped):
                pin_power = True
            if stripped == f"END {pin}":
                flush_pin()
                pin = None
            continue
        match = re.match(r"MACRO\s+(\S+)", stripped)
        if match:
            macro = match.group(1)
            core = False
        elif macro and re.match(r"CLASS\s+CORE\b", stripped):
            core = True
        elif macro and stripped == f"END {macro}":
            if core:
                summary["macros"] += 1
            macro = None
        match = re.match(r"PIN\s+(\S+)", stripped)
        if macro and match:
            pin = match.group(1)
            pin_lines = [line]
            pin_power = False
            continue
        out.append(line)
    if pin is not None:
        raise SystemExit(f"ECO pins: pin {pin} of {macro} has no end")
    return "\n".join(out)


def trimmed_lefs(lefs, folder, tech_lef):
    """Copies of every LEF but the technology's, cut back, in folder."""
    os.makedirs(folder, exist_ok=True)
    summary = {"macros": 0, "pins": 0, "flat_only": [], "no_fit": []}
    result = []
    for path in lefs:
        if os.path.abspath(path) == os.path.abspath(tech_lef):
            result.append(path)
            continue
        with open(path) as f:
            text = f.read()
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as f:
            f.write(trim_lef(text, summary))
        result.append(copy)
    return result, summary


SUFFIX = "_ECO_CUT"


def renamed_copies(lefs, path, tech_lef):
    """One LEF of every cut-back CORE macro, each named with SUFFIX."""
    summary = {"macros": 0, "pins": 0, "flat_only": [], "no_fit": []}
    parts = []
    for lef in lefs:
        if os.path.abspath(lef) == os.path.abspath(tech_lef):
            continue
        text = trim_lef(open(lef).read(), summary)
        macro = None
        core = False
        block = []
        for line in text.split("\n"):
            stripped = line.strip()
            match = re.match(r"MACRO\s+(\S+)", stripped)
            if match:
                macro = match.group(1)
                core = False
                block = [line]
                continue
            if macro is None:
                continue
            block.append(line)
            if re.match(r"CLASS\s+CORE\b", stripped):
                core = True
            if stripped == f"END {macro}":
                if core:
                    body = "\n".join(block)
                    body = re.sub(rf"\b{re.escape(macro)}\b", macro + SUFFIX, body)
                    parts.append(body)
                macro = None
    with open(path, "w") as f:
        f.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        f.write("\n\n".join(parts))
        f.write("\n\nEND LIBRARY\n")
    return summary
