# Model testbench drivers

import random

from engine import Engine, apb_time, core_time

CORE_PINS = (
    [f"s{n}_{name}" for n in range(4) for name in ("tdata", "tkeep", "tlast", "tvalid")]
    + [f"m{n}_tready" for n in range(4)] + ["rst_n"]
)
APB_PINS = ("paddr", "pwdata", "pwrite", "penable", "psel", "presetn")


def zero_core_pins():
    return {name: 0 for name in CORE_PINS}


def zero_apb_pins():
    return {name: 0 for name in APB_PINS}


class Source:
    """AXI4-Stream source: holds tvalid and data until the beat is taken."""

    def __init__(self, lane, documents, gap=0.0, seed=0, flag="go"):
        self.lane = lane
        self.documents = documents
        self.gap = gap
        self.random = random.Random(seed)
        self.flag = flag
        self.document = 0
        self.beat = 0
        self.valid = False
        self.accepted = []
        self.first_accept = None
        self.restarts = 0

    def done(self):
        return self.document >= len(self.documents)

    def rewind(self):
        if self.valid or self.beat:
            self.restarts += 1
        self.valid = False
        self.beat = 0

    def drive(self, cycle, bench, accepted_previous):
        if accepted_previous:
            beat = self.documents[self.document][self.beat]
            self.accepted.append(beat)
            if self.first_accept is None:
                self.first_accept = cycle - 1
            self.valid = False
            self.beat += 1
            if self.beat == len(self.documents[self.document]):
                self.document += 1
                self.beat = 0
        if not self.valid:
            if self.done() or not bench.flags.get(self.flag) or bench.core_reset_pin_low(cycle):
                return None
            if self.gap and self.random.random() < self.gap:
                return None
            self.valid = True
        return self.documents[self.document][self.beat]


class Sink:
    """AXI4-Stream sink with a tready pattern."""

    def __init__(self, lane, pattern=None, seed=0):
        self.lane = lane
        self.pattern = pattern
        self.random = random.Random(seed)
        self.beats = []
        self.last_take = None

    def ready(self, cycle):
        if self.pattern is None:
            return 1
        return int(bool(self.pattern(cycle, self.random)))


def random_stalls(probability, burst=1):
    """tready low with a given probability, in bursts of up to `burst` cycles."""
    state = {"left": 0}

    def pattern(cycle, generator):
        if state["left"] > 0:
            state["left"] -= 1
            return 0
        if generator.random() < probability:
            state["left"] = generator.randint(0, burst - 1)
            return 0
        return 1
    return pattern


