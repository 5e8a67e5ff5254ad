# Enable groups of registers left without a clock gate, and what gating them would save
import json
import os
import random
import re
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_views import (ROOT, InputError, Connectivity, compile_function, read_activity, read_instances, read_liberty,
                         read_report, read_text, read_verilog, run_libraries)

CLOCK_GATE = "ICGx1_ASAP7_75t_L"
SIGNATURE_BITS = 1024
ENABLE_TYPE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_[NP01]+_$")
GATES = {
    "$_BUF_": lambda a, mask: a["A"],
    "$_NOT_": lambda a, mask: mask ^ a["A"],
    "$_AND_": lambda a, mask: a["A"] & a["B"],
    "$_NAND_": lambda a, mask: mask ^ (a["A"] & a["B"]),
    "$_OR_": lambda a, mask: a["A"] | a["B"],
    "$_NOR_": lambda a, mask: mask ^ (a["A"] | a["B"]),
    "$_XOR_": lambda a, mask: a["A"] ^ a["B"],
    "$_XNOR_": lambda a, mask: mask ^ a["A"] ^ a["B"],
    "$_ANDNOT_": lambda a, mask: a["A"] & (mask ^ a["B"]),
    "$_ORNOT_": lambda a, mask: a["A"] | (mask ^ a["B"]),
    "$_MUX_": lambda a, mask: (a["B"] & a["S"]) | (a["A"] & (mask ^ a["S"])),
    "$_NMUX_": lambda a, mask: mask ^ ((a["B"] & a["S"]) | (a["A"] & (mask ^ a["S"]))),
    "$_AOI3_": lambda a, mask: mask ^ ((a["A"] & a["B"]) | a["C"]),
    "$_OAI3_": lambda a, mask: mask ^ ((a["A"] | a["B"]) & a["C"]),
    "$_AOI4_": lambda a, mask: mask ^ ((a["A"] & a["B"]) | (a["C"] & a["D"])),
    "$_OAI4_": lambda a, mask: mask ^ ((a["A"] | a["B"]) & (a["C"] | a["D"])),
}


def either(a, b):
    return a + b - a * b


PROBABILITY = {
    "$_BUF_": lambda a: a["A"],
    "$_NOT_": lambda a: 1 - a["A"],
    "$_AND_": lambda a: a["A"] * a["B"],
    "$_NAND_": lambda a: 1 - a["A"] * a["B"],
    "$_OR_": lambda a: either(a["A"], a["B"]),
    "$_NOR_": lambda a: 1 - either(a["A"], a["B"]),
    "$_XOR_": lambda a: a["A"] + a["B"] - 2 * a["A"] * a["B"],
    "$_XNOR_": lambda a: 1 - (a["A"] + a["B"] - 2 * a["A"] * a["B"]),
    "$_ANDNOT_": lambda a: a["A"] * (1 - a["B"]),
    "$_ORNOT_": lambda a: either(a["A"], 1 - a["B"]),
    "$_MUX_": lambda a: a["S"] * a["B"] + (1 - a["S"]) * a["A"],
    "$_NMUX_": lambda a: 1 - (a["S"] * a["B"] + (1 - a["S"]) * a["A"]),
}


def say(text):
    print(f"ungated_enables: {text}", flush=True)


def fail(text):
    print(f"ungated_enables: FAIL {text}", flush=True)
    sys.exit(1)


def level_of(top):
    for setup in sorted((ROOT / "flow").glob("*/setup.tcl")):
        text = setup.read_text()
        if re.search(rf"^set top_module {re.escape(top)}$", text, re.M):
            minimum = re.search(r"^set clock_gate_min_flops (\d+)$", text, re.M)
            if not minimum:
                raise InputError(f"{setup.relative_to(ROOT)} sets no clock_gate_min_flops")
            return setup.parent.name, int(minimum[1])
    raise InputError(f"no flow/*/setup.tcl has the top module {top}")


