# Power by unit, each unnamed cell in the unit of most registers and macro pins in its output cone, else in its input cone
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_views import (InputError, Connectivity, allowances, clock_ports, read_instances, read_liberty,
                         read_report, read_verilog, run_libraries)

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
TOLERANCE_MW = 0.01

# Units of each level by hierarchical name, first match wins
UNITS = {
    "jre_lane": [
        (r"u_input\.", "input FIFO"),
        (r"u_classifier\.", "classifier"),
        (r"u_events\.", "event queue"),
        (r"u_tracker\.", "path tracker"),
        (r"u_lookup\.", "lookup port"),
        (r"u_blanker\.", "blanker"),
        (r"sts_", "status"),
        (r"(depth_limit_in|fill_in)\[", "configuration"),
    ],
    "jre_policy": [
        (r"g_bank\[\d+\]\.u_bank\.g_queue\[", "probe queues"),
        (r"g_bank\[\d+\]\.u_bank\.g_answer\[", "answer FIFOs"),
        (r"g_bank\[\d+\]\.u_bank\.", "rule banks"),
        (r"g_lane\[\d+\]\.u_input\.", "input FIFOs"),
        (r"g_lane\[\d+\]\.u_join\.", "order FIFOs and joins"),
        (r"u_rule_port\.", "rule port"),
    ],
    "jre_top": [
        (r"u_lane0$", "u_lane0"),
        (r"u_lane1$", "u_lane1"),
        (r"u_lane2$", "u_lane2"),
        (r"u_lane3$", "u_lane3"),
        (r"u_policy$", "u_policy"),
        (r"g_lane_paths\[\d+\]\.u_stream_path\.", "stream paths"),
        (r"g_lane_paths\[\d+\]\.u_link_regs\.", "link registers"),
        (r"u_core_regs\.g_counters\[\d+\]\.", "counters"),
        (r"u_core_regs\.", "register block"),
        (r"g_lane_cfg\[\d+\]\.", "configuration copies"),
        (r"u_apb_slave\.", "APB"),
        (r"u_(core|apb)_reset_sync\.", "reset synchronizers"),
    ],
}
CLOCK_TREE = "clock tree"
DELAY_BUFFERS = "clock plan delay buffers"
SRAM_GATES = "SRAM clock gates"
HOLD = "hold buffers"
FILL = "fill and taps"


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def fail(text):
    print(f"power_breakdown: FAIL {text}", flush=True)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: power_breakdown.py LEVEL_RUN_DIR NETLIST")
run, netlist_path = Path(sys.argv[1]), Path(sys.argv[2])

try:
    # Read the run and the netlist
    report = read_report(run)
    figures = report["figures"]
    top = report.get("top")
    if top not in UNITS:
        raise InputError(f"no unit table for the top {top}")
    rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[top]]
    say(f"run {report['name']} of {top}: {figures['power_mw']:.4f} mW")
    rows = read_instances(run)
    say(f"{len(rows)} instances in power/instances.tsv")
    netlist = read_verilog(netlist_path)
    if netlist.module != top:
        raise InputError(f"{netlist_path} holds {netlist.module}, and the run is of {top}")
    say(f"{len(netlist.instances)} instances in {netlist_path}")
    libraries, macro_libraries = run_libraries(run)
    cells = read_liberty(libraries, {instance.cell for instance in netlist.instances.values()}, macro_libraries)
    netlist.bit_names(cells)
    wires = Connectivity(netlist, cells)
    ports = clock_ports(run)
    added, added_from = allowances(run, report)
except InputError as error:
    fail(str(error))

# Match the table to the netlist
missing = sorted(set(netlist.instances) - set(rows))
extra = sorted(set(rows) - set(netlist.instances))
if missing or extra:
    differences = [f"{len(names)} {text}: {', '.join(names[:3])}" + (" ..." if len(names) > 3 else "")
                   for names, text in ((missing, "netlist instances without a row"), (extra, "rows without an instance")) if names]
    fail("instances.tsv and the netlist differ, " + "; ".join(differences))
