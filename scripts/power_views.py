# Readers for the power scripts
import gzip
import json
import re
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode(errors="replace")


# Liberty

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
GROUP_START = re.compile(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
ATTRIBUTE = re.compile(r"\b(direction|function|state_function|capacitance|clock)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name, library, voltage, farads, macro):
        self.name = name
        self.library = library
        self.voltage = voltage
        self.farads = farads
        self.macro = macro
        self.pins = {}
        self.buses = set()
        self.sequential = False
        self.gate = False

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin["clock"]]


def parse_cell(cell, text):
    depth = 0
    pin = None
    pin_depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        if depth == 1:
            group = GROUP_START.match(stripped)
            if group:
                pin = {"direction": None, "function": None, "capacitance": 0.0, "clock": False}
                cell.pins[group[2]] = pin
                if group[1] == "bus":
                    cell.buses.add(group[2])
                pin_depth = 2
            elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped):
                cell.sequential = True
            elif re.match(r"(statetable|clock_gating_integrated_cell)\b", stripped):
                cell.gate = True
        elif pin is not None and depth == pin_depth:
            for key, value in ATTRIBUTE.findall(stripped):
                if key == "capacitance":
                    pin["capacitance"] = float(value)
                elif key == "clock":
                    pin["clock"] = value.strip() == "true"
                elif key == "state_function":
                    pin["function"] = pin["function"] or value.strip()
                else:
                    pin[key] = value.strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
    return cell


def read_liberty(paths, wanted, macro_paths=()):
    """Cells of the netlist from the run's Liberty files; the first file that defines a cell wins."""
    cells = {}
    macro_paths = {str(path) for path in macro_paths}
    for path in paths:
        text = read_text(path)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        farads = float(load_unit[1]) * {"ff": 1e-15, "pf": 1e-12}[load_unit[2].lower()] if load_unit else 1e-15
        starts = [(match.start(), match[1]) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = Cell(name, str(path), float(voltage[1]) if voltage else None, farads, str(path) in macro_paths)
            cells[name] = parse_cell(cell, text[start:end])
    return cells


# Liberty functions as Python expressions on bit vectors

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text, pins):
    """A lambda of (values, mask) for a Liberty function, with NOT, XOR, AND and OR binding in that order."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise InputError(f"cannot read the Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise InputError(f"unbalanced Liberty function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(mask ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        elif token in pins:
            result = f"values[{token!r}]"
        else:
            raise InputError(f"unknown pin {token} in the Liberty function {text!r}")
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise InputError(f"cannot read the Liberty function {text!r}")
    return eval(f"lambda values, mask: {expression}")


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def bit_names(self, cells):
        """Name each pin bit as the timer does, with an index on bus pins."""
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            named = {}
            for pin, nets in instance.pins.items():
                if len(nets) > 1 or (cell is not None and pin in cell.buses):
                    for index, net in enumerate(nets):
                        named[f"{pin}[{index}]"] = net
                else:
                    named[pin] = nets[0] if nets else None
            instance.pins = named


def read_verilog(path):
    text = read_text(path)
    text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
    tokens = [escaped or word or number or symbol for escaped, word, number, symbol in VERILOG_TOKEN.findall(text)]
    netlist = Netlist()
    ranges = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            raise InputError(f"{path}: expected {symbol!r} at {' '.join(tokens[max(0, position - 5):position + 5])}")
        position += 1

    def bits_of(name):
        if name in ranges:
            high, low = ranges[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(low, high + step, step)]
        return [name]

    def constant(token):
        match = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
        if not match:
            return [f"1'b{int(token) & 1}"]
        width = int(match[1])
        value = int(match[3].replace("_", "").replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10, "o": 8}[match[2].lower()])
        return [f"1'b{(value >> index) & 1}" for index in range(width)]

    def expression():
        """Bits of a connection, least significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                parts.append(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return [bit for part in reversed(parts) for bit in part]
        position += 1
        if token[0].isdigit():
            return constant(token)
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
            else:
                low = high
            expect("]")
            step = 1 if high >= low else -1
            return [f"{token}[{index}]" for index in range(low, high + step, step)]
        return bits_of(token)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.module = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if span:
                        ranges[name] = span
                    if token != "wire":
                        for bit in bits_of(name):
                            netlist.ports[bit] = token
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif token == "endmodule":
            position += 1
            if netlist.module is not None:
                break
        else:
            cell, name = token, tokens[position + 1]
            position += 2
            instance = Instance(name, cell)
            expect("(")
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                instance.pins[pin] = expression() if tokens[position] != ")" else []
                expect(")")
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in netlist.instances:
                raise InputError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = instance
    if netlist.module is None or not netlist.instances:
        raise InputError(f"{path}: no module with instances")
    return netlist


def resolve(netlist, net):
    seen = 0
    while net in netlist.aliases and seen < 100:
        net = netlist.aliases[net]
        seen += 1
    return net


class Connectivity:
    """Driver and loads of every net, by instance and pin bit."""

    def __init__(self, netlist, cells):
        self.driver = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            net = resolve(netlist, port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = resolve(netlist, net)
                instance.pins[pin] = net
                direction = pin_direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))