def synthesize(level, folder):
    """Run synthesis as the flow does, through its clock gate step, and keep the design as JSON."""
    lines = (ROOT / "flow" / "lib" / "synth.tcl").read_text().splitlines()
    last = next((index for index, line in enumerate(lines) if line.startswith("yosys rename -enumerate -pattern clock_gate_")), None)
    if last is None or not any(line.startswith("yosys clockgate ") for line in lines[:last]):
        raise InputError("flow/lib/synth.tcl has no clockgate step followed by the rename of its gates")
    folder.mkdir(parents=True, exist_ok=True)
    design = folder / "clockgate.json"
    script = folder / "clockgate.tcl"
    script.write_text("\n".join([f"set ::env(BLOCK) {level}", *lines[:last + 1],
                                 "yosys opt_clean", "yosys splitnets", "yosys rename -wire t:*DFF*",
                                 f"yosys write_json {design}", ""]))
    log = folder / "clockgate.log"
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log, "w") as output:
        result = subprocess.run(["yosys", "-q", "-c", str(script)], cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not design.is_file():
        raise InputError(f"Yosys failed on {script}; see {log}")
    return json.loads(read_text(design))


if len(sys.argv) not in (3, 4):
    fail("usage: ungated_enables.py LEVEL_RUN_DIR NETLIST [GATE_RUN_DIR]")
run, netlist_path = Path(sys.argv[1]), Path(sys.argv[2])
gate_run = Path(sys.argv[3]) if len(sys.argv) == 4 else run.parent / "lane-base"

try:
    # Read the run
    report = read_report(run)
    top = report.get("top")
    level, minimum = level_of(top)
    rows = read_instances(run)
    activity = read_activity(run)
    say(f"run {report['name']} of {top}: {report['figures']['power_mw']:.4f} mW, {len(rows)} instances; "
        f"the flow gates groups of {minimum} flops or more")

    # Synthesize through the clock gate step
    say(f"synthesizing {level} through its clockgate step")
    design = synthesize(level, ROOT / "build" / "power" / level)
    module = design["modules"].get(top)
    if module is None:
        raise InputError(f"Yosys wrote no module {top}")

    # Read the final netlist and its cells
    netlist = read_verilog(netlist_path)
    libraries, macro_libraries = run_libraries(run)
    gate_libraries, _ = run_libraries(gate_run)
    wanted = {instance.cell for instance in netlist.instances.values()} | {CLOCK_GATE}
    cells = read_liberty(libraries + gate_libraries, wanted, macro_libraries)
    netlist.bit_names(cells)
    wires = Connectivity(netlist, cells)
    gate_rows = read_instances(gate_run)
    gate_activity = activity if gate_run == run else read_activity(gate_run)
except InputError as error:
    fail(str(error))
except (ValueError, KeyError) as error:
    fail(f"cannot read the synthesized design: {error}")

# Collect enable groups that the clock gate step left
names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int):
            names.setdefault(bit, []).append((net.get("hide_name", 0), name.count("."), len(name), name))
groups = {}
for name, cell in module["cells"].items():
    match = ENABLE_TYPE.match(cell["type"])
    if match:
        key = (cell["connections"]["C"][0], cell["connections"]["E"][0], cell["type"][-2])
        reset = (cell["connections"]["R"][0], cell["type"][-4]) if match[1] == "SDFFE" else None
        groups.setdefault(key, []).append((name, match[1], reset))
    elif cell["type"].startswith("$") and "dff" in cell["type"].lower() and "E" in cell["connections"]:
        fail(f"the register cell type {cell['type']} of {name} is not handled")
flop_total = sum(len(members) for members in groups.values())
say(f"{len(groups)} enable groups with {flop_total} flops are clocked without a gate")

# Number every source of the logic with random bits, shared by both netlists
mask = (1 << SIGNATURE_BITS) - 1
generator = random.Random(1)
variables = {}


def variable(key):
    if key not in variables:
        variables[key] = generator.getrandbits(SIGNATURE_BITS)
    return variables[key]


# Evaluate the synthesized logic
driver = {}
for name, cell in module["cells"].items():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        output = directions.get(port) == "output" or (not directions and port in ("Y", "Q", "GCLK"))
        if output:
            for index, bit in enumerate(bits):
                driver[bit] = (name, cell, port, index, len(bits))
port_bit = {}
for port, entry in module["ports"].items():
    for index, bit in enumerate(entry["bits"]):
        offset = entry.get("offset", 0)
        port_bit[bit] = f"{port}[{index + offset}]" if len(entry["bits"]) > 1 else port
synthesized = {}