unknown = sorted({instance.cell for instance in netlist.instances.values()
                  if instance.cell not in cells and any(instance.pins.values())})
if unknown:
    fail(f"no Liberty cell for {', '.join(unknown[:5])}")

# Sort instances into the check's groups
# The check takes its registers from all_registers, its clock cells from the output pins that carry a clock, and
# its macros from the layout. A clock is followed here from the SDC's clock ports through every cell that is not a
# register or a macro, as the timer propagates it.
group = {}
for name, instance in netlist.instances.items():
    cell = cells.get(instance.cell)
    if cell is not None and cell.sequential:
        group[name] = "sequential"
clocked = set()
pending = [net for net in ports]
seen_nets = set(pending)
while pending:
    net = pending.pop()
    for instance, pin in wires.loads.get(net, []):
        if instance is None:
            continue
        cell = cells[instance.cell]
        if cell.sequential or cell.macro or (cell.gate and pin not in cell.clock_pins()):
            continue
        clocked.add(instance.name)
        for output in cell.outputs():
            following = instance.pins.get(output)
            if following is not None and following not in seen_nets:
                seen_nets.add(following)
                pending.append(following)
for name in clocked:
    group[name] = "clock"
for name, instance in netlist.instances.items():
    cell = cells.get(instance.cell)
    if cell is not None and cell.macro:
        group[name] = "macro"
    group.setdefault(name, "combinational")
counts = {kind: sum(1 for value in group.values() if value == kind) for kind in GROUPS}
say("groups: " + ", ".join(f"{counts[kind]} {kind}" for kind in GROUPS if counts[kind]))