class ApbMaster:
    """APB3 master running a script generator; each access yields (prdata, pslverr)."""

    def __init__(self, script, bench):
        self.script = script
        self.bench = bench
        self.operation = None
        self.phase = "idle"
        self.wait = 0
        self.predicate = None
        self.reset_pulse = None
        self.finished = False
        self.log = []
        self._advance(None)

    def _advance(self, value):
        try:
            self.operation = self.script.send(value)
        except StopIteration:
            self.operation = None
            self.finished = True

    def drive(self, cycle, previous_pins, previous_out):
        bench = self.bench
        pins = {"paddr": 0, "pwdata": 0, "pwrite": 0, "penable": 0, "psel": 0, "presetn": 1}
        if cycle < bench.apb_reset_cycles:
            pins["presetn"] = 0
            return pins

        # Finish the access in progress
        if self.phase == "access" and previous_out["pready"]:
            result = (previous_out["prdata"], previous_out["pslverr"])
            self.log.append((cycle - 1, self.operation, result))
            self.phase = "idle"
            self._advance(result)

        # A reset pulse abandons the access in progress
        if self.reset_pulse is not None:
            start, length = self.reset_pulse
            if start <= cycle < start + length:
                if self.phase == "access":
                    self.log.append((cycle, self.operation, "abandoned"))
                    self.phase = "idle"
                    self._advance(None)
                pins["presetn"] = 0
                return pins
            if cycle >= start + length:
                self.reset_pulse = None
        if self.phase == "access":
            return self._access_pins(pins, True)

        # Take operations until one occupies this cycle
        while self.operation is not None:
            operation = self.operation
            kind = operation[0]
            if kind in ("write", "read", "access_reset", "access_core_reset"):
                if kind == "access_reset":
                    self.reset_pulse = (cycle + operation[4], operation[5])
                elif kind == "access_core_reset":
                    bench.schedule_core_reset(apb_time(cycle) + operation[4], operation[5])
                self.phase = "access"
                if self.reset_pulse is not None and self.reset_pulse[0] <= cycle:
                    return self.drive(cycle, previous_pins, {"pready": 0})
                return self._access_pins(pins, False)
            if kind == "idle":
                if self.wait == 0:
                    self.wait = operation[1]
                self.wait -= 1
                if self.wait == 0:
                    self._advance(None)
                return pins
            if kind == "until":
                if operation[1](bench):
                    self._advance(None)
                    continue
                return pins
            if kind == "reset":
                self.reset_pulse = (cycle, operation[1])
                self._advance(None)
                return self.drive(cycle, previous_pins, {"pready": 0})
            if kind == "core_reset":
                bench.schedule_core_reset(apb_time(cycle), operation[1])
                self._advance(None)
                continue
            if kind == "set":
                bench.flags[operation[1]] = True
                self._advance(None)
                continue
            if kind == "call":
                operation[1](bench)
                self._advance(None)
                continue
            raise ValueError(f"unknown APB operation {operation!r}")
        return pins

    def _access_pins(self, pins, enable):
        operation = self.operation
        kind = operation[0]
        if kind == "read":
            write, address, data = 0, operation[1], 0
        elif kind == "write":
            write, address, data = 1, operation[1], operation[2]
        else:
            write, address, data = operation[1], operation[2], operation[3]
        pins.update(psel=1, penable=int(enable), pwrite=write, paddr=address, pwdata=data)
        return pins