def synthesized_value(start):
    """Random-cycle value of a synthesized signal; a combinational loop is cut where it closes."""
    stack = [start]
    opened = set()
    while stack:
        bit = stack[-1]
        if bit in synthesized:
            stack.pop()
            continue
        if bit in ("0", "1"):
            synthesized[bit] = mask if bit == "1" else 0
            continue
        if isinstance(bit, str) or bit not in driver:
            synthesized[bit] = variable(("port", port_bit[bit])) if bit in port_bit else variable(("loose", str(bit)))
            continue
        name, cell, port, index, width = driver[bit]
        if cell["type"] not in GATES:
            if ENABLE_TYPE.match(cell["type"]) or re.match(r"\$_(S?DFF|DFFSR|ALDFF)", cell["type"]):
                synthesized[bit] = variable(("register", name))
            else:
                synthesized[bit] = variable(("pin", name, f"{port}[{index}]" if width > 1 else port))
            continue
        inputs = {pin: bits[0] for pin, bits in cell["connections"].items() if pin != "Y"}
        missing = [source for source in inputs.values() if source not in synthesized]
        if missing:
            opened.add(bit)
            for source in missing:
                if source in opened:
                    synthesized[source] = variable(("loop", str(source)))
                else:
                    stack.append(source)
            continue
        synthesized[bit] = GATES[cell["type"]]({pin: synthesized[source] for pin, source in inputs.items()}, mask)
        stack.pop()
    return synthesized[start]


# Evaluate the final netlist
functions = {}
for name, cell in cells.items():
    if cell.sequential or cell.gate or cell.macro:
        continue
    try:
        functions[name] = {pin: compile_function(cell.pins[pin]["function"], cell.pins) for pin in cell.outputs()
                           if cell.pins[pin]["function"]}
    except InputError as error:
        fail(f"{name}: {error}")
final = {}


def final_source(instance, pin):
    cell = cells.get(instance.cell)
    if cell is not None and cell.sequential:
        function = (cell.pins[pin.split("[")[0]]["function"] or "").replace(" ", "")
        if function in ("IQ", "IQN"):
            value = variable(("register", instance.name))
            return mask ^ value if function == "IQN" else value
    return variable(("pin", instance.name, pin))


def final_value(start):
    stack = [start]
    opened = set()
    while stack:
        net = stack[-1]
        if net in final:
            stack.pop()
            continue
        if net in ("1'b0", "1'b1"):
            final[net] = mask if net == "1'b1" else 0
            continue
        instance, pin = wires.driver.get(net, (None, None))
        if instance is None:
            final[net] = variable(("port", pin)) if pin is not None else variable(("loose", net))
            continue
        if instance.cell not in functions or pin not in functions[instance.cell]:
            final[net] = final_source(instance, pin)
            continue
        inputs = {name: source for name, source in instance.pins.items()
                  if source is not None and cells[instance.cell].pins.get(name, {}).get("direction") == "input"}
        missing = [source for source in inputs.values() if source not in final]
        if missing:
            opened.add(net)
            for source in missing:
                if source in opened:
                    final[source] = variable(("loop", source))
                else:
                    stack.append(source)
            continue
        values = {name: final[source] for name, source in inputs.items()}
        for name in cells[instance.cell].pins:
            values.setdefault(name, 0)
        final[net] = functions[instance.cell][pin](values, mask) & mask
        stack.pop()
    return final[start]


for net in list(wires.driver):
    final_value(net)
by_signature = {}
say(f"{len(final)} nets of {netlist_path} evaluated on {SIGNATURE_BITS} random cycles")


def driver_activity(net):
    instance, pin = wires.driver.get(net, (None, None))
    key = pin if instance is None else f"{instance.name}.{pin}"
    return activity.get(key)


def matched_duty(value, care):
    """Duty of a net of the final netlist with this function where the care mask is set, if there is one."""
    if care not in by_signature:
        by_signature[care] = {}
        for net, signature in final.items():
            by_signature[care].setdefault(signature & care, []).append(net)
    for signature, inverted in ((value, False), (care ^ value, True)):
        for net in sorted(by_signature[care].get(signature, []), key=lambda net: (net.startswith("_"), len(net))):
            found = driver_activity(net)
            if found is not None:
                return 1 - found[1] if inverted else found[1]
    return None


estimates = {}


