#!/usr/bin/env python3
# ============================================================================
# eco_compare.py : wires outside an ECO's nets left as they were
# ============================================================================
# eco_compare.py BEFORE.def AFTER.def NETS.txt
#
# Every net that is not named in NETS.txt must have the same pins and
# routing in both DEFs, and every special net the same wiring. Named nets
# may differ. Exits 1 on
# any difference or on a file it can't read.

import re
import sys

entry_start = re.compile(r"^\s*-\s+(\S+)")
wiring = re.compile(r"\+ (ROUTED|FIXED|COVER|SHIELD|POLYGON|RECT|VIA) ")


def fail(message):
    print(f"ECO compare: FAIL {message}")
    sys.exit(1)


def sections(path):
    try:
        with open(path) as f:
            lines = f.readlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    found = {}
    for kind in ("NETS", "SPECIALNETS"):
        try:
            begin = next(i for i, line in enumerate(lines) if line.startswith(kind + " "))
            end = next(i for i, line in enumerate(lines) if line.startswith("END " + kind))
        except StopIteration:
            fail(f"no {kind} section in {path}")
        entries = {}
        current = None
        for line in lines[begin + 1:end]:
            match = entry_start.match(line)
            if current is None:
                if not match:
                    fail(f"unparsed line in {kind} of {path}: {line.strip()}")
                current = match.group(1)
                if current in entries:
                    fail(f"net {current} twice in {kind} of {path}")
                entries[current] = []
            entries[current].append(" ".join(line.split()))
            if line.rstrip().endswith(";"):
                current = None
        if current is not None:
            fail(f"unterminated net {current} in {kind} of {path}")
        found[kind] = {name: " ".join(text) for name, text in entries.items()}
    # A supply net's pin list follows the fill and the new cells, so only
    # its wiring is compared
    for name, text in found["SPECIALNETS"].items():
        match = wiring.search(text)
        found["SPECIALNETS"][name] = text[match.start():] if match else ""
    # The same holds for a supply net's entry among the NETS, which lists
    # the pins that are not joined as special; a database read back from
    # DEF joins them all as special (( * VDD )), so the entry may be gone.
    # Such an entry counts as its wiring alone, an absent one as none.
    for name in found["SPECIALNETS"]:
        text = found["NETS"].get(name, "")
        match = wiring.search(text)
        found["NETS"][name] = text[match.start():] if match else ""
    return found


if len(sys.argv) != 4:
    fail("usage: eco_compare.py BEFORE.def AFTER.def NETS.txt")
before = sections(sys.argv[1])
after = sections(sys.argv[2])
try:
    with open(sys.argv[3]) as f:
        touched = {line.strip() for line in f if line.strip()}
except OSError as error:
    fail(f"can't read {sys.argv[3]}: {error}")
if not touched:
    fail(f"{sys.argv[3]} names no net")

# Names as DEF writes them, with escapes
def plain(name):
    return name.replace("\\", "")


touched = {plain(name) for name in touched}
changed = []
kept = 0
rerouted = 0
for kind in ("NETS", "SPECIALNETS"):
    old = before[kind]
    new = after[kind]
    for name in sorted(set(old) | set(new)):
        if kind == "NETS" and plain(name) in touched:
            rerouted += 1
            continue
        if name not in old or name not in new:
            changed.append(f"{kind} {name} only in {'after' if name in new else 'before'}")
        elif old[name] != new[name]:
            changed.append(f"{kind} {name} routing differs")
        else:
            kept += 1

print(f"ECO compare: {kept} nets unchanged, {rerouted} ECO nets, {len(changed)} other nets changed")
for line in changed[:20]:
    print(f"  {line}")
if changed:
    fail(f"{len(changed)} nets outside the ECO changed")
print("ECO compare: PASS")
