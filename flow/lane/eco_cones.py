#!/usr/bin/env python3
# Functional ECO patch of a routed netlist

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Names that the tools make up, which mean nothing from one netlist to the next
GENERATED = re.compile(r"_\d+_$|net\d+$|\$|(clknet|clkbuf|eco_|split|slew|hold|rebuffer|wire|clone)")

# Nets that are 1 (or 0) in fewer than this many patterns are never reused,
# because random patterns cannot tell such a net from another rare one
RARE = 64


def log(text):
    print(f"eco: {text}", flush=True)


# Read pin directions and output functions from Liberty
def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "kind": "logic", "clocks": set()})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*true", line) and pin is not None:
                    cell["clocks"].add(pin)
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) and cell["kind"] != "gate":
                    cell["kind"] = "state"
                if "clock_gating_integrated_cell" in line:
                    cell["kind"] = "gate"
    for cell in cells.values():
        if cell["kind"] == "state" and "IQN" in cell["functions"].values():
            cell["kind"] = "flop"
        cell["compiled"] = {}
        for out, text in cell["functions"].items():
            if cell["kind"] != "logic":
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
            cell["compiled"][out] = (compile(expression, out, "eval"), names)
    return cells


# Yosys's own gates and flip-flops, as the RTL's word-level netlist holds them
def add_yosys_cells(cells):
    for name, pins, text in (("$_AND_", "AB", "A*B"), ("$_OR_", "AB", "A+B"), ("$_XOR_", "AB", "A^B"),
                             ("$_NOT_", "A", "!A"), ("$_MUX_", "ABS", "(A*!S)+(B*S)")):
        cell = {"pins": {pin: "input" for pin in pins}, "functions": {"Y": text}, "kind": "logic", "clocks": set()}
        cell["pins"]["Y"] = "output"
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        cell["compiled"] = {"Y": (compile(expression, "Y", "eval"), sorted(set(pins)))}
        cells[name] = cell
    return cells


def yosys_flop(master):
    return master.startswith("$_") and "DFF" in master


# Tokens of a structural Verilog netlist
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bh][0-9a-fA-FxXzZ]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


def net_name(escaped, plain, index):
    # Database names escape the brackets that are part of a name
    if escaped is not None:
        base = escaped.replace("[", "\\[").replace("]", "\\]")
    else:
        base = plain
    if index is not None:
        return f"{base}[{index}]"
    return base


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.bus = {}
        self.insts = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text + " "):
            escaped, plain, const, index, other = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped, True))
            elif plain is not None:
                tokens.append(("id", plain, False))
            elif const is not None:
                tokens.append(("const", const, False))
            elif index is not None:
                tokens.append(("index", index.strip("[] "), False))
            else:
                tokens.append(("op", other, False))
        self.parse(tokens, cells)

    def ref(self, tokens, position):
        kind, value, escaped = tokens[position]
        if kind == "const":
            bits = value.split("'")[1][1:]
            return ["1" if bit == "1" else "0" for bit in bits], position + 1
        if kind == "op" and value == "{":
            refs = []
            position += 1
            while not (tokens[position][0] == "op" and tokens[position][1] == "}"):
                if tokens[position][0] == "op" and tokens[position][1] == ",":
                    position += 1
                    continue
                bits, position = self.ref(tokens, position)
                refs.extend(bits)
            return refs, position + 1
        index = None
        if position + 1 < len(tokens) and tokens[position + 1][0] == "index":
            index = tokens[position + 1][1]
            position += 1
        name = net_name(value if escaped else None, value, None if index is None else index)
        if index is None and value in self.bus:
            high, low = self.bus[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 1
        return [name], position + 1

    def parse(self, tokens, cells):
        position = 0
        count = len(tokens)
        while position < count:
            kind, value, escaped = tokens[position]
            if kind == "id" and not escaped and value in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position][0] == "index":
                    high, low = [int(part) for part in tokens[position][1].split(":")]
                    width = (high, low)
                    position += 1
                while not (tokens[position][0] == "op" and tokens[position][1] == ";"):
                    if tokens[position][0] == "id":
                        name = tokens[position][1]
                        if width is not None:
                            self.bus[name] = width
                        if value != "wire":
                            if width is None:
                                self.ports[net_name(name if tokens[position][2] else None, name, None)] = value
                            else:
                                high, low = width
                                step = -1 if high >= low else 1
                                for bit in range(high, low + step, step):
                                    self.ports[f"{name}[{bit}]"] = value
                    position += 1
                position += 1
                continue
            if kind == "id" and not escaped and value == "assign":
                left, position = self.ref(tokens, position + 1)
                position += 1
                right, position = self.ref(tokens, position)
                for a, b in zip(left, right):
                    self.alias[a] = b
                position += 1
                continue
            if kind == "id" and yosys_flop(value) and value not in cells:
                cells[value] = {"pins": {"Q": "output", "C": "input", "D": "input", "E": "input", "R": "input", "S": "input"},
                                "functions": {}, "kind": "flop", "clocks": {"C"}, "compiled": {}}
            if kind == "id" and value in cells and position + 2 < count and tokens[position + 1][0] == "id":
                master = value
                name = net_name(tokens[position + 1][1] if tokens[position + 1][2] else None, tokens[position + 1][1], None)
                position += 3
                pins = {}
                while not (tokens[position][0] == "op" and tokens[position][1] == ")"):
                    if tokens[position][0] == "op" and tokens[position][1] == ".":
                        pin = tokens[position + 1][1]
                        position += 3
                        if tokens[position][0] == "op" and tokens[position][1] == ")":
                            position += 1
                            continue
                        bits, position = self.ref(tokens, position)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                        position += 1
                    else:
                        position += 1
                self.insts[name] = (master, pins)
                position += 2
                continue
            position += 1

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def base_pin(pin):
    return pin.split("[")[0]


