#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains, scan_in fanout and shift checks
# ============================================================================

import argparse
import re
import sys

CHAINS = 4

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\}\.,;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokens_of(text):
    for word in COMMENT.sub(" ", text).split():
        if word.startswith("\\"):
            yield word
            continue
        parts = TOKEN.findall(word)
        if "".join(parts) != word:
            raise NetlistError(f"cannot read '{word}'")
        yield from parts


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = list(tokens_of(handle.read()))
        index = 0
        while index < len(words):
            if words[index] != "module":
                raise NetlistError(f"{path}: expected 'module', found '{words[index]}'")
            index = read_module(words, index + 1, modules, path)
    return modules


def statement(words, index):
    end = words.index(";", index)
    return words[index:end], end + 1


def read_range(words):
    if words and words[0] == "[":
        close = words.index("]")
        msb, lsb = int(words[1]), int(words[3])
        return (msb, lsb), words[close + 1:]
    return None, words


def read_module(words, index, modules, path):
    module = Module(words[index].lstrip("\\"))
    _, index = statement(words, index + 1)

    while True:
        if words[index] == "endmodule":
            modules[module.name] = module
            return index + 1
        body, index = statement(words, index)
        kind = body[0]
        if kind in ("input", "output", "inout", "wire"):
            bits, names = read_range(body[1:])
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if bits:
                    module.ranges[name] = bits
                if kind != "wire":
                    module.directions[name] = kind
        elif kind == "assign":
            equal = body.index("=")
            left = expand(module, body[1:equal])
            right = expand(module, body[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign widths differ in {module.name}")
            module.assigns.extend(zip(left, right))
        else:
            read_instance(module, body, path)


def read_instance(module, body, path):
    cell = body[0].lstrip("\\")
    name = body[1].lstrip("\\")
    if body[2] != "(" or body[-1] != ")":
        raise NetlistError(f"{path}: cannot read instance '{name}' of {cell}")
    pins = {}
    index = 3
    while index < len(body) - 1:
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError(f"{path}: {name} connects pins by order, not by name")
        pin = body[index + 1].lstrip("\\")
        depth = 0
        close = index + 2
        while True:
            if body[close] == "(":
                depth += 1
            elif body[close] == ")":
                depth -= 1
                if depth == 0:
                    break
            close += 1
        pins[pin] = expand(module, body[index + 3:close])
        index = close + 1
    module.instances[name] = (cell, pins)


# An expression becomes its bits, most significant first. A constant bit is
# named by its value, and an unconnected pin is an empty list.
def expand(module, words):
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        depth = 0
        for word in words[1:-1]:
            depth += {"{": 1, "}": -1}.get(word, 0)
            if word == "," and depth == 0:
                bits.extend(expand(module, part))
                part = []
            else:
                part.append(word)
        bits.extend(expand(module, part))
        return bits
    if "'" in words[0]:
        width, value = words[0].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
    name = words[0].lstrip("\\")
    if len(words) == 4 and words[1] == "[":
        return [f"{name}[{int(words[2])}]"]
    if len(words) == 6 and words[1] == "[":
        msb, lsb = int(words[2]), int(words[4])
        return [f"{name}[{bit}]" for bit in span(msb, lsb)]
    if len(words) != 1:
        raise NetlistError(f"cannot read expression '{' '.join(words)}' in {module.name}")
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        return [f"{name}[{bit}]" for bit in span(msb, lsb)]
    return [name]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# ----------------------------------------------------------------------------
# Chain count
# ----------------------------------------------------------------------------
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.results = {}

    def loads(self, module):
        table = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    table.setdefault(net, []).append((name, cell, pin, len(bits) - 1 - position))
        for left, right in module.assigns:
            table.setdefault(right, []).append((None, "assign", left, 0))
        return table

    def count(self, name):
        if name in self.results:
            return self.results[name]
        if name not in self.modules:
            raise NetlistError(f"no netlist holds module {name}")
        module = self.modules[name]
        loads = self.loads(module)
        chains = []
        seen_flops = set()
        for chain in range(CHAINS):
            chains.append(self.follow(module, loads, chain, seen_flops))
        flops = sum(1 for cell, _ in module.instances.values() if SCAN_FLOP.match(cell))
        self.results[name] = (chains, flops, len(seen_flops))
        return self.results[name]

    # Buffers and inverters are searched breadth first from a chain net, as a
    # repair buffer can split it, and exactly one scan input or the chain's
    # output port must be found behind them.
    def next_link(self, module, loads, net, chain):
        queue = [(net, 0)]
        visited = set()
        found = []
        while queue:
            current, parity = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port and module.directions.get("scan_out") == "output":
                found.append(("port", current, parity, int(port.group(1))))
            for instance, cell, pin, bit in loads.get(current, []):
                if cell == "assign":
                    queue.append((pin, parity))
                    continue
                pins = module.instances[instance][1]
                if BUFFER.match(cell) and pin == "A" and pins.get("Y"):
                    queue.append((pins["Y"][0], parity))
                elif INVERTER.match(cell) and pin == "A" and pins.get("Y"):
                    queue.append((pins["Y"][0], parity ^ 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, parity, pins.get("QN", [None])[0]))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("block", instance, parity, bit))
        return found

    def follow(self, module, loads, chain, seen_flops):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        path = []
        while True:
            found = self.next_link(module, loads, net, chain)
            if len(found) != 1:
                where = f"after {length} flops" + (f" ({path[-1]})" if path else "")
                state = "ends" if not found else f"forks into {len(found)} links"
                raise NetlistError(f"{module.name} chain {chain} {state} {where}")
            kind, instance, link_parity, detail = found[0]
            parity ^= link_parity
            if kind == "port":
                if detail != chain:
                    raise NetlistError(f"{module.name} chain {chain} ends at {instance}")
                return length, parity
            if kind == "flop":
                if instance in seen_flops:
                    raise NetlistError(f"{module.name} chain {chain} meets {instance} twice")
                seen_flops.add(instance)
                length += 1
                parity ^= 1
                net = detail
            else:
                if detail != chain:
                    raise NetlistError(f"{module.name} chain {chain} enters {instance} at scan_in[{detail}]")
                cell, pins = module.instances[instance]
                block_chains, _, _ = self.count(cell)
                block_length, block_parity = block_chains[chain]
                length += block_length
                parity ^= block_parity
                outputs = pins.get("scan_out", [])
                net = outputs[len(outputs) - 1 - chain] if len(outputs) > chain else None
            path.append(instance)
            if net is None:
                raise NetlistError(f"{module.name} chain {chain} has no net after {instance}")


def command_count(arguments):
    modules = read_netlist(arguments.netlist)
    chains = Chains(modules)
    top, _, _ = chains.count(arguments.top)
    with open(arguments.out, "w") as handle:
        for name in sorted(chains.results):
            block_chains, block_flops, block_chained = chains.results[name]
            print(f"{name}: {block_flops} scan flops, {block_chained} of them on its chains")
            for chain, (length, parity) in enumerate(block_chains):
                print(f"  chain {chain}: {length:6d} flops from scan_in to scan_out, "
                      f"{'inverting' if parity else 'non-inverting'}")
        for chain, (length, parity) in enumerate(top):
            handle.write(f"{chain} {length} {parity}\n")
    for name, (_, block_flops, block_chained) in sorted(chains.results.items()):
        if block_chained != block_flops:
            raise NetlistError(f"{block_flops - block_chained} scan flops of {name} are on no chain")

# ----------------------------------------------------------------------------
# Scan input fanout
# ----------------------------------------------------------------------------
# The functional SDC drops setup from the scan_in ports, which holds only if
# each port reaches nothing but SI pins of scan flops whose SE follows
# scan_en, or the scan input of the same chain on one hardened block, which
# is checked in turn. Buffers and inverters are followed, and every other
# load is a fault.
def enable_nets(module, loads):
    nets = set()
    queue = ["scan_en"]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, cell, pin, _ in loads.get(net, []):
            if cell == "assign":
                queue.append(pin)
            elif BUFFER.match(cell) and pin == "A":
                queue.extend(module.instances[instance][1].get("Y", []))
    return nets


def pin_name(pins, pin, bit):
    return f"{pin}[{bit}]" if len(pins[pin]) > 1 else pin


def port_endpoints(chains, module, loads, enables, bit):
    endpoints = []
    faults = []
    visited = set()
    queue = [(f"scan_in[{bit}]", None)]
    while queue:
        net, driver = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        port = net.split("[")[0]
        if net != f"scan_in[{bit}]" and module.directions.get(port):
            faults.append(f"port {net}")
        for instance, cell, pin, position in loads.get(net, []):
            if cell == "assign":
                queue.append((pin, None))
                continue
            if instance == driver and pin == "Y":
                continue
            pins = module.instances[instance][1]
            where = f"{instance}/{pin_name(pins, pin, position)} ({cell})"
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and pins.get("Y"):
                queue.append((pins["Y"][0], instance))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                if pins.get("SE", [None])[0] in enables:
                    endpoints.append(("flop", instance))
                else:
                    faults.append(f"{where}, whose SE does not follow scan_en")
            elif cell in chains.modules and pin == "scan_in" and position == bit:
                if pins.get("scan_en", [None])[0] in enables:
                    endpoints.append(("block", instance))
                else:
                    faults.append(f"{where}, whose scan_en pin does not follow the scan_en port")
            else:
                faults.append(where)
    blocks = [instance for kind, instance in endpoints if kind == "block"]
    if len(blocks) > 1:
        faults.append(f"{len(blocks)} blocks ({', '.join(sorted(blocks))})")
    if not endpoints and not faults:
        faults.append("no scan input")
    return endpoints, faults


def command_fanout(arguments):
    chains = Chains(read_netlist(arguments.netlist))
    if arguments.top not in chains.modules:
        raise NetlistError(f"no netlist holds module {arguments.top}")
    top = chains.modules[arguments.top]
    blocks = {cell for cell, _ in top.instances.values() if cell in chains.modules}

    failed = False
    for name in [arguments.top] + sorted(blocks):
        module = chains.modules[name]
        if module.directions.get("scan_in") != "input" or module.directions.get("scan_en") != "input":
            raise NetlistError(f"{name} has no scan_in or scan_en input")
        msb, lsb = module.ranges.get("scan_in", (0, 0))
        loads = chains.loads(module)
        enables = enable_nets(module, loads)

        flops = 0
        entries = []
        faults = []
        for bit in sorted(span(msb, lsb)):
            endpoints, port_faults = port_endpoints(chains, module, loads, enables, bit)
            flops += sum(1 for kind, _ in endpoints if kind == "flop")
            entries += [f"{instance}/scan_in[{bit}]" for kind, instance in endpoints if kind == "block"]
            faults += [f"scan_in[{bit}] reaches {fault}" for fault in port_faults]
        ports = abs(msb - lsb) + 1
        counts = f"{ports} ports, {flops + len(entries)} endpoints ({flops} SI pins"
        counts += f", {len(entries)} block scan inputs)" if entries else ")"
        if faults:
            for fault in faults:
                print(f"  {fault}")
            loads_word = "load" if len(faults) == 1 else "loads"
            print(f"scan shift: FAIL, {name} scan_in ports reach {len(faults)} {loads_word} that scan_en does not deselect")
            failed = True
        else:
            print(f"{name} scan_in fanout: {counts}, PASS")
            if entries:
                print(f"  {', '.join(entries)}")
    return 1 if failed else 0

# ----------------------------------------------------------------------------
# Wrappers for LVT and SLVT cells
# ----------------------------------------------------------------------------
# Every _L and _SL cell of the netlist gets a module that instantiates the
# _R cell of the same name, which has the same function.
MODEL = re.compile(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", re.S)
KEYWORDS = {"logic", "wire", "reg"}
DIRECTIONS = {"input", "output", "inout"}


def model_ports(text):
    ports = {}
    for name, header, body in MODEL.findall(COMMENT.sub(" ", text)):
        order = []
        directions = {}
        current = None
        for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", header)):
            if word in DIRECTIONS:
                current = word
            elif word not in KEYWORDS:
                order.append(word)
                if current:
                    directions[word] = current
        for part in body.split(";"):
            words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", part))
            if words and words[0] in DIRECTIONS:
                for word in words[1:]:
                    if word not in KEYWORDS:
                        directions[word] = words[0]
        if set(order) != set(directions):
            raise NetlistError(f"cannot read the ports of model {name}")
        ports.setdefault(name, [(word, directions[word]) for word in order])
    return ports


def command_wrappers(arguments):
    ports = {}
    for path in arguments.models:
        with open(path) as handle:
            for name, pins in model_ports(handle.read()).items():
                ports.setdefault(name, pins)

    cells = set()
    for module in read_netlist(arguments.netlist).values():
        cells.update(cell for cell, _ in module.instances.values())

    missing = []
    with open(arguments.out, "w") as handle:
        for cell in sorted(cells):
            match = re.match(r"^(\w+_ASAP7_75t_)(L|SL)$", cell)
            if not match:
                continue
            base = match.group(1) + "R"
            if base not in ports:
                missing.append(cell)
                continue
            pins = ports[base]
            names = [name for name, _ in pins]
            handle.write(f"module {cell} ({', '.join(names)});\n")
            for name, direction in pins:
                handle.write(f"  {direction} {name};\n")
            connections = ", ".join(f".{name}({name})" for name in names)
            handle.write(f"  {base} base ({connections});\nendmodule\n\n")
    if missing:
        raise NetlistError(f"no RVT model for {', '.join(missing)}")

# ----------------------------------------------------------------------------
# Shift trace and capture check
# ----------------------------------------------------------------------------
# The trace has one line a cycle, scan_in then scan_out in hex. A chain of L
# flops shows scan_in on scan_out L cycles later, inverted for odd parity. The
# last tail bits seen locate every candidate delay, and a candidate counts
# only if it holds for every cycle from its delay on.
def seen_delay(inputs, outputs, tail):
    cycles = len(outputs)
    matches = []
    for parity in (0, 1):
        flipped = inputs if not parity else inputs.translate(str.maketrans("01", "10"))
        window = outputs[cycles - tail:]
        start = flipped.find(window)
        while start >= 0:
            delay = cycles - tail - start
            if outputs[delay:] == flipped[:cycles - delay]:
                matches.append((delay, parity))
            start = flipped.find(window, start + 1)
    return matches


def command_check(arguments):
    expected = {}
    with open(arguments.expected) as handle:
        for line in handle:
            chain, length, parity = (int(field) for field in line.split())
            expected[chain] = (length, parity)
    if sorted(expected) != list(range(CHAINS)):
        raise NetlistError(f"{arguments.expected} does not list chains 0 to {CHAINS - 1}")

    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    with open(arguments.trace) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not all(re.fullmatch(r"[0-9a-fA-FxXzZ]", field) for field in fields):
                raise NetlistError(f"{arguments.trace}:{number}: cannot read '{line.strip()}'")
            for chain in range(CHAINS):
                for stream, field in ((inputs, fields[0]), (outputs, fields[1])):
                    stream[chain].append(bit_of(field, chain))

    cycles = len(inputs[0])
    longest = max(length for length, _ in expected.values())
    if cycles < longest + arguments.tail:
        raise NetlistError(f"trace has {cycles} cycles, {longest + arguments.tail} needed")

    failures = []
    print(f"{cycles} shift cycles")
    for chain in range(CHAINS):
        length, parity = expected[chain]
        matches = seen_delay("".join(inputs[chain]), "".join(outputs[chain]), arguments.tail)
        seen = ", ".join(f"{delay}{' inverted' if flip else ''}" for delay, flip in matches) or "none"
        ok = matches == [(length, parity)]
        print(f"chain {chain}: length expected {length}{' inverted' if parity else ''}, "
              f"seen {seen}: {'PASS' if ok else 'FAIL'}")
        if not ok:
            failures.append(str(chain))

    # Capture against the loaded chains and the low run
    # A chain that the capture clocks leave as loaded fails, since the two runs
    # would then agree whatever scan_in reaches.
    low_path, toggled_path = arguments.capture
    low = read_unload(low_path, longest)
    toggled = read_unload(toggled_path, longest)
    faults = []
    for chain in range(CHAINS):
        length, parity = expected[chain]
        loaded = "".join(inputs[chain][cycles - length:])
        if parity:
            loaded = loaded.translate(str.maketrans("01", "10"))
        changed = sum(1 for before, after in zip(loaded, low[chain]) if before != after)
        differ = [bit for bit in range(length) if low[chain][bit] != toggled[chain][bit] or low[chain][bit] == "?"]
        ok = changed > 0 and not differ
        print(f"chain {chain}: capture changed {changed} of {length} flops, "
              f"toggling scan_in changed {len(differ)}: {'PASS' if ok else 'FAIL'}")
        if changed == 0:
            faults.append(f"capture changed no flop of chain {chain}")
        if differ:
            flops_word = "flop" if len(differ) == 1 else "flops"
            faults.append(f"toggling scan_in in capture changed {len(differ)} {flops_word} of chain {chain}, "
                          f"the first at unload cycle {differ[0]}")

    if failures:
        print(f"scan shift: FAIL on chain {', '.join(failures)}")
    for fault in faults:
        print(f"scan shift: FAIL, {fault}")
    if arguments.failed_fanout:
        print(f"scan shift: FAIL, scan_in fanout, see {arguments.failed_fanout}")
    if failures or faults or arguments.failed_fanout:
        return 1
    print("scan shift: PASS")
    return 0


# Each line of an unload is scan_out in hex, from the flop next to scan_out on.
def read_unload(path, cycles):
    bits = [[] for _ in range(CHAINS)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            field = line.strip()
            if not re.fullmatch(r"[0-9a-fA-FxXzZ]", field):
                raise NetlistError(f"{path}:{number}: cannot read '{field}'")
            for chain in range(CHAINS):
                bits[chain].append(bit_of(field, chain))
    if len(bits[0]) != cycles:
        raise NetlistError(f"{path} has {len(bits[0])} cycles, {cycles} expected")
    return ["".join(chain) for chain in bits]


# A bit that is X or Z on scan_out reads as '?', which matches nothing.
def bit_of(field, chain):
    if field in "xXzZ":
        return "?"
    return str((int(field, 16) >> chain) & 1)

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="scan chains of a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    count = commands.add_parser("count", help="length and parity of every chain")
    count.add_argument("--top", required=True)
    count.add_argument("--out", required=True)
    count.add_argument("netlist", nargs="+")

    wrappers = commands.add_parser("wrappers", help="LVT and SLVT cells as RVT wrappers")
    wrappers.add_argument("--out", required=True)
    wrappers.add_argument("--models", nargs="+", required=True)
    wrappers.add_argument("netlist", nargs="+")

    fanout = commands.add_parser("fanout", help="loads of the scan_in ports")
    fanout.add_argument("--top", required=True)
    fanout.add_argument("netlist", nargs="+")

    check = commands.add_parser("check", help="shift trace and capture against the chain count")
    check.add_argument("--tail", type=int, default=64)
    check.add_argument("--capture", nargs=2, required=True, metavar=("LOW", "RANDOM"))
    check.add_argument("--failed-fanout", metavar="LOG")
    check.add_argument("expected")
    check.add_argument("trace")

    arguments = parser.parse_args()
    try:
        if arguments.command == "count":
            command_count(arguments)
        elif arguments.command == "wrappers":
            command_wrappers(arguments)
        elif arguments.command == "fanout":
            return command_fanout(arguments)
        else:
            return command_check(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