def pin_direction(cell, pin):
    if cell is None:
        return None
    entry = cell.pins.get(pin) or cell.pins.get(pin.split("[")[0])
    return entry["direction"] if entry else None


# A sign-off power run

def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if "power_mw" not in figures:
        raise InputError(f"{path} has no power_mw, so the power check did not finish")
    return report


def read_instances(run):
    path = Path(run) / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path} does not start with the instance table's header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError("wrong field count")
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError as error:
            raise InputError(f"{path} line {number}: {error}")
    return rows


def read_activity(run):
    path = Path(run) / "activity" / "activity.tcl"
    activity = {}
    for match in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', read_text(path), re.M):
        activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


def run_libraries(run):
    """Liberty files of the power run, and the macro views among them, which the check writes beside its script."""
    path = Path(run) / "power" / "power.tcl"
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise InputError(f"{path} names no Liberty files")
    libraries = re.findall(r'"([^"]+)"', match[1])
    macros = [library for library in libraries if re.fullmatch(r"macro\d+\.lib", Path(library).name)
              and Path(library).parent.name == "power"]
    return libraries, macros


def clock_ports(run):
    path = Path(run) / "power" / "mode.sdc"
    ports = []
    for match in re.finditer(r"^create_clock .*\[get_ports \{?([^\]}]+)\}?\]", read_text(path), re.M):
        ports += match[1].split()
    if not ports:
        raise InputError(f"{path} creates no clock on a port")
    return ports


def configuration(name):
    """The sign-off configuration whose run has this name, with its includes merged."""
    for path in sorted((ROOT / "signoff").glob("*.toml")):
        data = tomllib.loads(path.read_text())
        variables = data.get("vars", {})
        resolved = data.get("name", path.stem)
        for key, value in variables.items():
            resolved = resolved.replace(f"${key}", str(value))
        if resolved != name:
            continue
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            extra = tomllib.loads((ROOT / include).read_text())
            for key, value in extra.items():
                if isinstance(value, dict) and isinstance(data.get(key), dict):
                    data[key] = {**value, **data[key]}
                else:
                    data.setdefault(key, value)
        return path, data
    raise InputError(f"no signoff/*.toml is named {name}")


def allowances(run, report):
    """mW added to each macro master: power.macro_mw, or the own run of a hardened partition."""
    path, data = configuration(report["name"])
    added = dict(data.get("power", {}).get("macro_mw", {}))
    sources = {master: path.relative_to(ROOT).as_posix() for master in added}
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for master, shown in (re.match(r"each (\S+) counts with the (\S+) mW of its own run", note).groups()
                          for note in notes if note.startswith("each ")):
        found = []
        for other in sorted(Path(run).parent.glob("*/report.json")):
            try:
                candidate = json.loads(other.read_text())
                value = candidate["figures"]["power_mw"]
            except (ValueError, KeyError, OSError):
                continue
            if candidate.get("top") == master and f"{value:.4g}" == shown:
                found.append((value, other.parent.name))
        if len({value for value, _ in found}) != 1:
            raise InputError(f"the power check counts each {master} with {shown} mW, and no single run beside {run} has that figure")
        added[master], sources[master] = found[0]
    return added, sources