def estimate(bit, care, depth=0):
    """Duty of a synthesized signal and whether a net of the final netlist gave it whole."""
    key = (bit, care)
    if key not in estimates:
        value = synthesized_value(bit) & care
        if value in (0, care):
            result = (0.0 if value == 0 else 1.0, True)
        elif (duty := matched_duty(value, care)) is not None:
            result = (duty, True)
        elif depth < 40 and bit in driver and driver[bit][1]["type"] in PROBABILITY:
            # Where synthesis spread the enable over the data logic, its gate inputs are taken as independent
            cell = driver[bit][1]
            parts = {pin: estimate(bits[0], care, depth + 1)[0] for pin, bits in cell["connections"].items() if pin != "Y"}
            result = (None if None in parts.values() else PROBABILITY[cell["type"]](parts), False)
        else:
            result = (None, False)
        estimates[key] = result
    return estimates[key]


# Take the clock pin energy of each flop type from idle flops of this run
# A flop whose other pins never toggle spends its internal power on the clock alone. Where a type has no such
# flop, the median over all its flops stands in.
ratios = {}
for name, (cell_name, internal, _, _, _) in rows.items():
    cell = cells.get(cell_name)
    if cell is None or not cell.sequential or not cell.clock_pins():
        continue
    clock_pin = cell.clock_pins()[0]
    rate = activity.get(f"{name}.{clock_pin}", (0.0, 0.0))[0]
    if rate <= 0:
        continue
    idle = all(activity.get(f"{name}.{pin}", (1.0, 0.0))[0] == 0 for pin, entry in cell.pins.items()
               if pin != clock_pin and entry["direction"] in ("input", "output"))
    ratios.setdefault(cell_name, ([], []))[0 if idle else 1].append(internal / rate)
energy = {cell_name: statistics.median(idle or busy) for cell_name, (idle, busy) in ratios.items()}
for cell_name, (idle, busy) in sorted(ratios.items()):
    say(f"{cell_name}: {energy[cell_name]:.3e} J a clock edge, from {len(idle) or len(busy)} "
        f"{'idle' if idle else 'busy'} flops")

# Price a clock gate at full clock activity from the gates of the gate run
# Its internal power grows with the gated clock's toggle rate. A line through the gates' internal power against the
# rate on GCLK gives the power with the enable always on.
gate_cell = cells.get(CLOCK_GATE)
points = []
for name, (cell_name, internal, switching, leakage, total) in gate_rows.items():
    if cell_name == CLOCK_GATE:
        clock_rate = gate_activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        gated_rate = gate_activity.get(f"{name}.GCLK", (None, None))[0]
        if gated_rate is not None and clock_rate > 0:
            points.append((gated_rate, internal, leakage, clock_rate))
if len(points) < 2 or gate_cell is None:
    fail(f"no {CLOCK_GATE} with activity in {gate_run}, so a gate cannot be priced")
count = len(points)
mean_rate = sum(point[0] for point in points) / count
mean_power = sum(point[1] for point in points) / count
spread = sum((point[0] - mean_rate) ** 2 for point in points)
slope = sum((point[0] - mean_rate) * (point[1] - mean_power) for point in points) / spread if spread else 0.0
full_rate = max(point[3] for point in points)
voltage = gate_cell.voltage
gate_leakage = sum(point[2] for point in points) / count
gate_energy = (mean_power + slope * (full_rate - mean_rate)
               + 0.5 * gate_cell.pins["CLK"]["capacitance"] * gate_cell.farads * voltage ** 2 * full_rate) / full_rate
say(f"a {CLOCK_GATE} costs {(gate_leakage + gate_energy * full_rate) * 1e6:.2f} uW at {full_rate / 2e9:.3f} GHz, "
    f"from {count} gates of {gate_run.name}")

def register_span(members):
    """Registers of a group by name, with their bit range."""
    spans = {}
    for name, _, _ in members:
        match = re.match(r"(.*?)(?:\[(\d+)\])?\$_\w+_$", name)
        spans.setdefault(match[1], []).append(int(match[2]) if match[2] else None)
    words = []
    for base, bits in spans.items():
        bits = [bit for bit in bits if bit is not None]
        words.append(base if not bits else f"{base}[{bits[0]}]" if len(bits) == 1 else f"{base}[{min(bits)}:{max(bits)}]")
    return ", ".join(words[:2]) + (f" and {len(words) - 2} more" if len(words) > 2 else "")


