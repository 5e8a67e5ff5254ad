#!/usr/bin/env python3
"""Scan chain tracer and shift testbench generator"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]=]")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)\b")

# Top chains 19:0 run through the partition pins, four a partition
PARTITION_CHAINS = {**{index: (f"u_lane{index // 4}", index % 4) for index in range(16)},
                    **{16 + index: ("u_policy", index) for index in range(4)}}


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
    return passed


def read_pins(path):
    masters = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        master, pin, direction = line.split()
        masters.setdefault(master, {})[pin] = direction
    return masters


def bus_bits(pins):
    """Map each bus base name of a master to its bit indices, highest first"""
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return {base: sorted(bits, reverse=True) for base, bits in buses.items()}


class Netlist:
    def __init__(self, path, masters):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.masters = masters
        self.parse(Path(path).read_text())

    def expand(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def parse(self, text):
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            self.module = tokens[1]
        elif head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            else:
                msb = lsb = None
            for name in (token for token in rest if token != ","):
                if msb is not None:
                    self.widths[name] = (msb, lsb)
                if head != "wire":
                    self.ports[name] = head
                    if head == "input":
                        for bit in self.expand(name):
                            self.drive(bit, ("port", bit))
        elif head == "assign":
            equals = tokens.index("=")
            left = self.expand(tokens[1]) if equals == 2 else []
            right = [token for token in tokens[equals + 1:] if token not in "{},"]
            right = [bit for token in right for bit in self.expand(token)]
            for target, source in zip(left, right):
                self.drive(target, ("assign", source))
        else:
            self.instance(tokens)

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        pins = self.masters.get(master)
        if pins is None:
            raise SystemExit(f"netlist: master {master} of {name} is not in the pin list")
        buses = bus_bits(pins)
        connections = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                    if depth == 1:
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            nets = [bit for token in expression if token not in "{}," for bit in self.expand(token)]
            if pin in buses:
                for bit, net in zip(buses[pin], nets):
                    connections[f"{pin}[{bit}]"] = net
            elif nets:
                connections[pin] = nets[0]
        self.instances[name] = (master, connections)
        for pin, net in connections.items():
            if pins.get(pin) == "OUTPUT":
                self.drive(net, ("pin", name, pin))

    def drive(self, net, driver):
        self.drivers.setdefault(net, []).append(driver)

    def describe(self, driver):
        if driver[0] == "pin":
            return f"{self.instances[driver[1]][0]} {driver[1]} pin {driver[2]}"
        return f"{driver[0]} {driver[1]}"

    def back(self, net, shorts=None):
        """Driver of a net, looking through assigns; a shorted net is noted and its non-tie driver taken"""
        for _ in range(8):
            if re.fullmatch(r"\d+'.*", net):
                return ("constant", net)
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                if shorts is not None:
                    shorts.append(f"net {net} has {len(drivers)} drivers: "
                                  + ", ".join(self.describe(driver) for driver in drivers))
                logic = [driver for driver in drivers
                         if not (driver[0] == "pin" and self.instances[driver[1]][0].startswith("TIE"))]
                drivers = logic[:1] or drivers[:1]
            driver = drivers[0] if drivers else None
            if driver is None or driver[0] != "assign":
                return driver
            net = driver[1]
        return None

    def source_port(self, net, through_gates=False):
        """Port behind a net, through buffers, inverters and optionally clock gates"""
        inversions = 0
        for _ in range(64):
            driver = self.back(net)
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return driver[1], inversions
            if driver[0] != "pin":
                return None, inversions
            master, connections = self.instances[driver[1]]
            if BUFFER.match(master):
                net = connections.get("A")
            elif INVERTER.match(master):
                net = connections.get("A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                net = connections.get("CLK")
            else:
                return None, inversions
            if net is None:
                return None, inversions
        return None, inversions


def trace_chain(netlist, index, level):
    """Walk from scan_out back to scan_in; return the chain or the reason it breaks"""
    chain = {"index": index, "stages": [], "inverters": 0, "clocks": set(), "problems": []}
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in seen:
            chain["problems"].append(f"loop at net {net}")
            break
        seen.add(net)
        driver = netlist.back(net, chain["problems"])
        if driver is None:
            chain["problems"].append(f"net {net} has no driver")
            break
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                chain["problems"].append(f"chain starts at port {driver[1]}")
            break
        if driver[0] != "pin":
            chain["problems"].append(f"net {net} is tied to {driver[1]}")
            break
        instance, pin = driver[1], driver[2]
        master, connections = netlist.instances[instance]
        if BUFFER.match(master) and pin == "Y":
            net = connections.get("A")
        elif INVERTER.match(master) and pin == "Y":
            chain["inverters"] += 1
            net = connections.get("A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            chain["stages"].append(("flop", instance))
            clock, _ = netlist.source_port(connections.get("CLK"), through_gates=True)
            chain["clocks"].add(clock or "none")
            enable, inversions = netlist.source_port(connections.get("SE"))
            if enable != "scan_en" or inversions % 2:
                chain["problems"].append(f"SE of {instance} is not on scan_en")
            net = connections.get("SI")
        elif pin.startswith("scan_out["):
            bit = int(pin[9:-1])
            if level == "top" and PARTITION_CHAINS.get(index) != (instance, bit):
                chain["problems"].append(f"scan_out[{index}] comes from {instance} {pin}")
            chain["stages"].append(("block", instance, bit))
            clock, _ = netlist.source_port(connections.get("clk"), through_gates=True)
            chain["clocks"].add(clock or "none")
            enable, inversions = netlist.source_port(connections.get("scan_en"))
            if enable != "scan_en" or inversions % 2:
                chain["problems"].append(f"scan_en of {instance} is not on scan_en")
            net = connections.get(f"scan_in[{bit}]")
        else:
            chain["problems"].append(f"net {net} is driven by {master} {instance} pin {pin}")
            break
        if net is None:
            chain["problems"].append(f"{instance} has an unconnected input on the chain")
            break
    chain["stages"].reverse()
    if not chain["stages"] and not chain["problems"]:
        chain["problems"].append("no scan stage between scan_in and scan_out")
    chain["length"] = len(chain["stages"])
    flops = sum(1 for stage in chain["stages"] if stage[0] == "flop")
    chain["parity"] = (flops + chain["inverters"]) % 2
    if len(chain["clocks"]) > 1:
        chain["problems"].append(f"chain mixes clocks {sorted(chain['clocks'])}")
    chain["clock"] = ",".join(sorted(chain["clocks"])) or "none"
    return chain


def expected_clock(level, index):
    return "apb_pclk" if level == "top" and index == 24 else "clk"


def shift_cone(netlist):
    """Instances that can reach a scan, clock or enable pin of a register, or a scan_out port"""
    targets = []
    for name, (master, connections) in netlist.instances.items():
        if SCAN_FLOP.match(master):
            targets += [connections.get(pin) for pin in ("SI", "CLK", "SE")]
        elif CLOCK_GATE.match(master):
            targets += [connections.get(pin) for pin in ("ENA", "SE", "CLK")]
        elif any(pin.startswith("scan_out[") for pin in netlist.masters[master]):
            targets += [net for pin, net in connections.items()
                        if pin in ("clk", "scan_en") or pin.startswith("scan_in[")]
    targets += netlist.expand("scan_out")
    kept = set()
    pending = [net for net in targets if net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for driver in netlist.drivers.get(net, []):
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            if driver[0] != "pin" or driver[1] in kept:
                continue
            instance = driver[1]
            kept.add(instance)
            master, connections = netlist.instances[instance]
            if SCAN_FLOP.match(master) or PLAIN_REGISTER.match(master):
                continue
            pins = netlist.masters[master]
            pending += [net for pin, net in connections.items() if pins.get(pin) == "INPUT"]
    return kept | {name for name, (master, _) in netlist.instances.items()
                   if SCAN_FLOP.match(master) or CLOCK_GATE.match(master)
                   or any(pin.startswith("scan_out[") for pin in netlist.masters[master])}


def write_simulation_netlist(path, text, netlist, kept):
    """Copy the netlist with RVT models and, if a cone is given, only the instances in it"""
    statements = text.split(";\n")
    dropped = 0
    if kept is not None:
        selected = []
        for statement in statements:
            tokens = TOKEN.findall(statement[:400])
            if (len(tokens) > 1 and tokens[0] in netlist.masters and tokens[1] in netlist.instances
                    and tokens[1] not in kept):
                dropped += 1
                continue
            selected.append(statement)
        statements = selected
    Path(path).write_text(VT_SUFFIX.sub("_ASAP7_75t_R", ";\n".join(statements)))
    return dropped


def write_untimed_models(source, target):
    """Copy the sequential cell models without their timing section"""
    modules = re.split(r"(?m)^(?=module )", Path(source).read_text())
    written = []
    for module in modules:
        if not module.startswith("module "):
            written.append(module)
            continue
        # Drop the timing checks, which do nothing without SDF and take most of a shift run in Icarus
        module, count = re.subn(r"\t// Timing\n.*?\tendspecify\n", "", module, flags=re.S)
        if count != 1:
            raise SystemExit(f"models: no single timing section in {module.split('(')[0]}")
        ports = re.search(r"\binput ([^;]+);", module).group(1).replace(" ", "").split(",")
        assigns = "".join(f"\tassign delayed_{port} = {port};\n" for port in ports
                          if re.search(rf"\bdelayed_{port}\b", module))
        module = module.replace("\t// Function\n", "\t// Function\n" + assigns, 1)
        # Give each storage cell's outputs 10 ps of clock-to-output delay. The
        # clock cells are zero-delay, so an edge reaches every flop in the same
        # time step; with outputs that change in that step too, a flop that its
        # tree clocks through more cells (behind a clock gate, say) takes its
        # neighbour's new value. Clock gates keep zero delay, so that a gated
        # clock still arrives in the same time step.
        if not module.startswith("module ICG"):
            outputs = re.search(r"\boutput ([^;]+);", module).group(1).replace(" ", "").split(",")
            for port in outputs:
                module, delayed = re.subn(rf"\t(buf|not) \({port},", rf"\t\1 #0.01 ({port},", module)
                if delayed != 1:
                    raise SystemExit(f"models: no single output gate for {port} in {module.split('(')[0]}")
        written.append(module)
    Path(target).write_text("".join(written))
    return len(modules) - 1


def write_stubs(path, netlist):
    """Partition stand-ins with one scan stage a chain"""
    lines = ["// Partition stand-ins for the scan shift check, written by scripts/scan_shift_tb.py", ""]
    for master in sorted({master for master, _ in netlist.instances.values()}):
        pins = netlist.masters[master]
        if not any(pin.startswith("scan_out[") for pin in pins):
            continue
        buses = bus_bits(pins)
        scalars = [pin for pin in pins if "[" not in pin]
        names = sorted(scalars + list(buses))
        width = len(buses["scan_out"])
        lines.append(f"module {master} ({', '.join(names)});")
        for name in names:
            direction = pins.get(name) or pins[f"{name}[{buses[name][0]}]"]
            kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
            span = f" [{buses[name][0]}:{buses[name][-1]}]" if name in buses else ""
            lines.append(f"  {kind}{span} {name};")
        lines += [f"  reg [{width - 1}:0] stage;",
                  "  always @(posedge clk) stage <= scan_en === 1'b1 ? scan_in : 'x;",
                  "  assign scan_out = stage;",
                  "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_testbench(path, netlist, chains, cycles):
    lines = ["// Scan shift testbench, written by scripts/scan_shift_tb.py",
             "`timescale 1ns/1ps",
             "module scan_shift_tb;",
             ""]
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "apb_presetn": 1}
    connections = []
    for name, direction in sorted(netlist.ports.items()):
        msb, lsb = netlist.widths.get(name, (0, 0))
        span = f"[{msb}:{lsb}] " if name in netlist.widths else ""
        if name == "scan_in":
            lines.append(f"  reg {span}{name} = '0;")
        elif name in ("clk", "apb_pclk"):
            lines.append(f"  reg {name} = 1'b0;")
        elif direction == "input":
            lines.append(f"  reg {span}{name} = {held.get(name, 0)};")
        else:
            lines.append(f"  wire {span}{name};")
        connections.append(f".{name}({name})")
    lines += ["",
              f"  {netlist.module} dut ({', '.join(connections)});",
              "",
              "  // both clocks shift at 10 ns, in phase",
              "  always #5 clk = ~clk;"]
    if "apb_pclk" in netlist.ports:
        lines.append("  always #5 apb_pclk = ~apb_pclk;")

    count = len(chains)
    lines += ["",
              f"  localparam integer CHAINS = {count};",
              f"  localparam integer CYCLES = {cycles};",
              "  integer port [0:CHAINS-1];",
              "  integer length [0:CHAINS-1];",
              "  reg parity [0:CHAINS-1];",
              "  reg [31:0] lfsr [0:CHAINS-1];",
              "  reg history [0:CHAINS-1][0:CYCLES];",
              "  integer compares [0:CHAINS-1];",
              "  integer mismatches [0:CHAINS-1];",
              "  integer first_bad [0:CHAINS-1];",
              "  integer chain, cycle;",
              "  reg expected, seen;",
              "",
              "  initial begin"]
    for slot, chain in enumerate(chains):
        lines.append(f"    port[{slot}] = {chain['index']}; length[{slot}] = {chain['length']}; "
                     f"parity[{slot}] = 1'b{chain['parity']}; lfsr[{slot}] = 32'h{0x1D872B41 + 7919 * chain['index']:08x};")
    lines += ["    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
              "      compares[chain] = 0;",
              "      mismatches[chain] = 0;",
              "      first_bad[chain] = -1;",
              "    end",
              "",
              "    // shift in, then compare every scan_out after each clock",
              "    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin",
              "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
              "        if (cycle >= length[chain]) begin",
              "          expected = history[chain][cycle - length[chain]] ^ parity[chain];",
              "          seen = scan_out[port[chain]];",
              "          compares[chain] = compares[chain] + 1;",
              "          if (seen !== expected || ^expected === 1'bx) begin",
              "            mismatches[chain] = mismatches[chain] + 1;",
              "            if (first_bad[chain] < 0) begin",
              "              first_bad[chain] = cycle;",
              "              $display(\"shift: chain %0d first mismatch after %0d shifts, scan_out %b, expected %b\",",
              "                       port[chain], cycle, seen, expected);",
              "            end",
              "          end",
              "        end",
              "        history[chain][cycle] = lfsr[chain][0];",
              "        scan_in[port[chain]] = lfsr[chain][0];",
              "        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
              "      end",
              "      if (cycle % 1000 == 0) begin",
              "        $display(\"shift: cycle %0d of %0d\", cycle, CYCLES);",
              "        $fflush;",
              "      end",
              "      @(negedge clk);",
              "    end",
              ""]
    for slot, chain in enumerate(chains):
        label = f"chain {chain['index']}: length {chain['length']}, clock {chain['clock']}"
        lines += [f"    if (mismatches[{slot}] == 0 && compares[{slot}] >= 2 * length[{slot}])",
                  f"      $display(\"PASS shift {label}, %0d compares\", compares[{slot}]);",
                  "    else",
                  f"      $display(\"FAIL shift {label}, %0d compares, %0d mismatches\", compares[{slot}], mismatches[{slot}]);"]
    lines += ["    $display(\"shift: done\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lane", "policy", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--full", action="store_true", help="simulate every instance, not only the shift cone")
    parser.add_argument("--sequential-models", required=True, help="the platform's sequential cell models")
    arguments = parser.parse_args()
    out = Path(arguments.out)

    print(f"trace: reading {arguments.netlist}", flush=True)
    masters = read_pins(arguments.pins)
    netlist = Netlist(arguments.netlist, masters)
    print(f"trace: {netlist.module}, {len(netlist.instances)} instances", flush=True)

    # Check the scan ports
    width = 25 if arguments.level == "top" else 4
    needed = {"clk": None, "scan_en": None, "scan_in": (width - 1, 0), "scan_out": (width - 1, 0)}
    if arguments.level == "top":
        needed.update({"apb_pclk": None, "test_mode": None})
    missing = [name for name, span in needed.items()
               if name not in netlist.ports or (span and netlist.widths.get(name) != span)]
    ports_ok = report(not missing, f"ports: {', '.join(missing) if missing else 'all scan ports'}"
                      f"{' missing or of the wrong width' if missing else ' present'}")
    if not ports_ok:
        return 1

    # Trace every chain
    chains = [trace_chain(netlist, index, arguments.level) for index in range(width)]
    failures = 0
    for chain in chains:
        clock_ok = chain["clock"] == expected_clock(arguments.level, chain["index"])
        if not clock_ok and not chain["problems"]:
            chain["problems"].append(f"expected clock {expected_clock(arguments.level, chain['index'])}")
        blocks = [stage for stage in chain["stages"] if stage[0] == "block"]
        through = f", through {blocks[0][1]} chain {blocks[0][2]}" if blocks else ""
        text = (f"trace chain {chain['index']}: length {chain['length']}, clock {chain['clock']}, "
                f"{chain['inverters']} inverters, {'inverting' if chain['parity'] else 'non-inverting'}{through}")
        if chain["problems"]:
            text += " (" + "; ".join(chain["problems"][:3]) + ")"
        failures += not report(not chain["problems"], text)

    # Count the registers left off the chains
    on_chain = {stage[1] for chain in chains for stage in chain["stages"] if stage[0] == "flop"}
    registers = [name for name, (master, _) in netlist.instances.items()
                 if SCAN_FLOP.match(master) or PLAIN_REGISTER.match(master)]
    off_chain = [name for name in registers if name not in on_chain]
    failures += not report(not off_chain, f"coverage: {len(on_chain)} of {len(registers)} registers on chains"
                           + (f", first off chain {off_chain[0]}" if off_chain else ""))

    # Write the simulation netlist, with every Vt flavour on the RVT models
    out.mkdir(parents=True, exist_ok=True)
    kept = None if arguments.full else shift_cone(netlist)
    dropped = write_simulation_netlist(out / "netlist_sim.v", Path(arguments.netlist).read_text(), netlist, kept)
    if kept is None:
        print(f"trace: simulating all {len(netlist.instances)} instances", flush=True)
    else:
        print(f"trace: simulating the shift cone, {len(netlist.instances) - dropped} of "
              f"{len(netlist.instances)} instances", flush=True)
    write_stubs(out / "stubs.v", netlist)
    count = write_untimed_models(arguments.sequential_models, out / "sequential_untimed.v")
    print(f"trace: {count} sequential cell models copied without timing checks", flush=True)
    with open(out / "chains.txt", "w") as listing:
        for chain in chains:
            for position, stage in enumerate(chain["stages"]):
                listing.write(f"{chain['index']} {position} {' '.join(str(item) for item in stage)}\n")
    cycles = 3 * max(1, max(chain["length"] for chain in chains))
    write_testbench(out / "scan_shift_tb.v", netlist, chains, cycles)
    print(f"trace: wrote testbench for {len(chains)} chains, {cycles} shift cycles, in {out}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