# Compare with the check's own list where the run kept it
log = run / "power" / "clocks.log"
if log.is_file():
    listed = {name: kind for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", log.read_text(), re.M)}
    differ = [name for name, kind in group.items() if kind in ("clock", "sequential", "combinational")
              and listed.get(name, "combinational") != kind]
    say(f"groups: {len(differ)} instances differ from the check's list in power/clocks.log"
        + (f" (such as {', '.join(differ[:3])})" if differ else ""))

# Name units from the hierarchy
unit = {}


def named(name):
    return next((label for pattern, label in rules if pattern.match(name)), None)


for name, instance in netlist.instances.items():
    cell = cells.get(instance.cell)
    if not any(net is not None for net in instance.pins.values()):
        unit[name] = FILL
    elif group[name] in ("sequential", "macro"):
        label = named(name)
        if label is None and not name.startswith("_"):
            fail(f"the register or macro {name} matches no unit of {top}")
        if label is not None:
            unit[name] = label
    elif group[name] == "clock" and not cell.gate:
        unit[name] = DELAY_BUFFERS if name.startswith("clkdly_") else CLOCK_TREE
    elif re.fullmatch(r"hold\d+", name):
        unit[name] = HOLD

# Give clock gates the unit they clock
# A gate whose clock reaches a macro counts as an SRAM clock gate.
for name, instance in netlist.instances.items():
    cell = cells.get(instance.cell)
    if cell is None or not cell.gate or group[name] != "clock":
        continue
    votes = {}
    pending = [instance.pins.get(pin) for pin in cell.outputs()]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for load, pin in wires.loads.get(net, []):
            if load is None:
                continue
            if group[load.name] == "macro":
                votes[SRAM_GATES] = votes.get(SRAM_GATES, 0) + 1
            elif group[load.name] == "sequential" and load.name in unit:
                votes[unit[load.name]] = votes.get(unit[load.name], 0) + 1
            elif group[load.name] == "clock" and not cells[load.cell].gate:
                pending += [load.pins.get(output) for output in cells[load.cell].outputs()]
    if SRAM_GATES in votes:
        unit[name] = SRAM_GATES
    elif votes:
        unit[name] = max(votes, key=votes.get)

# Number the endpoints of the cones
# Own registers, clock gates and SRAM pins come first. The pins of hardened partitions are used only where a
# cell reaches nothing else, so that the top's own cells stay with the top.
order = [label for _, label in rules]
order += [label for label in (CLOCK_TREE, DELAY_BUFFERS, SRAM_GATES, HOLD, FILL) if label not in order]
bit_unit = []
sink_bits = [{}, {}]
source_bits = [{}, {}]
hardened = {master for master, source in added_from.items() if not source.endswith(".toml")}
partition = {name for name, instance in netlist.instances.items() if instance.cell in hardened}
for name, instance in netlist.instances.items():
    label = unit.get(name)
    cell = cells.get(instance.cell)
    if label is None or cell is None or group[name] not in ("sequential", "macro") and not cell.gate:
        continue
    tier = 1 if name in partition else 0
    for pin, net in instance.pins.items():
        if net is None:
            continue
        direction = cell.pins.get(pin.split("[")[0], {}).get("direction")
        if group[name] == "sequential" or cell.gate:
            key = (instance.name, None)
        else:
            key = (instance.name, pin)
        if direction == "input" and (not cell.gate or pin not in cell.clock_pins()):
            if key not in sink_bits[tier]:
                sink_bits[tier][key] = 1 << len(bit_unit)
                bit_unit.append(label)
        elif direction == "output" and not cell.gate:
            if key not in source_bits[tier]:
                source_bits[tier][key] = 1 << len(bit_unit)
                bit_unit.append(label)
masks = {}
for index, label in enumerate(bit_unit):
    masks[label] = masks.get(label, 0) | (1 << index)


def through(instance):
    """Whether a cone runs on through this cell."""
    cell = cells.get(instance.cell)
    return cell is not None and group[instance.name] == "combinational" and not cell.gate


def cone(start, step, seed, memo):
    """Endpoint bits behind each net, by a depth-first walk that counts a loop once."""
    busy = set()
    stack = [(start, False)]
    while stack:
        net, ready = stack.pop()
        if net in memo:
            continue
        if ready:
            bits = seed(net)
            for following in step(net):
                bits |= memo.get(following, 0)
            memo[net] = bits
            busy.discard(net)
            continue
        if net in busy:
            continue
        busy.add(net)
        stack.append((net, True))
        stack += [(following, False) for following in step(net) if following not in memo]


def forward_step(net):
    return [load.pins[output] for load, _ in wires.loads.get(net, []) if load is not None and through(load)
            for output in cells[load.cell].outputs() if load.pins.get(output) is not None]


def backward_step(net):
    driver, _ = wires.driver.get(net, (None, None))
    if driver is None or not through(driver):
        return []
    return [input_net for pin, input_net in driver.pins.items() if input_net is not None
            and cells[driver.cell].pins.get(pin.split("[")[0], {}).get("direction") == "input"]


def sinks(tier):
    def seed(net):
        bits = 0
        for load, pin in wires.loads.get(net, []):
            if load is not None:
                bits |= sink_bits[tier].get((load.name, None), 0) | sink_bits[tier].get((load.name, pin), 0)
        return bits
    return seed


def sources(tier):
    def seed(net):
        driver, pin = wires.driver.get(net, (None, None))
        if driver is None:
            return 0
        return source_bits[tier].get((driver.name, None), 0) | source_bits[tier].get((driver.name, pin), 0)
    return seed


memos = {}


def reach(net, direction, tier):
    key = (direction, tier)
    memo = memos.setdefault(key, {})
    if net not in memo:
        step = forward_step if direction == "output" else backward_step
        cone(net, step, sinks(tier) if direction == "output" else sources(tier), memo)
    return memo[net]


# Attribute the unnamed cells
ties = 0
ways = {}
left = []
for name, instance in netlist.instances.items():
    if name in unit:
        continue
    cell = cells[instance.cell]
    found = None
    for tier in (0, 1):
        for direction in ("output", "input"):
            bits = 0
            for pin, net in instance.pins.items():
                if net is not None and cell.pins.get(pin.split("[")[0], {}).get("direction") == direction:
                    bits |= reach(net, direction, tier)
            if bits:
                votes = {label: (bits & mask).bit_count() for label, mask in masks.items() if bits & mask}
                best = max(votes.values())
                leaders = [label for label in order if votes.get(label) == best]
                ties += len(leaders) > 1
                found = leaders[0]
                ways[(tier, direction)] = ways.get((tier, direction), 0) + 1
                break
        if found:
            break
    if found is None:
        left.append(instance)
    else:
        unit[name] = found

# Place feedthrough cells by their drivers
while left:
    placed = []
    for instance in left:
        votes = {}
        for pin, net in instance.pins.items():
            driver, _ = wires.driver.get(net, (None, None))
            if driver is not None and driver.name in unit and cells[instance.cell].pins.get(pin.split("[")[0], {}).get("direction") == "input":
                votes[unit[driver.name]] = votes.get(unit[driver.name], 0) + 1
        if votes:
            unit[instance.name] = max(votes, key=votes.get)
            placed.append(instance)
    if not placed:
        fail(f"{left[0].name} ({left[0].cell}) reaches no register or macro pin in either direction, "
             f"and no cell drives it, so it has no unit")
    ways["driver"] = ways.get("driver", 0) + len(placed)
    left = [instance for instance in left if instance not in placed]
described = {(0, "output"): "output cone", (0, "input"): "input cone", (1, "output"): "output cone at partition pins",
             (1, "input"): "input cone at partition pins", "driver": "driving cell"}
say("unnamed cells: " + ", ".join(f"{ways[way]} by their {text}" for way, text in described.items() if way in ways)
    + f", {ties} ties")

# Sum the power by unit and group
table = {}
totals = dict.fromkeys(GROUPS, 0.0)
parts = dict.fromkeys(("internal", "switching", "leakage"), 0.0)
for name, (cell, internal, switching, leakage, total) in rows.items():
    watts = total + added.get(netlist.instances[name].cell, 0.0) / 1e3 if group[name] == "macro" else total
    line = table.setdefault(unit[name], dict.fromkeys(GROUPS, 0.0))
    line[group[name]] += watts
    totals[group[name]] += watts
    parts["internal"] += internal
    parts["switching"] += switching
    parts["leakage"] += leakage
for master, milliwatts in added.items():
    copies = sum(1 for instance in netlist.instances.values() if instance.cell == master)
    say(f"{copies} x {master} with {milliwatts:.4f} mW each from {added_from[master]}")

# Check every sum against the report
grand = sum(totals.values()) * 1e3
problems = []
if abs(grand - figures["power_mw"]) > TOLERANCE_MW:
    problems.append(f"total {grand:.4f} mW against power_mw {figures['power_mw']:.4f}")
for kind in GROUPS:
    expected = figures.get(f"{kind}_power_mw")
    if expected is None or abs(totals[kind] * 1e3 - expected) > TOLERANCE_MW:
        problems.append(f"{kind} {totals[kind] * 1e3:.4f} mW against " + (f"{expected:.4f}" if expected is not None else "no figure"))
for kind, watts in parts.items():
    expected = figures.get(f"{kind}_power_mw")
    if expected is None or abs(watts * 1e3 - expected) > TOLERANCE_MW:
        problems.append(f"{kind} {watts * 1e3:.4f} mW against " + (f"{expected:.4f}" if expected is not None else "no figure"))
if problems:
    fail("the breakdown does not add up to report.json: " + "; ".join(problems))

# Print the table
columns = [kind for kind in GROUPS if kind != "pad" or totals["pad"]]
labels = [label for label in order if label in table]
width = max(len(label) for label in labels + ["total"])
rule = "=" * width + "  " + "  ".join("=" * 13 for _ in columns + ["total"])
print(rule)
print(f"{'unit':<{width}}  " + "  ".join(f"{kind:>13}" for kind in columns + ["total"]))
print(rule)
for label in labels:
    line = table[label]
    print(f"{label:<{width}}  " + "  ".join(f"{line[kind] * 1e3:13.2f}" for kind in columns) + f"  {sum(line.values()) * 1e3:13.2f}")
print(rule)
print(f"{'total':<{width}}  " + "  ".join(f"{totals[kind] * 1e3:13.2f}" for kind in columns) + f"  {grand:13.2f}")
print(rule)
say(f"PASS {report['name']}: {grand:.4f} mW, each group within {TOLERANCE_MW} mW of report.json")