# Estimate each group
results = []
unmatched = 0
for (clock, enable, polarity), members in groups.items():
    kinds = {kind for _, kind, _ in members}
    if minimum > flop_total:
        reason = "level gates none"
    elif kinds == {"SDFFE"}:
        reason = "reset over enable"
    elif len(members) < minimum:
        reason = f"under {minimum} flops"
    else:
        reason = "not eligible"
    power = 0.0
    clock_power = 0.0
    clock_rate = 0.0
    matched = 0
    for name, _, _ in members:
        row = rows.get(name)
        if row is None:
            continue
        matched += 1
        cell = cells.get(row[0])
        power += row[4]
        pins = cell.clock_pins() if cell else []
        rate = activity.get(f"{name}.{pins[0]}", (0.0, 0.0))[0] if pins else 0.0
        clock_rate = max(clock_rate, rate)
        pin_farads = cell.pins[pins[0]]["capacitance"] * cell.farads if pins else 0.0
        clock_power += energy.get(row[0], 0.0) * rate + 0.5 * pin_farads * (cell.voltage or voltage) ** 2 * rate
    unmatched += len(members) - matched
    # Compare the enable only while the reset is off where the reset overrides it, since synthesis may drop the
    # reset from the enable logic there.
    care = mask
    for reset in {reset for _, _, reset in members if reset}:
        value = synthesized_value(reset[0])
        care &= value if reset[1] == "N" else mask ^ value
    duty, whole = estimate(enable, care)
    if duty is not None and polarity == "N":
        duty = 1 - duty
    public = sorted(names.get(enable, []))
    label = public[0][3] if public and not public[0][0] else "logic of " + register_span(members)
    gate_cost = gate_leakage + gate_energy * clock_rate
    saving = clock_power * (1 - duty) - gate_cost if duty is not None and matched else None
    results.append({"enable": label + ("" if polarity == "P" else " (low)"), "reason": reason, "flops": len(members),
                    "matched": matched, "power": power, "duty": duty, "clock_power": clock_power, "saving": saving, "whole": whole})
if unmatched:
    say(f"{unmatched} flops have no row in instances.tsv, and their power is left out")

# Print the groups by estimate
results.sort(key=lambda result: (result["saving"] is None, -(result["saving"] or 0.0), -result["flops"]))
width = max(len(result["enable"]) for result in results + [{"enable": "enable"}])
rule = "  ".join(["=" * width, "=" * 17, "=" * 5, "=" * 8, "=" * 6, "=" * 9, "=" * 9])
print(rule)
print(f"{'enable':<{width}}  {'reason':<17}  {'flops':>5}  {'flop mW':>8}  {'duty':>6}  {'clock mW':>9}  {'saving mW':>9}")
print(rule)
for result in results:
    duty = f"{result['duty']:5.3f}{' ' if result['whole'] else '~'}" if result["duty"] is not None else f"{'-':>6}"
    saving = f"{result['saving'] * 1e3:9.4f}" if result["saving"] is not None else f"{'-':>9}"
    print(f"{result['enable']:<{width}}  {result['reason']:<17}  {result['flops']:5d}  {result['power'] * 1e3:8.4f}  {duty}  "
          f"{result['clock_power'] * 1e3:9.4f}  {saving}")
print(rule)
paying = [result for result in results if result["saving"] is not None and result["saving"] > 0]
unknown = [result for result in results if result["duty"] is None]
total = sum(result["saving"] for result in paying)
say(f"total: {len(results)} groups, {flop_total} flops, {sum(result['power'] for result in results) * 1e3:.4f} mW in their flops")
say(f"total: gating the {len(paying)} groups whose estimate is positive would save {total * 1e3:.4f} mW "
    f"({100 * total * 1e3 / report['figures']['power_mw']:.2f}% of {report['figures']['power_mw']:.2f} mW)")
pieced = [result for result in results if result["duty"] is not None and not result["whole"]]
if pieced:
    say(f"{len(pieced)} groups (duty marked ~) have no single enable net in the final netlist, and their duty comes "
        f"from the nets of its parts taken as independent")
if unknown:
    say(f"{len(unknown)} groups ({sum(result['flops'] for result in unknown)} flops) have no enable net in the final netlist, "
        f"so their duty and estimate are not known")