def register_key(name):
    # Registers match by name, with Yosys's cell-type suffix left out
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    """A netlist as drivers and loads, with a random signature on every net"""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                pins[pin] = netlist.resolve(net)
        self.port_nets = {port: netlist.resolve(port) for port in netlist.ports}
        self.signature = {}
        self.rebuild()

    def kind(self, inst):
        return self.cells[self.netlist.insts[inst][0]]["kind"]

    def direction(self, inst, pin):
        return self.cells[self.netlist.insts[inst][0]]["pins"].get(base_pin(pin), "input")

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.macros = {}
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if cell["pins"].get(base_pin(pin), "input") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["kind"] == "flop":
                self.registers[register_key(name)] = name
            elif master.startswith("fake"):
                self.macros[name] = master
        self.inputs = {}
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                self.loads.setdefault(self.port_nets[port], []).append(("", port))
            else:
                self.inputs[self.port_nets[port]] = port

    def source_of(self, net):
        if net in ("0", "1"):
            return net
        if net in self.driver:
            inst, pin = self.driver[net]
            master = self.netlist.insts[inst][0]
            kind = self.cells[master]["kind"]
            if kind == "flop":
                return ("reg:" if pin == "QN" else "nreg:") + register_key(inst)
            if inst in self.macros:
                return f"macro:{inst}/{pin}"
            if kind == "gate":
                return f"gclk:{self.label}:{inst}"
            if master.startswith("TIEHI"):
                return "1"
            if master.startswith("TIELO"):
                return "0"
            return None
        if net in self.inputs:
            return "port:" + self.inputs[net]
        return f"undriven:{self.label}:{net}"

    def simulate(self, patterns):
        for net in list(self.driver) + list(self.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.signature:
                    stack.pop()
                    continue
                source = self.source_of(current)
                if source is not None:
                    self.signature[current] = patterns(source)
                    stack.pop()
                    continue
                inst, pin = self.driver[current]
                master, pins = self.netlist.insts[inst]
                code, names = self.cells[master]["compiled"][pin]
                missing = [pins[name] for name in names if name in pins and pins[name] not in self.signature]
                if missing:
                    stack.extend(missing)
                    continue
                values = {name: self.signature[pins[name]] for name in names if name in pins}
                self.signature[current] = eval(code, {}, values) & MASK
                stack.pop()

    def add_aliases(self):
        # Names that an assignment makes equal to another net share its signature
        for name in self.netlist.alias:
            resolved = self.netlist.resolve(name)
            if resolved in self.signature:
                self.signature.setdefault(name, self.signature[resolved])

    def outputs_of(self, inst):
        return [net for pin, net in self.netlist.insts[inst][1].items() if self.direction(inst, pin) == "output"]

    def fanout(self, nets):
        # Nets reached through logic cells, not through registers or clock gates
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for inst, pin in self.loads.get(net, []):
                if inst and self.kind(inst) == "logic":
                    for output in self.outputs_of(inst):
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        return seen

    def depths(self):
        # Logic levels from the sources, for working from the inputs forward
        depth = {}
        for net in self.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in depth:
                    stack.pop()
                    continue
                if self.source_of(current) is not None:
                    depth[current] = 0
                    stack.pop()
                    continue
                inst, pin = self.driver[current]
                inputs = [other for other_pin, other in self.netlist.insts[inst][1].items()
                          if self.direction(inst, other_pin) == "input"]
                missing = [other for other in inputs if other not in depth]
                if missing:
                    stack.extend(missing)
                    continue
                depth[current] = 1 + max([depth[other] for other in inputs], default=0)
                stack.pop()
        return depth

    def evaluate(self, overrides, wanted, region, pins_forced=None):
        # Signatures of the wanted nets with some nets or input pins forced,
        # recomputing only inside region
        pins_forced = pins_forced or {}
        local = dict(overrides)
        for net in wanted:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in local:
                    stack.pop()
                    continue
                if current not in region or self.source_of(current) is not None:
                    local[current] = self.signature[current]
                    stack.pop()
                    continue
                inst, pin = self.driver[current]
                master, pins = self.netlist.insts[inst]
                code, names = self.cells[master]["compiled"][pin]
                missing = [pins[name] for name in names if name in pins and pins[name] not in local]
                if missing:
                    stack.extend(missing)
                    continue
                values = {name: pins_forced.get((inst, name), local[pins[name]]) for name in names if name in pins}
                local[current] = eval(code, {}, values) & MASK
                stack.pop()
        return {net: local[net] for net in wanted}

    def fanin_levels(self, net, levels):
        seen = {net}
        frontier = [net]
        for _ in range(levels):
            following = []
            for current in frontier:
                if self.source_of(current) is not None or current not in self.driver:
                    continue
                inst, pin = self.driver[current]
                for other_pin, other in self.netlist.insts[inst][1].items():
                    if other not in seen and self.direction(inst, other_pin) == "input":
                        seen.add(other)
                        following.append(other)
            frontier = following
        return seen

    def clock_gate_of(self, inst):
        # Follow a register's clock back through the tree to a clock gate or a port
        net = self.netlist.insts[inst][1].get("CLK", self.netlist.insts[inst][1].get("C"))
        for _ in range(64):
            if net not in self.driver:
                return None
            driver, pin = self.driver[net]
            if self.kind(driver) == "gate":
                return driver
            net = self.netlist.insts[driver][1].get("A", net)
        return None


def make_patterns(seed, examples=()):
    # Random values for every source, in blocks of 512 patterns whose bias
    # varies, so that rare states come up too; the first patterns replay
    # the counterexamples of earlier rounds
    cache = {"0": 0, "1": MASK, "port:scan_en": 0}
    blocks = WIDTH // 512

    def patterns(source):
        if source in cache:
            return cache[source]
        if source.startswith("nreg:"):
            value = ~patterns("reg:" + source[5:]) & MASK
            cache[source] = value
            return value
        generator = random.Random(f"{seed}:{source}")
        value = 0
        for block in range(blocks):
            kind = generator.randrange(6) if block >= blocks // 4 else 0
            bits = generator.getrandbits(512)
            for _ in range((0, 2, 4, 2, 4, 0)[kind]):
                if kind in (1, 2):
                    bits &= generator.getrandbits(512)
                else:
                    bits |= generator.getrandbits(512)
            value |= bits << (512 * block)
        for position, example in enumerate(examples):
            if source in example:
                value = (value & ~(1 << position)) | (example[source] << position)
        cache[source] = value
        return value

    return patterns


def popcount(value):
    return bin(value).count("1")


def rare(value):
    ones = popcount(value)
    return ones < RARE or ones > WIDTH - RARE


# Cells that stand in for Yosys's gates when one is copied into the layout
YOSYS_MAP = {"$_AND_": "AND2x2_ASAP7_75t_L", "$_OR_": "OR2x2_ASAP7_75t_L", "$_XOR_": "XOR2x2_ASAP7_75t_L",
             "$_NOT_": "INVx1_ASAP7_75t_L"}
INVERTER = "INVx1_ASAP7_75t_L"

# Search limits: logic levels in front of a compare point, rectification
# steps, fixes costed a step, nets whose loads are tried one by one, and
# searches with counterexamples before giving up
LEVELS = 12
STEPS = 200
OPTIONS = 12
SPLIT = 400
ATTEMPTS = 5

# Logic levels in front of a result table bit that its cut point may lie
CUT_LEVELS = 4

# Bit positions of the signatures that key the function search
PROBES = random.Random(7).sample(range(WIDTH), 20)

# Pins of the scan path and clock, which a patch never moves
SCAN_PINS = {"SI", "SE", "CLK"}

# Cells kept out of the patch's mapping, as the flow keeps them out of synthesis
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFF*"]


class Patch:
    """Edits on the layout netlist that make it compute the patched netlist"""

    def __init__(self, patched, old, new, layout, locations, ignored_ports, patterns):
        self.patched = patched
        self.old = old
        self.new = new
        self.layout = layout
        self.locations = locations
        self.ignored = ignored_ports
        self.patterns = patterns
        self.touched = set()
        self.new_nets = []
        self.new_cells = []
        self.flops = []
        self.edits = []
        self.notes = []
        self.journal = []
        self.mapped = {}
        for net, value in patched.signature.items():
            if not rare(value) and patched.source_of(net) is None:
                self.mapped.setdefault(value, net)

    def ignored_port(self, port):
        return any(re.fullmatch(pattern, port) for pattern in self.ignored)

    # Edits, each journalled so that a trial can be taken back
    def net(self):
        name = f"eco_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, connections):
        name = f"eco_cell_{len(self.new_cells) + 1}"
        self.new_cells.append((name, master, connections))
        self.layout.netlist.insts[name] = (master, connections)
        self.journal.append(("inst", name))
        return name

    def connect(self, sink, net):
        inst, pin = sink
        if inst:
            pins = self.layout.netlist.insts[inst][1]
            self.journal.append(("pin", inst, pin, pins[pin]))
            pins[pin] = net
        else:
            self.journal.append(("port", pin, self.layout.port_nets[pin]))
            self.layout.port_nets[pin] = net
        self.edits.append((inst, pin, net))

    def mark(self):
        return (len(self.journal), len(self.new_nets), len(self.new_cells), len(self.flops), len(self.edits), len(self.notes))

    def undo(self, mark):
        journal, nets, cells, flops, edits, notes = mark
        while len(self.journal) > journal:
            entry = self.journal.pop()
            if entry[0] == "inst":
                del self.layout.netlist.insts[entry[1]]
            elif entry[0] == "pin":
                self.layout.netlist.insts[entry[1]][1][entry[2]] = entry[3]
            else:
                self.layout.port_nets[entry[1]] = entry[2]
        del self.new_nets[nets:]
        del self.new_cells[cells:]
        del self.flops[flops:]
        del self.edits[edits:]
        del self.notes[notes:]

    def place_of(self, net):
        if net in self.layout.driver:
            return self.locations.get(self.layout.driver[net][0])
        return None

    def nearest(self, candidates, near):
        if near is None:
            return candidates[0]

        def distance(net):
            place = self.place_of(net)
            if place is None:
                return float("inf")
            return abs(place[0] - near[0]) + abs(place[1] - near[1])

        return min(candidates, key=distance)

    # Layout nets by signature; clock nets stay out, and so do nets that the
    # edit at hand may change (self.excluded)
    def index(self):
        layout = self.layout
        self.by_signature = {}
        for net, value in layout.signature.items():
            if net in ("0", "1") or rare(value) or net not in layout.driver:
                continue
            inst, pin = layout.driver[net]
            kind = layout.kind(inst)
            if kind == "gate" or inst in layout.macros and pin in layout.cells[layout.macros[inst]]["clocks"]:
                continue
            loads = [load for load in layout.loads.get(net, []) if load[0]]
            if loads and all(layout.kind(load) == "flop" and pin_name == "CLK" for load, pin_name in loads):
                continue
            self.by_signature.setdefault(value, []).append(net)

    def start_edit(self, excluded):
        self.excluded = excluded
        self.built = {}

    def reusable(self, value):
        return [net for net in self.by_signature.get(value, []) if net not in self.excluded]

    def layout_source(self, design, net):
        source = design.source_of(net)
        if source is None or source in ("0", "1"):
            return source
        kind, name = source.split(":", 1)
        if kind == "port":
            return self.layout.port_nets[name]
        if kind == "macro":
            inst, pin = name.split("/", 1)
            return self.layout.netlist.insts[inst][1][pin]
        if kind == "reg":
            if name in self.layout.registers:
                return self.layout.netlist.insts[self.layout.registers[name]][1]["QN"]
            return self.add_flop(name)
        if kind == "nreg":
            output = self.layout_source_register(name)
            inverted = self.net()
            self.add_cell(INVERTER, {"A": output, "Y": inverted})
            return inverted
        raise RuntimeError(f"no layout net for {net} ({source})")

    def layout_source_register(self, key):
        if key in self.layout.registers:
            return self.layout.netlist.insts[self.layout.registers[key]][1]["QN"]
        return self.add_flop(key)

    def add_flop(self, key):
        # A register that the layout lacks joins it when a changed point reads
        # it. Its output exists before its input cone is built, since the cone
        # may read the register itself.
        patched = self.patched
        inst = patched.registers[key]
        master, pins = patched.netlist.insts[inst]
        output = self.net()
        self.built[("patched", pins["QN"])] = output
        siblings = [self.layout.registers[other] for other, other_name in patched.registers.items()
                    if other in self.layout.registers and patched.netlist.insts[other_name][1]["CLK"] == pins["CLK"]]
        entry = [inst, master, None, output, siblings]
        self.flops.append(entry)
        self.layout.netlist.insts[inst] = (master, {"QN": output, "D": "0"})
        self.journal.append(("inst", inst))
        self.layout.rebuild()
        entry[2] = self.build(patched, pins["D"], None)
        self.connect((inst, "D"), entry[2])
        self.notes.append(f"new register {inst}")
        return output

    def build(self, design, net, near):
        # Find or build a net of a source netlist in the layout, reusing layout nets where possible
        key = (design.label, net)
        if key in self.built:
            return self.built[key]
        constant = design.source_of(net)
        if constant in ("0", "1"):
            return constant
        value = design.signature[net]
        same = [] if rare(value) else self.reusable(value)
        inverse = [] if rare(value) else self.reusable(~value & MASK)
        if same:
            found = self.nearest(same, near)
        elif design.source_of(net) is not None:
            found = self.layout_source(design, net)
        elif inverse:
            found = self.net()
            self.add_cell(INVERTER, {"A": self.nearest(inverse, near), "Y": found})
        elif design is not self.patched and value in self.mapped:
            found = self.build(self.patched, self.mapped[value], near)
        else:
            found = self.copy_gate(design, net, near)
        self.built[key] = found
        return found

    def copy_gate(self, design, net, near):
        inst, pin = design.driver[net]
        master, pins = design.netlist.insts[inst]
        if design.cells[master]["kind"] != "logic":
            raise RuntimeError(f"{design.label} net {net} comes from {master} {inst}")
        output = self.net()
        self.built[(design.label, net)] = output
        if master == "$_MUX_":
            select = self.build(design, pins["S"], near)
            inverted = self.net()
            self.add_cell(INVERTER, {"A": select, "Y": inverted})
            self.add_cell("AO22x1_ASAP7_75t_L", {"A1": select, "A2": self.build(design, pins["B"], near),
                                                "B1": inverted, "B2": self.build(design, pins["A"], near), "Y": output})
            return output
        connections = {}
        for other_pin, other_net in pins.items():
            if design.direction(inst, other_pin) == "output":
                if other_pin == pin:
                    connections[other_pin] = output
                continue
            connections[other_pin] = self.build(design, other_net, near)
        self.add_cell(YOSYS_MAP.get(master, master), connections)
        return output

    def match_gates(self):
        # Pair the clock gates through the registers they clock
        self.gate_map = {}
        conflicts = []
        for key, name in self.patched.registers.items():
            if key not in self.layout.registers:
                continue
            gate = self.patched.clock_gate_of(name)
            layout_gate = self.layout.clock_gate_of(self.layout.registers[key])
            if (gate is None) != (layout_gate is None):
                conflicts.append(key)
            elif gate is not None and self.gate_map.setdefault(gate, layout_gate) != layout_gate:
                conflicts.append(key)

        # Pair the SRAM clock gates through the macro clock pins they drive
        for name, master in self.patched.macros.items():
            if name not in self.layout.macros:
                continue
            for pin in sorted(self.patched.cells[master]["clocks"]):
                gate = self.macro_clock_gate(self.patched, name, pin)
                layout_gate = self.macro_clock_gate(self.layout, name, pin)
                if (gate is None) != (layout_gate is None):
                    conflicts.append(f"{name}/{pin}")
                elif gate is not None and self.gate_map.setdefault(gate, layout_gate) != layout_gate:
                    conflicts.append(f"{name}/{pin}")
        return conflicts

    @staticmethod
    def macro_clock_gate(design, name, pin):
        driver = design.driver.get(design.netlist.insts[name][1].get(pin))
        if driver is None or design.kind(driver[0]) != "gate":
            return None
        return driver[0]

    # Compare points: register inputs, clock gate enables, outputs and macro inputs
    def points(self):
        patched, layout = self.patched, self.layout
        found = {}

        def compare(sink, net, layout_net):
            difference = patched.signature[net] ^ layout.signature[layout_net]
            if difference:
                found[sink] = (net, popcount(difference))

        for key, name in patched.registers.items():
            if key in layout.registers and name in patched.netlist.insts:
                layout_name = layout.registers[key]
                compare((layout_name, "D"), patched.netlist.insts[name][1]["D"], layout.netlist.insts[layout_name][1]["D"])
        for gate, layout_gate in self.gate_map.items():
            compare((layout_gate, "ENA"), patched.netlist.insts[gate][1]["ENA"], layout.netlist.insts[layout_gate][1]["ENA"])
        for port, direction in patched.netlist.ports.items():
            if direction == "output" and not self.ignored_port(port):
                compare(("", port), patched.port_nets[port], layout.port_nets[port])
        for name, master in patched.macros.items():
            cell = patched.cells[master]
            for pin, net in patched.netlist.insts[name][1].items():
                if cell["pins"].get(base_pin(pin)) == "input" and base_pin(pin) not in cell["clocks"]:
                    compare((name, pin), net, layout.netlist.insts[name][1][pin])
        return found

    def resimulate(self):
        self.layout.rebuild()
        self.layout.signature = {}
        self.layout.simulate(self.patterns)

    def sink_head(self, sink):
        # Go back through the buffers in front of a sink, so that the hold
        # buffers of the routed repair stay on its path
        layout = self.layout
        inst, pin = sink
        net = layout.port_nets[pin] if not inst else layout.netlist.insts[inst][1][pin]
        while net in layout.driver and layout.loads.get(net) == [sink] and net not in layout.inputs:
            driver, driver_pin = layout.driver[net]
            if layout.kind(driver) != "logic" or not re.match(r"(BUF|HB)", layout.netlist.insts[driver][0]):
                break
            sink = (driver, "A")
            net = layout.netlist.insts[driver][1]["A"]
        return sink

    def functional(self, sink, depth=0):
        # A load that is only a buffer in front of scan inputs is left alone
        inst, pin = sink
        if not inst:
            return not self.ignored_port(pin)
        layout = self.layout
        if layout.kind(inst) in ("flop", "gate") and pin in SCAN_PINS:
            return False
        if depth < 8 and layout.kind(inst) == "logic" and re.match(r"(BUF|HB)", layout.netlist.insts[inst][0]):
            return any(self.functional(load, depth + 1) for output in layout.outputs_of(inst)
                       for load in layout.loads.get(output, []))
        return True

    def movable_loads(self, net):
        return [sink for sink in self.layout.loads.get(net, []) if self.functional(sink)]

    def changed_buses(self):
        # RTL wires whose function the patch changes, bit by bit, grouped by
        # bus and ordered from the inputs forward
        depth = self.new.depths()
        buses = {}
        for net, value in self.new.signature.items():
            if GENERATED.search(net) or net not in self.old.signature:
                continue
            if self.new.source_of(self.new.netlist.resolve(net)) is not None:
                continue
            old_value = self.old.signature[net]
            if old_value != value and not rare(old_value):
                bus = re.sub(r"\\\[\d+\\\]$", "", net)
                level, bits = buses.get(bus, (0, []))
                buses[bus] = (max(level, depth.get(self.new.netlist.resolve(net), 0)), bits + [net])
        return [(bus, sorted(bits)) for bus, (level, bits) in sorted(buses.items(), key=lambda item: (item[1][0], item[0]))]

    def redrive_bus(self, bus, bits):
        # Give the layout nets that carry each bit's old function its new one
        layout = self.layout
        by_value = {}
        for net, value in layout.signature.items():
            if net in layout.driver and layout.kind(layout.driver[net][0]) != "gate":
                by_value.setdefault(value, []).append(net)
        targets = []
        for bit in bits:
            old_value = self.old.signature[bit]
            for net in by_value.get(old_value, []) + by_value.get(~old_value & MASK, []):
                if self.movable_loads(net):
                    targets.append((net, bit, layout.signature[net] != old_value))
        if not targets:
            return False
        nets = [net for net, _, _ in targets]
        region = layout.fanout(nets)
        tops = [target for target in targets
                if not any(target[0] != other and target[0] in layout.fanout([other]) for other in nets)]
        mark = self.mark()
        before = self.current
        self.start_edit(region)
        for net, bit, inverted in tops:
            built = self.build(self.new, self.new.netlist.resolve(bit), self.place_of(net))
            if inverted:
                flipped = self.net()
                self.add_cell(INVERTER, {"A": built, "Y": flipped})
                built = flipped
            for sink in self.movable_loads(net):
                self.connect(sink, built)
        saved = layout.signature
        self.resimulate()
        after = self.points()
        worse = [sink for sink in after if sink not in before]
        cells = self.mark()[2] - mark[2]
        if not worse and len(after) < len(before):
            self.current = after
            self.notes.append(f"bus {bus}: {len(tops)} layout nets driven anew, {cells} new cells, "
                              f"{len(before) - len(after)} compare points fixed")
            return True
        self.undo(mark)
        layout.rebuild()
        layout.signature = saved
        return False

    def point_net(self, sink):
        inst, pin = sink
        return self.layout.port_nets[pin] if not inst else self.layout.netlist.insts[inst][1][pin]

    def functions(self):
        # Functions that a rectified net may take: the patched netlist's and the new RTL's
        table = []
        for design in (self.patched, self.new):
            for net, value in design.signature.items():
                if design.source_of(net) is None and net in design.driver and not rare(value):
                    table.append((value, design, net))
        return table

    def candidates(self):
        # Logic nets a few levels in front of the differing compare points, most shared first
        layout = self.layout
        count = {}
        for sink in self.current:
            for net in layout.fanin_levels(self.point_net(sink), LEVELS):
                source = layout.source_of(net)
                if net in layout.driver and (source is None or source.startswith("reg:")) and self.movable_loads(net):
                    count[net] = count.get(net, 0) + 1
        return [net for net, _ in sorted(count.items(), key=lambda item: (-item[1], item[0]))]

    def required(self, net, loads=None):
        # The function this net, or some of its loads, must see for the
        # compare points behind it to match: where forcing 0 works and forcing
        # 1 does not, it must be 0, and so on; None if some pattern has no
        # value that works
        layout = self.layout
        if loads is None:
            region = layout.fanout([net])
            forced_nets = {net}
        else:
            outputs = [output for inst, pin in loads if inst and layout.kind(inst) == "logic"
                       for output in layout.outputs_of(inst)]
            region = layout.fanout(outputs)
            forced_nets = set()
        sinks = [sink for sink in self.targets
                 if self.point_net(sink) in region and self.point_net(sink) not in forced_nets]
        direct = [sink for sink in (loads or []) if sink in self.targets]
        if not any(sink in self.current for sink in sinks + direct):
            return None
        wanted = [self.point_net(sink) for sink in sinks]
        results = []
        for value in (0, MASK):
            if loads is None:
                results.append(layout.evaluate({net: value}, wanted, region))
            else:
                results.append(layout.evaluate({}, wanted, region, {sink: value for sink in loads}))
        good = [MASK, MASK]
        for side in (0, 1):
            for sink, point in zip(sinks, wanted):
                good[side] &= ~(results[side][point] ^ self.targets[sink]) & MASK
            for sink in direct:
                good[side] &= ~((0, MASK)[side] ^ self.targets[sink]) & MASK
        if (good[0] | good[1]) != MASK:
            return None
        gain = sum(1 for sink in set(sinks + direct) if sink in self.current)
        return good[1] & ~good[0] & MASK, (good[0] ^ good[1]) & MASK, gain

    def split_loads(self, net):
        # Loads of a net that can take one new function together, found
        # load by load and merged where their care sets agree
        groups = []
        for sink in self.movable_loads(net):
            need = self.required(net, [sink])
            if need is None:
                continue
            ones, care, gain = need
            for group in groups:
                if not (group[0] ^ ones) & group[1] & care:
                    group[0] = (group[0] & group[1]) | (ones & care)
                    group[1] |= care
                    group[2].append(sink)
                    break
            else:
                groups.append([ones & care, care, [sink]])
        return [(ones, care, loads) for ones, care, loads in groups if len(loads) > 1]

    def targets_of(self):
        patched, layout = self.patched, self.layout
        targets = {}
        for key, name in patched.registers.items():
            if key in layout.registers and name in patched.netlist.insts:
                targets[(layout.registers[key], "D")] = patched.signature[patched.netlist.insts[name][1]["D"]]
        for gate, layout_gate in self.gate_map.items():
            targets[(layout_gate, "ENA")] = patched.signature[patched.netlist.insts[gate][1]["ENA"]]
        for port, direction in patched.netlist.ports.items():
            if direction == "output" and not self.ignored_port(port):
                targets[("", port)] = patched.signature[patched.port_nets[port]]
        for name, master in patched.macros.items():
            cell = patched.cells[master]
            for pin, net in patched.netlist.insts[name][1].items():
                if cell["pins"].get(base_pin(pin)) == "input" and base_pin(pin) not in cell["clocks"]:
                    targets[(name, pin)] = patched.signature[net]
        return targets

    def probe_key(self, value):
        key = 0
        for position in PROBES:
            key = (key << 1) | ((value >> position) & 1)
        return key

    def index_functions(self):
        # Functions by their bits at a few probe positions, for a quick search under a care set
        self.function_index = {}
        for value, design, net in self.functions():
            for inverted in (False, True):
                flipped = ~value & MASK if inverted else value
                self.function_index.setdefault(self.probe_key(flipped), []).append((flipped, design, net, inverted))

    def index_layout(self):
        layout = self.layout
        self.layout_index = {}
        for net, value in layout.signature.items():
            if net not in layout.driver or rare(value) or layout.kind(layout.driver[net][0]) == "gate":
                continue
            for inverted in (False, True):
                flipped = ~value & MASK if inverted else value
                self.layout_index.setdefault(self.probe_key(flipped), []).append((flipped, "layout", net, inverted))

    def lookup(self, index, ones, care):
        free = [bit for bit, position in enumerate(reversed(PROBES)) if not (care >> position) & 1]
        if len(free) > 8:
            entries = [entry for bucket in index.values() for entry in bucket]
        else:
            base = self.probe_key(ones)
            entries = []
            for choice in range(1 << len(free)):
                key = base
                for number, bit in enumerate(free):
                    key = (key & ~(1 << bit)) | (((choice >> number) & 1) << bit)
                entries.extend(index.get(key, []))
        return [entry for entry in entries if not (entry[0] ^ ones) & care]

    def match(self, ones, care, net):
        # An existing layout net first, else the cheapest function of either netlist
        region = self.layout.fanout([net])
        found = [entry for entry in self.lookup(self.layout_index, ones, care) if entry[2] not in region]
        if found:
            found.sort(key=lambda entry: entry[3])
            return found[0][1:]
        found = self.lookup(self.function_index, ones, care)
        found.sort(key=lambda entry: (entry[3], entry[1] is not self.patched))
        best = None
        for entry in found[:4]:
            cells = self.cost(net, entry[1:])
            if best is None or cells < best[0]:
                best = (cells, entry[1:])
        return None if best is None else best[1]

    def cost(self, net, found):
        # New cells that a fix would take, built and taken back
        kind, other, inverted = found
        if kind == "layout":
            return 1 if inverted else 0
        mark = self.mark()
        self.start_edit(self.layout.fanout([net]))
        self.build(kind, other, self.place_of(net))
        cells = self.mark()[2] - mark[2] + (1 if inverted else 0)
        flops = len(self.flops)
        self.undo(mark)
        if len(self.flops) != flops:
            self.layout.rebuild()
        return cells

    def trial(self, net, found, loads=None):
        mark = self.mark()
        before = self.current
        self.start_edit(self.layout.fanout([net]) | self.touched)
        kind, other, inverted = found
        near = self.place_of(net)
        built = other if kind == "layout" else self.build(kind, other, near)
        if inverted:
            flipped = self.net()
            self.add_cell(INVERTER, {"A": built, "Y": flipped})
            built = flipped
        moved = self.movable_loads(net) if loads is None else loads
        for sink in moved:
            self.connect(sink, built)
        saved = self.layout.signature
        self.resimulate()
        after = self.points()
        worse = [sink for sink in after if sink not in before]
        cells = self.mark()[2] - mark[2]
        if not worse and len(after) < len(before):
            self.current = after
            source = other if kind == "layout" else f"{kind.label} {other}"
            which = "" if loads is None else f" ({len(loads)} of its loads)"
            self.notes.append(f"net {net}{which} driven by {'the inverse of ' if inverted else ''}{source}: "
                              f"{cells} new cells, {len(before) - len(after)} compare points fixed")
            return True
        self.undo(mark)
        self.layout.rebuild()
        self.layout.signature = saved
        return False

    def run(self):
        self.resimulate()
        self.targets = self.targets_of()
        self.current = self.points()
        self.index_functions()
        log(f"{len(self.current)} compare points differ")

        # Drive the layout's copies of each changed RTL bus with its new
        # function, from the inputs forward, keeping what fixes compare points
        buses = self.changed_buses()
        log(f"{len(buses)} RTL buses change")
        self.index()
        for bus, bits in buses:
            if not self.current:
                break
            if self.redrive_bus(bus, bits):
                self.index()
        log(f"{len(self.current)} compare points differ after the RTL buses")

        # Drive single nets in front of the differing points with the function
        # that makes the points behind them match, cheapest for what it fixes first
        rejected = set()
        for step in range(STEPS):
            if not self.current:
                break
            self.index()
            self.index_layout()
            needs = []
            for number, net in enumerate(self.candidates()):
                if net in rejected:
                    continue
                need = self.required(net)
                if need is not None:
                    needs.append((need[2], net, need, None))
                elif number < SPLIT and len(self.movable_loads(net)) > 1:
                    for ones, care, loads in self.split_loads(net):
                        need = self.required(net, loads)
                        if need is not None:
                            needs.append((need[2], net, need, loads))
            needs.sort(key=lambda item: (-item[0], item[1]))

            # A fix can do no better than its gain for no cells, which ends the search
            options = []
            for gain, net, (ones, care, _), loads in needs:
                if len(options) >= OPTIONS and sorted(options, key=lambda option: option[0])[-OPTIONS][0] >= gain:
                    break
                found = self.match(ones, care, net)
                if found is not None:
                    options.append((gain / (1 + self.cost(net, found)), net, found, loads))
            # Fixes whose reach does not overlap stay valid together
            fixed = False
            touched = self.touched = set()
            for _, net, found, loads in sorted(options, key=lambda option: -option[0]):
                region = self.layout.fanout([net])
                if region & touched:
                    continue
                if self.trial(net, found, loads):
                    fixed = True
                    touched |= region
                else:
                    rejected.add(net)
            if not fixed:
                break
        log(f"{len(self.current)} compare points differ after rectifying single nets")

        # Patch what is left at each compare point
        if self.current:
            self.index()
            self.start_edit(set())
            for sink, (net, weight) in sorted(self.current.items()):
                head = self.sink_head(sink)
                self.connect(head, self.build(self.patched, net, self.locations.get(head[0])))
                self.notes.append(f"{sink[0] or 'port'} {sink[1]} patched at {head[0] or 'port'} {head[1]}")
            self.resimulate()
            self.current = self.points()
        return not self.current

    # The revision's own patch, in the structure of a hand edit of the base
    # netlist. Each cut point is found by the registers around it and by its
    # function, so the layout's buffers and resized cells do not hide it.
    def is_buffer(self, inst):
        return bool(inst) and self.layout.kind(inst) == "logic" and re.match(r"(BUF|HB)", self.layout.netlist.insts[inst][0])

    def unbuffered(self, net):
        layout = self.layout
        while net in layout.driver and self.is_buffer(layout.driver[net][0]):
            net = layout.netlist.insts[layout.driver[net][0]][1]["A"]
        return net

    def driver_kind(self, net):
        inst = self.layout.driver[self.unbuffered(net)][0]
        master = self.layout.netlist.insts[inst][0]
        match = re.match(r"([A-Z]+\d*)x", master)
        return inst, match.group(1) if match else master

    def functional_sinks(self, net, depth=0):
        # Loads that carry function; a buffer that also feeds the scan path is looked through
        layout = self.layout
        found = []
        for sink in layout.loads.get(net, []):
            inst, pin = sink
            if inst.startswith("eco_cell_") or not self.functional(sink):
                continue
            if depth < 8 and self.is_buffer(inst):
                output = layout.outputs_of(inst)[0]
                if not all(self.functional(load) for load in layout.loads.get(output, [])):
                    found.extend(self.functional_sinks(output, depth + 1))
                    continue
            found.append(sink)
        return found

    def register_qn(self, name):
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in self.layout.registers:
            raise RuntimeError(f"the layout has no register {name}")
        return self.layout.netlist.insts[self.layout.registers[key]][1]["QN"]

    def state(self, name):
        return ~self.layout.signature[self.register_qn(name)] & MASK

    def near_register(self, name):
        return self.locations.get(self.layout.registers[name.replace("[", "\\[").replace("]", "\\]")])

    def nets_of(self, value, label, near=None):
        # Layout nets of a function, logic drivers first and the nearest of them first
        layout = self.layout
        found = [net for net in self.by_value.get(value, []) if not self.is_buffer(layout.driver[net][0])]
        if not found:
            raise RuntimeError(f"no layout net carries {label}")
        if near is not None:
            found.sort(key=lambda net: (self.place_of(net) is None, abs((self.place_of(net) or near)[0] - near[0]) +
                                        abs((self.place_of(net) or near)[1] - near[1])))
        return found

    def net_of(self, value, label, near, inverse=None):
        # A layout net of a function, else an inverter on a net of its inverse
        try:
            return self.nets_of(value, label, near)[0]
        except RuntimeError:
            if inverse is None:
                inverse = self.nets_of(~value & MASK, f"{label} or its inverse", near)[0]
            log(f"no layout net carries {label}, so the patch inverts {inverse}")
            return self.gate("INVx1", A=inverse)

    def base_wire(self, name):
        # Function of a wire of the base RTL, from its word-level netlist
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in self.old.signature:
            raise RuntimeError(f"the base RTL has no wire {name}")
        return self.old.signature[key]

    def gate(self, cell, **pins):
        output = self.net()
        pins["Y"] = output
        self.add_cell(f"{cell}_ASAP7_75t_L", pins)
        return output

    def register_reach(self, inst, gated, cache):
        # Registers, gated registers, macros and outputs behind a cell
        layout = self.layout
        if inst in cache:
            return cache[inst]
        found = set()
        seen = set()
        stack = list(layout.outputs_of(inst))
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in layout.loads.get(net, []):
                if not load:
                    found.add("port:" + pin)
                elif load in layout.macros:
                    found.add(load)
                elif layout.kind(load) == "flop":
                    if pin not in SCAN_PINS:
                        found.add(register_key(load).replace("\\", ""))
                elif layout.kind(load) == "gate":
                    if pin not in SCAN_PINS:
                        found |= gated.get(load, set())
                else:
                    stack.extend(layout.outputs_of(load))
        cache[inst] = found
        return found

    def entry_cut(self, name, target, reset, gated, cache):
        # Find where a result table bit takes the local write: an input pin
        # of the bit's own cone that, forced to 0 or 1, makes D the target
        # (rst_n to set, 0 to clear). Pins on the reset net are passed over,
        # so that the reset path keeps its cells.
        layout = self.layout
        register = layout.registers[name.replace("[", "\\[").replace("]", "\\]")]
        data = layout.netlist.insts[register][1]["D"]
        head = self.sink_head((register, "D"))
        resets = (reset, ~reset & MASK)
        options = []
        if target == 0:
            options.append((1, CUT_LEVELS + 1, head, self.point_net(head), "clear"))
        frontier = [(self.point_net(head), 1)]
        seen = set()
        while frontier:
            net, level = frontier.pop(0)
            if level > CUT_LEVELS or net not in layout.driver or layout.source_of(net) is not None:
                continue
            inst = layout.driver[net][0]
            if inst in seen or layout.kind(inst) != "logic":
                continue
            seen.add(inst)
            if self.register_reach(inst, gated, cache) != {name}:
                continue
            region = layout.fanout(layout.outputs_of(inst))
            for pin, other in sorted(layout.netlist.insts[inst][1].items()):
                if layout.direction(inst, pin) != "input" or other not in layout.signature:
                    continue
                frontier.append((other, level + 1))
                if layout.signature[other] in resets:
                    continue
                for value in (0, MASK):
                    try:
                        result = layout.evaluate({}, [data], region, {(inst, pin): value})[data]
                    except KeyError:
                        continue
                    if result != target:
                        continue
                    if value == 0:
                        options.append((1, level, (inst, pin), other, "clear"))
                        continue
                    inverse = self.inverse_of(other, (inst, pin))
                    if inverse is not None:
                        options.append((1, level, (inst, pin), inverse, "set"))
                    else:
                        options.append((2, level, (inst, pin), other, "or"))
        if not options:
            return head, self.point_net(head), "reset"
        _, _, sink, net, form = min(options, key=lambda option: (option[0], option[1]))
        return sink, net, form

    def inverse_of(self, net, sink):
        # The input of the inverter that drives a net, else the nearest net of its inverse
        layout = self.layout
        if net in layout.driver:
            inst = layout.driver[net][0]
            if layout.netlist.insts[inst][0].startswith("INV"):
                return layout.netlist.insts[inst][1]["A"]
        found = [other for other in self.by_value.get(~layout.signature[net] & MASK, [])
                 if not self.is_buffer(layout.driver[other][0])]
        if not found:
            return None
        return self.nearest(found, self.locations.get(sink[0]))

    def structured(self):
        layout = self.layout
        self.resimulate()
        self.targets = self.targets_of()
        self.current = self.points()
        log(f"{len(self.current)} compare points differ before the patch")
        self.start_edit(set())
        self.by_value = {}
        for net, value in layout.signature.items():
            if net in layout.driver and layout.kind(layout.driver[net][0]) != "gate":
                self.by_value.setdefault(value, []).append(net)
        state = self.state
        ports = {port: layout.signature[net] for port, net in layout.port_nets.items() if net in layout.signature}
        reset = ports["rst_n"]

        # Tracker pop of a KEY at the head of the event queue
        head_valid = 0
        for bit in range(4):
            head_valid |= state(f"u_events.count[{bit}]")
        key = ~state("u_events.entry[37]") & ~state("u_events.entry[36]") & ~state("u_events.entry[35]") & MASK
        counts = [state(f"u_lookup.request_count[{bit}]") for bit in range(4)]
        outstanding = [state(f"u_lookup.outstanding[{bit}]") for bit in range(6)]
        request_full = counts[3] & ~counts[2] & ~counts[1] & ~counts[0] & MASK
        outstanding_full = outstanding[5] & MASK
        for bit in range(5):
            outstanding_full &= ~outstanding[bit]
        pop = head_valid & ~(key & (request_full | outstanding_full)) & MASK
        key_pop = pop & key
        tracker = self.near_register("u_tracker.doc_overflowed")
        key_pop_net = self.net_of(key_pop, "the key pop", tracker)
        overflowed_n = self.register_qn("u_tracker.doc_overflowed")
        overflowed = self.net_of(state("u_tracker.doc_overflowed"), "doc_overflowed", tracker, overflowed_n)

        # Gate the request-full product of the hold term with "not overflowed",
        # in every gate that forms the term or its inverse
        blocked = request_full | outstanding_full
        holds = self.by_value.get(blocked, []) + self.by_value.get(~blocked & MASK, [])
        holds = [net for net in holds if not self.is_buffer(layout.driver[net][0])]
        if not holds:
            raise RuntimeError("no layout net carries the blocked-key term")
        gated_full = {}
        for net in holds:
            hold, kind = self.driver_kind(net)
            pins = layout.netlist.insts[hold][1]
            products = {}
            for pin in sorted(pins):
                if kind.startswith("AO") and re.fullmatch(r"[A-D]\d?", pin):
                    products.setdefault(pin[0], []).append(pin)
                elif re.match(r"N?OR\d", kind) and re.fullmatch(r"[A-D]", pin):
                    products[pin] = [pin]
            product = None
            for group in products.values():
                value = MASK
                for pin in group:
                    value &= layout.signature[pins[pin]]
                if value == request_full:
                    product = group
            if product is None:
                raise RuntimeError(f"the blocked-key term comes from {kind} {hold}, not from the request-full product")
            term = pins[product[0]]
            if term not in gated_full:
                gated_full[term] = self.gate("AND2x2", A=term, B=overflowed_n)
            self.connect((hold, product[0]), gated_full[term])
        self.notes.append(f"blocked-key term: {len(holds)} gates, {len(gated_full)} request-full products gated")

        # Move the request FIFO's pins on the key pop to the gated write
        write = self.gate("AND2x2", A=key_pop_net, B=overflowed_n)
        write_n = self.gate("NAND2x1", A=key_pop_net, B=overflowed_n)
        gated = {}
        for register, inst in layout.registers.items():
            gate_inst = layout.clock_gate_of(inst)
            if gate_inst is not None:
                gated.setdefault(gate_inst, set()).add(register.replace("\\", ""))
        fifo = re.compile(r"u_lookup\.(request\[|write_pointer|request_count)")
        family = {net: True for net in self.by_value.get(key_pop, [])}
        family.update({net: False for net in self.by_value.get(~key_pop & MASK, [])})

        # Synthesis can fold the key pop into the write slot's decode, so that
        # no net of the pop reaches some FIFO enables. Take in every net that
        # implies the pop, or whose inverse does, and whose driver has no input
        # that does: gating such a net with "not overflowed" gates the pop.
        implied = {}
        for value, nets in self.by_value.items():
            for net in nets:
                if value and value & ~key_pop & MASK == 0:
                    implied[net] = True
                elif ~value & MASK and ~value & ~key_pop & MASK == 0:
                    implied[net] = False
        for net, true in implied.items():
            inst = layout.driver[net][0]
            if net in family or layout.kind(inst) != "logic":
                continue
            inputs = [input for pin, input in layout.netlist.insts[inst][1].items()
                      if layout.direction(inst, pin) == "input"]
            if not any(input in implied for input in inputs):
                family[net] = true
        folded = {}
        cache = {}
        cuts = []
        for net, true in sorted(family.items()):
            for inst, pin in layout.loads.get(net, []):
                if not inst or (layout.kind(inst) in ("flop", "gate") and pin in SCAN_PINS):
                    continue
                if layout.kind(inst) != "logic":
                    continue
                registers = self.register_reach(inst, gated, cache)
                in_fifo = {register for register in registers if fifo.match(register)}
                if registers and in_fifo == registers:
                    cuts.append((inst, pin, true))
                elif in_fifo and not re.match(r"(BUF|HB|INV)", layout.netlist.insts[inst][0]):
                    raise RuntimeError(f"{inst} mixes request FIFO and other registers behind the key pop")
        covered = {inst for inst, _, _ in cuts if re.match(r"(BUF|HB|INV)", layout.netlist.insts[inst][0])}
        cuts = [cut for cut in cuts if layout.driver.get(layout.netlist.insts[cut[0]][1][cut[1]], ("",))[0] not in covered]
        for inst, pin, true in cuts:
            net = layout.netlist.insts[inst][1][pin]
            if layout.signature[net] in (key_pop, ~key_pop & MASK):
                self.connect((inst, pin), write if true else write_n)
                continue
            if net not in folded:
                folded[net] = (self.gate("AND2x2", A=net, B=overflowed_n) if true
                               else self.gate("OR2x2", A=net, B=overflowed))
            self.connect((inst, pin), folded[net])
        self.notes.append(f"request FIFO: {len(cuts)} pins moved to the gated write, "
                          f"{len(folded)} of them behind a net that folds the pop into other terms")

        # Nets of the reset tree, through buffers and inverters to rst_n
        def reset_tree(net):
            while net != layout.port_nets["rst_n"]:
                if net not in layout.driver or not re.match(r"(BUF|HB|INV)", layout.netlist.insts[layout.driver[net][0]][0]):
                    return False
                net = layout.netlist.insts[layout.driver[net][0]][1]["A"]
            return True

        # Predecode the local write's tag
        local_n = self.gate("NAND2x1", A=key_pop_net, B=overflowed)
        lookup = self.near_register("u_lookup.table_valid[0]")
        tag_n = [self.register_qn(f"u_tracker.tag[{bit}]") for bit in range(5)]
        tag = [self.net_of(state(f"u_tracker.tag[{bit}]"), f"tag[{bit}]", lookup, tag_n[bit]) for bit in range(5)]
        low_n = []
        for value in range(4):
            bits = [tag[bit] if (value >> bit) & 1 else tag_n[bit] for bit in range(2)]
            low_n.append(self.gate("NAND2x1", A=bits[0], B=bits[1]))
        high_n = []
        for value in range(8):
            bits = [tag_n[bit + 2] if (value >> bit) & 1 else tag[bit + 2] for bit in range(3)]
            high_n.append(self.gate("OR4x1", A=local_n, B=bits[0], C=bits[1], D=bits[2]))

        # Set valid and clear redact at the local tag, each at the pin nearest
        # its D that can take the local write on its own
        reset_nets = [net for net in self.by_value.get(reset, []) if reset_tree(net)] or [layout.port_nets["rst_n"]]
        for entry in range(32):
            low, high = low_n[entry % 4], high_n[entry // 4]
            select = None
            for name, target in ((f"u_lookup.table_valid[{entry}]", reset), (f"u_lookup.table_redact[{entry}]", 0)):
                sink, net, form = self.entry_cut(name, target, reset, gated, cache)
                if form in ("or", "reset") and select is None:
                    select = self.gate("NOR2x1", A=low, B=high)
                if form == "clear":
                    self.connect(sink, self.gate("OA21x2", A1=low, A2=high, B=net))
                elif form == "set":
                    self.connect(sink, self.gate("OAI21x1", A1=low, A2=high, B=net))
                elif form == "or":
                    self.connect(sink, self.gate("OR2x2", A=net, B=select))
                else:
                    reset_net = self.nearest(reset_nets, self.locations.get(sink[0]))
                    self.connect(sink, self.gate("AO21x1", A1=select, A2=reset_net, B=net))
                self.notes.append(f"{name}: local write at {sink[0]} {sink[1]} ({form})")

        # B3: the value exit, the string state and the blank term
        blanker = self.near_register("u_blanker.b3_last")
        moves = state("u_blanker.b3_valid") & ~(state("u_blanker.out_valid") & ~ports["m_axis_tready"]) & MASK
        moves_net = self.net_of(moves, "b3_moves", blanker)
        moves_n = self.net_of(~moves & MASK, "not b3_moves", blanker, moves_net)
        error_fill = self.base_wire("u_blanker.error_fill")
        string = self.net()
        inside_n = string
        for byte in range(8):
            close_n = self.register_qn(f"u_blanker.b3_close[{byte}]")
            mask_n = self.register_qn(f"u_blanker.b3_overflow_mask[{byte}]")
            keep_n = self.register_qn(f"u_blanker.b3_keep[{byte}]")
            scalar_n = self.register_qn(f"u_blanker.b3_scalar[{byte}]")
            open_n = self.register_qn(f"u_blanker.b3_open_quote[{byte}]")
            close_quote_n = self.register_qn(f"u_blanker.b3_close_quote[{byte}]")

            # Tie the mask's base loads, the blank term's, to "no overflow" through the tie cell later
            bits = {f"u_blanker.m_axis_tdata[{bit}]" for bit in range(8 * byte, 8 * byte + 8)}
            sinks = self.functional_sinks(mask_n)
            if not sinks:
                raise RuntimeError(f"b3_overflow_mask[{byte}] has no load")
            for sink in sinks:
                reach = {str(sink)}
                if sink[0] and layout.kind(sink[0]) == "logic":
                    reach = self.register_reach(sink[0], gated, cache)
                if not reach <= bits:
                    raise RuntimeError(f"b3_overflow_mask[{byte}] reaches {sorted(reach - bits)[:3]}")
                self.connect(sink, "1")

            # Gate every load of the CLOSE bit
            exit_n = self.gate("OR2x2", A=close_n, B=self.gate("INVx1", A=mask_n))
            for sink in self.functional_sinks(close_n):
                self.connect(sink, exit_n)

            # String bytes, quotes included
            part = self.gate("NAND2x1", A=inside_n, B=open_n)
            if byte < 7:
                inside_n = self.gate("NAND2x1", A=part, B=close_quote_n)
            else:
                inside = self.gate("AND2x2", A=part, B=close_quote_n)

            # Add the blank term at the fill select of the byte's data bits, the
            # net of "error or blank" or its inverse. The select's driver moves to
            # a new net, and the new term drives the old one.
            keep_mask = self.gate("NOR2x1", A=keep_n, B=mask_n)
            scalar = self.gate("INVx1", A=scalar_n)
            fill_select = error_fill | self.base_wire(f"u_blanker.blank[{byte}]")
            selects = [(net, False) for net in self.by_value.get(fill_select, [])]
            selects += [(net, True) for net in self.by_value.get(~fill_select & MASK, [])]
            selects = [(net, inverted) for net, inverted in selects if not self.is_buffer(layout.driver[net][0])]
            nets = [net for net, _ in selects]
            selects = [(net, inverted) for net, inverted in selects
                       if not any(other != net and net in layout.fanout([other]) for other in nets)]
            reach = set()
            for net, _ in selects:
                reach |= self.register_reach(layout.driver[net][0], gated, cache)
            if not selects:
                raise RuntimeError(f"byte {byte} has no net of its fill select")
            if reach != bits:
                raise RuntimeError(f"the fill selects of byte {byte} reach {len(reach & bits)} of its bits "
                                   f"and {len(reach - bits)} other registers")
            for select, inverted in selects:
                driver, pin = layout.driver[select]
                old = self.net()
                self.connect((driver, pin), old)
                if inverted:
                    blank_n = self.gate("AOI22x1", A1=keep_mask, A2=part, B1=keep_mask, B2=scalar)
                    self.add_cell("AND2x2_ASAP7_75t_L", {"A": old, "B": blank_n, "Y": select})
                else:
                    self.add_cell("AO221x1_ASAP7_75t_L", {"A1": keep_mask, "A2": part, "B1": keep_mask, "B2": scalar,
                                                          "C": old, "Y": select})

        # The new flop: loaded when B3 moves, cleared at tlast and in reset
        try:
            not_resets = [net for net in self.nets_of(~reset & MASK, "not rst_n", blanker) if reset_tree(net)]
        except RuntimeError:
            not_resets = []
        if not_resets:
            not_reset = not_resets[0]
        else:
            not_reset = self.gate("INVx1", A=self.nearest(reset_nets, blanker))
        last_n = self.register_qn("u_blanker.b3_last")
        next_n = self.gate("NAND2x1", A=last_n, B=inside)
        keep = self.gate("AO22x1", A1=moves_net, A2=next_n, B1=moves_n, B2=string)
        data = self.gate("NOR2x1", A=not_reset, B=keep)
        name = self.patched.registers["u_blanker.b3_in_string"]
        master, pins = self.patched.netlist.insts[name]
        siblings = [self.layout.registers[other] for other, other_name in self.patched.registers.items()
                    if other in self.layout.registers and self.patched.netlist.insts[other_name][1]["CLK"] == pins["CLK"]]
        self.flops.append([name, master, data, string, siblings])
        layout.netlist.insts[name] = (master, {"QN": string, "D": "0"})
        self.journal.append(("inst", name))
        self.connect((name, "D"), data)
        self.notes.append(f"new register {name}")

        self.resimulate()
        self.current = self.points()
        log(f"the patch has {len(self.new_cells)} cells and {len(self.flops)} flop, "
            f"{len(self.edits)} pins moved, {len(self.current)} compare points differ")
        return not self.current

    def remap(self, liberty, work):
        # Map the new cells again as one block with ABC, which folds the
        # inverters and two-input gates of copied cones into complex cells
        layout = self.layout
        names = {name for name, _, _ in self.new_cells}
        produced = {}
        for name, master, connections in self.new_cells:
            for pin, net in connections.items():
                if layout.cells[master]["pins"].get(pin) == "output":
                    produced[net] = name
        # Edits of the new cells' own pins are in their connections already
        self.edits = [edit for edit in self.edits if edit[0] not in names]
        used_outside = {net for _, _, net in self.edits if net in produced}
        inputs = sorted({net for _, master, connections in self.new_cells for pin, net in connections.items()
                         if layout.cells[master]["pins"].get(pin) != "output" and net not in produced
                         and net not in ("0", "1")})
        outputs = sorted(used_outside)
        if not self.new_cells:
            return
        port = {net: f"in_{number}" for number, net in enumerate(inputs)}
        port.update({net: f"out_{number}" for number, net in enumerate(outputs)})
        wire = {}

        def name_of(net):
            if net in ("0", "1"):
                return f"1'b{net}"
            if net in port:
                return port[net]
            return wire.setdefault(net, f"w_{len(wire)}")

        lines = [f"module eco_patch ({', '.join(port[net] for net in inputs + outputs)});"]
        lines += [f"  input {port[net]};" for net in inputs]
        lines += [f"  output {port[net]};" for net in outputs]
        body = []
        for name, master, connections in self.new_cells:
            pins = ", ".join(f".{pin}({name_of(net)})" for pin, net in sorted(connections.items()))
            body.append(f"  {master} {name} ({pins});")
        lines += [f"  wire {wire_name};" for wire_name in wire.values()]
        lines += body + ["endmodule"]
        with open(f"{work}/patch_cells.v", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        reads = " ".join(f"read_liberty -overwrite -ignore_miss_func {path};" for path in liberty)
        mapping = " ".join(f"-liberty {path}" for path in liberty)
        dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
        script = (f"{reads} read_verilog {work}/patch_cells.v; hierarchy -top eco_patch; flatten; "
                  f"opt -purge; techmap; opt -purge; abc {mapping} {dont_use}; opt_clean -purge; "
                  f"write_verilog -noattr -noexpr -nohex -nodec {work}/patch_mapped.v")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"yosys could not map the patch: {result.stderr[-2000:]}")
        mapped = Netlist(f"{work}/patch_mapped.v", layout.cells)
        back = {value: net for net, value in port.items()}
        nets = {}

        def layout_net(net):
            net = mapped.resolve(net)
            if net in back:
                return back[net]
            if net in ("0", "1"):
                return net
            if net not in nets:
                nets[net] = self.net()
            return nets[net]

        # Replace the cells, and send outputs that ABC tied to an input or a constant straight there
        for name in names:
            del layout.netlist.insts[name]
        renamed = {}
        for net in outputs:
            resolved = mapped.resolve(port[net])
            if resolved != port[net]:
                renamed[net] = layout_net(resolved)
        self.new_cells = []
        for name, (master, pins) in mapped.insts.items():
            self.add_cell(master, {pin: layout_net(net) for pin, net in pins.items()})
        self.edits = [(inst, pin, renamed.get(net, net)) for inst, pin, net in self.edits]
        for inst, pin, net in self.edits:
            if inst:
                layout.netlist.insts[inst][1][pin] = net
            else:
                layout.port_nets[pin] = net
        self.resimulate()
        self.current = self.points()
        log(f"ABC mapped the patch to {len(self.new_cells)} cells")
        return not self.current

    def point_pairs(self):
        # Each compare point's net in the patched netlist and in the layout
        patched, layout = self.patched, self.layout
        pairs = {}
        for key, name in patched.registers.items():
            if key in layout.registers:
                layout_name = layout.registers[key]
                pairs[(layout_name, "D")] = (patched.netlist.insts[name][1]["D"], layout.netlist.insts[layout_name][1]["D"])
        for gate, layout_gate in self.gate_map.items():
            pairs[(layout_gate, "ENA")] = (patched.netlist.insts[gate][1]["ENA"], layout.netlist.insts[layout_gate][1]["ENA"])
        for port, direction in patched.netlist.ports.items():
            if direction == "output" and not self.ignored_port(port):
                pairs[("", port)] = (patched.port_nets[port], layout.port_nets[port])
        for name, master in patched.macros.items():
            cell = patched.cells[master]
            for pin, net in patched.netlist.insts[name][1].items():
                if cell["pins"].get(base_pin(pin)) == "input" and base_pin(pin) not in cell["clocks"]:
                    pairs[(name, pin)] = (net, layout.netlist.insts[name][1][pin])
        return pairs

    def exact_check(self, liberty, work):
        # Prove the compare points equal with ABC, and return the states in which they are not
        work = os.path.abspath(work)
        sinks = sorted(self.point_pairs().items())
        sources = {}

        def export(design, side, path):
            outputs = [pair[side] for _, pair in sinks]
            cells = []
            inputs = set()
            seen = set()
            stack = list(outputs)
            while stack:
                net = stack.pop()
                if net in seen or net in ("0", "1"):
                    continue
                seen.add(net)
                source = design.source_of(net)
                if source is not None:
                    inputs.add(net)
                    sources.setdefault(source, f"s_{len(sources)}")
                    continue
                inst, pin = design.driver[net]
                cells.append(inst)
                for other_pin, other in design.netlist.insts[inst][1].items():
                    if design.direction(inst, other_pin) == "input":
                        stack.append(other)
            return outputs, sorted(set(cells)), inputs

        parts = [export(self.patched, 0, "gold"), export(self.layout, 1, "gate")]
        names = sorted(sources.values(), key=lambda name: int(name[2:]))
        for (outputs, cells, inputs), design, module in zip(parts, (self.patched, self.layout), ("gold", "gate")):
            wires = {}

            def name_of(net):
                if net in ("0", "1"):
                    return f"1'b{net}"
                if net in inputs:
                    return sources[design.source_of(net)]
                return wires.setdefault(net, f"w_{len(wires)}")

            body = []
            for inst in cells:
                master, pins = design.netlist.insts[inst]
                connections = ", ".join(f".{pin}({name_of(net)})" for pin, net in sorted(pins.items())
                                        if design.direction(inst, pin) == "input" or net in wires or True)
                body.append(f"  {master} c_{len(body)} ({connections});")
            assigns = [f"  assign p_{number} = {name_of(net)};" for number, net in enumerate(outputs)]
            ports = names + [f"p_{number}" for number in range(len(outputs))]
            with open(f"{work}/check_{module}.v", "w") as handle:
                handle.write(f"module {module} ({', '.join(ports)});\n")
                handle.write("".join(f"  input {name};\n" for name in names))
                handle.write("".join(f"  output p_{number};\n" for number in range(len(outputs))))
                handle.write("".join(f"  wire {wire};\n" for wire in wires.values()))
                handle.write("\n".join(body + assigns) + "\nendmodule\n")
        count = len(sinks)
        with open(f"{work}/check_miter.v", "w") as handle:
            ports = names + [f"d_{number}" for number in range(count)]
            handle.write(f"module miter ({', '.join(ports)});\n")
            handle.write("".join(f"  input {name};\n" for name in names))
            handle.write("".join(f"  output d_{number};\n  wire a_{number}, b_{number};\n"
                                 f"  assign d_{number} = a_{number} ^ b_{number};\n" for number in range(count)))
            for module, side in (("gold", "a"), ("gate", "b")):
                connections = ", ".join([f".{name}({name})" for name in names] +
                                        [f".p_{number}({side}_{number})" for number in range(count)])
                handle.write(f"  {module} u_{module} ({connections});\n")
            handle.write("endmodule\n")
        reads = " ".join(f"read_liberty -overwrite -ignore_miss_func {path};" for path in liberty)
        script = (f"{reads} read_verilog {work}/check_gold.v {work}/check_gate.v {work}/check_miter.v; "
                  f"hierarchy -top miter; flatten; techmap; opt -fast; aigmap; "
                  f"write_aiger -map {work}/check.map {work}/check.aig")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"yosys could not build the check: {result.stderr[-2000:]}")
        result = subprocess.run(["yosys-abc", "-c", f"&r {work}/check.aig; &st; &fraig -x -C 2000; &sat -a -z -v -C 2000; "
                                 f"&put; write_cex -n {work}/check.cex"], capture_output=True, text=True, cwd=work)
        if result.returncode != 0:
            raise RuntimeError(f"ABC could not check the patch: {result.stderr[-2000:]}")
        order = {}
        with open(f"{work}/check.map") as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "input":
                    order[int(fields[1])] = fields[3]
        back = {name: source for source, name in sources.items()}
        examples = []
        failing = []
        if os.path.exists(f"{work}/check.cex"):
            with open(f"{work}/check.cex") as handle:
                for line in handle:
                    match = re.match(r"# CEX for output (\d+)", line)
                    if match:
                        examples.append({})
                        failing.append(sinks[int(match.group(1))][0])
                        continue
                    match = re.match(r"pi(\d+)@0=([01])", line.strip())
                    if match and examples:
                        name = order.get(int(match.group(1)))
                        if name in back:
                            examples[-1][back[name]] = int(match.group(2))
            os.remove(f"{work}/check.cex")
        # An output that the solver gives up on counts as a difference
        undecided = re.search(r"Undef calls\s+(\d+)", result.stdout)
        if undecided is None or int(undecided.group(1)) > 0:
            failing.append(("", "undecided by ABC"))
        return examples, failing, result.stdout

    def sweep(self):
        # Drop the logic that drives nothing now, new cells included
        layout = self.layout
        removed = set()
        changed = True
        while changed:
            changed = False
            layout.rebuild()
            for name, (master, pins) in list(layout.netlist.insts.items()):
                if layout.kind(name) != "logic" or master.startswith("TIE"):
                    continue
                if any(layout.loads.get(net) for net in layout.outputs_of(name)):
                    continue
                del layout.netlist.insts[name]
                removed.add(name)
                changed = True
        kept = {name for name, _, _ in self.new_cells} - removed
        self.new_cells = [cell for cell in self.new_cells if cell[0] in kept]
        self.edits = [edit for edit in self.edits if not edit[0] or edit[0] in layout.netlist.insts]
        used = {net for _, _, connections in self.new_cells for net in connections.values()}
        used |= {edit[2] for edit in self.edits} | {entry[3] for entry in self.flops}
        self.new_nets = [net for net in self.new_nets if net in used]
        return len(removed - {name for name in removed if name.startswith("eco_cell_")})


def word_script(files, macros, cell_libraries, top, out):
    # Synthesis as the flow's up to its clock gates, with every name kept
    blackboxes = " ".join(f"--blackboxed-module {os.path.basename(path)[:-4]}" for path in macros)
    return " ".join([f"read_liberty -lib {path};" for path in cell_libraries + macros] + [
        f"read_slang -D SYNTHESIS --top {top} --compat=vcs --ignore-assertions {blackboxes} {' '.join(files)};",
        "setattr -unset init;", f"hierarchy -check -top {top};",
        f"synth -flatten -top {top} -noabc -run :fine;", f"synth -top {top} -noabc -run fine:check;",
        "chformal -remove;", "delete t:$print;", "splitnets;", "rename -wire t:*DFF*;", "opt_clean;",
        f"write_verilog -noattr -noexpr -nohex -nodec {out}"])


def liberty_cells(paths):
    return add_yosys_cells(read_liberty(paths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesised netlist of the new RTL")
    parser.add_argument("--old-rtl", nargs="+", required=True, help="RTL files of the layout's revision")
    parser.add_argument("--new-rtl", nargs="+", required=True, help="RTL files of the patched revision")
    parser.add_argument("--top", default="jre_lane")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--locations", required=True, help="instance locations of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="regular expressions of outputs that only the layout drives")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--method", choices=("structure", "search"), default="structure",
                        help="the revision's own cut points, or a search of the compare points")
    args = parser.parse_args()

    # Name every RTL wire of both revisions in a netlist of Yosys's own gates
    work = os.path.dirname(os.path.abspath(args.out))
    macros = [path for path in args.liberty if os.path.basename(path).startswith("fake")]
    # The SRAM wrappers instantiate a clock gate of the kit
    gate_libraries = [path for path in args.liberty if "_SEQ_" in path]
    runs = []
    for label, files in (("old", args.old_rtl), ("new", args.new_rtl)):
        runs.append(subprocess.Popen(["yosys", "-q", "-l", f"{work}/words_{label}.log", "-p",
                                      word_script(files, macros, gate_libraries, args.top, f"{work}/words_{label}.v")],
                                     stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL))
    if any(run.wait() != 0 for run in runs):
        log(f"ERROR Yosys could not read the RTL, see {work}/words_old.log and words_new.log")
        return 1
    log("wrote the word-level netlists of both revisions")

    # Read the netlists and the cell places
    cells = liberty_cells(args.liberty)
    log(f"read {len(cells)} Liberty cells")
    locations = {}
    with open(args.locations) as handle:
        for line in handle:
            name, x, y = line.split()
            locations[name] = (float(x), float(y))
    logic_liberty = [path for path in args.liberty if "_SEQ_" not in path and not os.path.basename(path).startswith("fake")]

    # Find a patch, prove it, and search again with each counterexample among
    # the patterns until the proof holds
    examples = []
    swept = 0
    for attempt in range(1, ATTEMPTS + 1):
        patched = Design(Netlist(args.patched, cells), cells, "patched")
        old = Design(Netlist(f"{work}/words_old.v", cells), cells, "old")
        new = Design(Netlist(f"{work}/words_new.v", cells), cells, "new")
        layout = Design(Netlist(args.layout, cells), cells, "layout")
        if attempt == 1:
            log(f"patched netlist {len(patched.netlist.insts)} cells, {len(patched.registers)} registers; "
                f"layout {len(layout.netlist.insts)} cells, {len(layout.registers)} registers")
        missing = [key for key in layout.registers if key not in patched.registers]
        if missing:
            log(f"ERROR {len(missing)} registers of the layout are gone from the patched netlist: {missing[:5]}")
            return 1
        patterns = make_patterns(args.seed, examples)
        for design in (patched, old, new):
            design.simulate(patterns)
            design.add_aliases()
        patch = Patch(patched, old, new, layout, locations, args.ignore_ports, patterns)
        conflicts = patch.match_gates()
        if conflicts:
            log(f"ERROR {len(conflicts)} registers change their clock gate: {conflicts[:5]}")
            return 1
        log(f"round {attempt}: {len(patch.gate_map)} clock gates paired, {len(examples)} counterexamples replayed")

        # Build the revision's patch at its cut points, and prove it or stop
        if args.method == "structure":
            try:
                matched = patch.structured()
            except RuntimeError as error:
                log(f"ERROR a cut point of the patch is not where the revision expects it: {error}")
                return 1
            if not matched:
                log(f"ERROR {len(patch.current)} compare points still differ: {sorted(patch.current)[:5]}")
                return 1
            found, failing, report = patch.exact_check(logic_liberty, work)
            if failing:
                log(f"ERROR ABC finds {len(failing)} compare points that differ, first {failing[0][0] or 'port'} {failing[0][1]}")
                return 1
            log(f"ABC proves all {len(patch.point_pairs())} compare points equal to the patched netlist")
            break

        if not patch.run():
            log(f"ERROR {len(patch.current)} compare points still differ: {sorted(patch.current)[:5]}")
            return 1
        swept = patch.sweep()
        if not patch.remap([path for path in logic_liberty if "_LVT_" in path], work):
            log(f"ERROR the mapped patch leaves {len(patch.current)} compare points differing")
            return 1
        patch.sweep()
        found, failing, report = patch.exact_check(logic_liberty, work)
        if not failing:
            log(f"ABC proves all {len(patch.point_pairs())} compare points equal to the patched netlist")
            break
        log(f"ABC finds {len(failing)} compare points that differ, first {failing[0][0] or 'port'} {failing[0][1]}")
        examples = (examples + found)[:512]
    else:
        log(f"ERROR the patch is not proved after {ATTEMPTS} searches")
        return 1
    for note in patch.notes:
        log(note)
    log(f"every compare point matches: {len(patch.new_cells)} new cells, {swept} layout cells to sweep, "
        f"{len(patch.flops)} new registers, {len(patch.new_nets)} new nets, {len(patch.edits)} pins reconnected")

    # Tie constant inputs to tie cells of the patch's own. A load added to the
    # layout's tie net would reroute that net, which the base lane may route on
    # M6, and M6 must keep the base's shapes.
    ties = {}
    wanted = {net for _, _, connections in patch.new_cells for net in connections.values()}
    wanted |= {net for _, _, net in patch.edits}
    for value, master, pin in (("1", "TIEHIx1_ASAP7_75t_L", "H"), ("0", "TIELOx1_ASAP7_75t_L", "L")):
        if value in wanted:
            ties[value] = patch.net()
            patch.new_cells.append((f"eco_cell_{len(patch.new_cells) + 1}", master, {pin: ties[value]}))
            log(f"constant {value} from a new {master}")
    for name, master, connections in patch.new_cells:
        for pin, net in connections.items():
            if net in ("0", "1"):
                connections[pin] = ties[net]
    edits = [(inst, pin, ties.get(net, net)) for inst, pin, net in patch.edits]

    # Write the edits as Tcl lists
    def quoted(text):
        return "{" + text + "}"

    flop_names = {entry[0] for entry in patch.flops}
    with open(args.out, "w") as handle:
        handle.write("# Edits written by flow/lane/eco_cones.py\n")
        handle.write("set eco_nets [list " + " ".join(quoted(net) for net in patch.new_nets) + "]\n")
        handle.write("set eco_cells {}\n")
        for name, master, connections in patch.new_cells:
            pins = " ".join(f"{pin} {quoted(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"lappend eco_cells [list {name} {master} [list {pins}]]\n")
        handle.write("set eco_flops {}\n")
        for inst, master, data, output, siblings in patch.flops:
            handle.write(f"lappend eco_flops [list {quoted(inst)} {master} {quoted(output)} "
                         f"[list {' '.join(quoted(sibling) for sibling in siblings)}]]\n")
        handle.write("set eco_edits {}\n")
        for inst, pin, net in edits:
            handle.write(f"lappend eco_edits [list {quoted(inst)} {quoted(pin)} {quoted(net)}]\n")
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