class Bench:
    def __init__(self, scenario):
        self.scenario = scenario
        self.engine = Engine(scenario.eco, scenario.event_queue_depth)
        self.flags = {}
        self.sources = [Source(n, scenario.documents[n], scenario.gaps[n], scenario.seed * 10 + n,
                               scenario.source_flag) for n in range(4)]
        self.sinks = [Sink(n, scenario.sinks[n], scenario.seed * 10 + 5 + n) for n in range(4)]
        self.core_resets = [(0, scenario.core_reset_cycles)]
        self.apb_reset_cycles = scenario.apb_reset_cycles
        self.master = ApbMaster(scenario.apb_script(self), self)
        self.core_lines = []
        self.apb_lines = []
        self.core_pins = zero_core_pins()
        self.apb_pins = zero_apb_pins()
        self.apb_out = {"prdata": 0, "pready": 0, "pslverr": 0, "irq": 0}
        self.core_out = None
        self.first_accept = [None] * 4
        self.keys = [0] * 4
        self.redacted = [0] * 4
        self.lookups = [[] for _ in range(4)]
        for lane in self.engine.core.lanes:
            lane.history = []
        self.coverage = {"delay_line": 0, "event_queue": 0, "outstanding": 0, "request_fifo": 0,
                         "low_credits": 8, "stack": 0, "cb_hold": 0}

    def schedule_core_reset(self, time, length):
        cycle = 0
        while core_time(cycle) <= time:
            cycle += 1
        self.core_resets.append((cycle, length))

    def core_reset_pin_low(self, cycle):
        return any(start <= cycle < start + length for start, length in self.core_resets)

    def drive_core(self, cycle):
        pins = zero_core_pins()
        pins["rst_n"] = 0 if self.core_reset_pin_low(cycle) else 1
        if not pins["rst_n"]:
            for flag in self.scenario.reset_clears:
                self.flags.pop(flag, None)
        previous = self.core_pins
        out = self.core_out
        for n in range(4):
            source = self.sources[n]
            accepted = bool(out and previous[f"s{n}_tvalid"] and out[f"s{n}_tready"])
            if pins["rst_n"] == 0:
                if accepted:
                    source.drive(cycle, self, True)
                source.rewind()
                beat = None
            else:
                beat = source.drive(cycle, self, accepted)
            if beat is not None:
                pins[f"s{n}_tdata"], pins[f"s{n}_tkeep"], last = beat
                pins[f"s{n}_tlast"] = int(last)
                pins[f"s{n}_tvalid"] = 1
            pins[f"m{n}_tready"] = self.sinks[n].ready(cycle)
        return pins

    def observe_core(self, cycle, pins, out):
        coverage = self.coverage
        for lane in self.engine.core.lanes:
            coverage["delay_line"] = max(coverage["delay_line"], len(lane.delay_line))
            coverage["event_queue"] = max(coverage["event_queue"], len(lane.event_queue))
            coverage["outstanding"] = max(coverage["outstanding"], lane.outstanding)
            coverage["request_fifo"] = max(coverage["request_fifo"], len(lane.request_fifo))
            coverage["low_credits"] = min(coverage["low_credits"], lane.credits)
            coverage["stack"] = max(coverage["stack"], len(lane.tracker.stack))
            if lane.cb is not None and lane.cb_next < len(lane.cb.events) - 1:
                coverage["cb_hold"] += 1
        for n in range(4):
            lane = self.engine.core.lanes[n]
            self.keys[n] += lane.sts["key"]
            self.redacted[n] += lane.sts["match"]
            valid, path, tag = lane.lkq
            if valid:
                self.lookups[n].append((cycle, path, tag))
            if out[f"m{n}_tvalid"] and pins[f"m{n}_tready"]:
                self.sinks[n].beats.append((out[f"m{n}_tdata"], out[f"m{n}_tkeep"],
                                            bool(out[f"m{n}_tlast"])))
                self.sinks[n].last_take = cycle
            if pins[f"s{n}_tvalid"] and out[f"s{n}_tready"] and self.first_accept[n] is None:
                self.first_accept[n] = cycle

    def quiet(self):
        core = self.engine.core
        if not all(source.done() for source in self.sources):
            return False
        if not all(lane.sts["idle"] for lane in core.lanes):
            return False
        slices = core.in_edge + core.out_edge + [s for s in core.in_channel + core.out_channel if s]
        return all(s.count == 0 for s in slices)

    def run(self, limit=200000, tail=24, progress=None):
        engine = self.engine
        quiet_since = None
        while True:
            if engine.next_edge_is_core():
                cycle = engine.core_cycle
                if progress and cycle and cycle % 2000 == 0:
                    progress(cycle)
                engine.core_edge(self.core_pins)
                out = engine.core_outputs()
                pins = self.drive_core(cycle)
                self.core_lines.append((pins, out, engine.core.reset_seen))
                self.observe_core(cycle, pins, out)
                self.core_pins = pins
                self.core_out = out
                if self.master.finished and self.quiet():
                    quiet_since = cycle if quiet_since is None else quiet_since
                    if cycle - quiet_since >= tail:
                        break
                else:
                    quiet_since = None
                if cycle >= limit:
                    raise RuntimeError(f"run did not finish in {limit} core cycles")
            else:
                self._apb_edge()
        while not engine.next_edge_is_core():
            self._apb_edge()

    def _apb_edge(self):
        engine = self.engine
        cycle = engine.apb_cycle
        engine.apb_edge(self.apb_pins)
        pins = self.master.drive(cycle, self.apb_pins, self.apb_out)
        out = engine.apb_outputs(pins)
        self.apb_lines.append((pins, out, engine.apb.reset_seen))
        self.apb_pins = pins
        self.apb_out = out
