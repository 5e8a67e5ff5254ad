# Vector generator for the bench runs

import argparse
import math
import os
import sys
import time

from bench import Bench
from engine import APB_PERIOD, CORE_PERIOD, EVENT_QUEUE_DEPTH
from bytemodel import run_lane
from rules import lookup
from scenarios import RUNS

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")

# Vector sets played one after the other in one bench run
SEQUENCES = {"siblings+nulls": ("siblings", "nulls")}

# Both clocks rise in the same phase as at time 0 once every 5.33 us
COMMON_PS = math.lcm(CORE_PERIOD, APB_PERIOD)
COMMON_CORE_CYCLES = COMMON_PS // CORE_PERIOD
COMMON_APB_CYCLES = COMMON_PS // APB_PERIOD


def core_line(pins, out, check):
    value = 0
    for n in range(4):
        base = 75 * n
        value |= pins[f"s{n}_tdata"] << base
        value |= pins[f"s{n}_tkeep"] << (base + 64)
        value |= pins[f"s{n}_tlast"] << (base + 72)
        value |= pins[f"s{n}_tvalid"] << (base + 73)
        value |= pins[f"m{n}_tready"] << (base + 74)
        base += 300
        value |= out[f"m{n}_tdata"] << base
        value |= out[f"m{n}_tkeep"] << (base + 64)
        value |= out[f"m{n}_tlast"] << (base + 72)
        value |= out[f"m{n}_tvalid"] << (base + 73)
        value |= out[f"s{n}_tready"] << (base + 74)
    value |= pins["rst_n"] << 600
    value |= int(check) << 601
    return f"{value:0152X}"


def apb_line(pins, out, check):
    value = pins["paddr"] & 0xFFF
    value |= (pins["pwdata"] & 0xFFFFFFFF) << 12
    value |= pins["pwrite"] << 44
    value |= pins["penable"] << 45
    value |= pins["psel"] << 46
    value |= pins["presetn"] << 47
    value |= out["prdata"] << 48
    value |= out["pready"] << 80
    value |= out["pslverr"] << 81
    value |= out["irq"] << 82
    value |= int(check) << 83
    return f"{value:032X}"


def lookup_line(cycle, lane, path, tag):
    if cycle >= 1 << 20:
        raise ValueError(f"lookup at core cycle {cycle} does not fit the line's 20-bit cycle field")
    return f"{(lane << 60) | (cycle << 40) | (tag << 32) | path:016X}"


class Vectors:
    """The lines of a run's three files, without their sentinels."""

    def __init__(self, core, apb, sends):
        self.core = core
        self.apb = apb
        self.sends = sends

    @classmethod
    def of(cls, bench):
        core = [core_line(pins, out, check) for pins, out, check in bench.core_lines]
        apb = [apb_line(pins, out, check) for pins, out, check in bench.apb_lines]
        # Requests in cycle order, lanes in order within a cycle
        sends = sorted((cycle, lane, path, tag) for lane in range(4) for cycle, path, tag in bench.lookups[lane])
        return cls(core, apb, sends)

    def then(self, second):
        """These vectors, then `second` from the next point at which both clocks stand as at time 0.

        The lines in between drive every input 0, both resets included, and check nothing.
        """
        steps = 1 + max(len(self.core) // COMMON_CORE_CYCLES, len(self.apb) // COMMON_APB_CYCLES)
        start = steps * COMMON_CORE_CYCLES
        core = self.core + ["0" * 152] * (start - len(self.core)) + second.core
        apb = self.apb + ["0" * 32] * (steps * COMMON_APB_CYCLES - len(self.apb)) + second.apb
        sends = self.sends + [(cycle + start, lane, path, tag) for cycle, lane, path, tag in second.sends]
        return Vectors(core, apb, sends), start, steps * COMMON_APB_CYCLES

    def write(self, out_dir, name):
        os.makedirs(out_dir, exist_ok=True)
        files = (("core", self.core, 152), ("apb", self.apb, 32),
                 ("lookups", [lookup_line(*send) for send in self.sends], 16))
        for kind, lines, digits in files:
            with open(os.path.join(out_dir, f"{name}.{kind}.hex"), "w") as handle:
                for line in lines:
                    handle.write(line + "\n")
                handle.write("F" * digits + "\n")


def byte_model_check(bench, scenario):
    """Compare each lane's output stream with the byte model over the final rule table."""
    rows = bench.engine.core.policy.rows
    problems = []
    for n in range(4):
        accepted = bench.sources[n].accepted
        configs = bench.engine.core.lanes[n].history
        if len(configs) != len(accepted):
            problems.append(f"lane {n}: {len(accepted)} beats accepted, {len(configs)} classified")
            continue
        run = run_lane(accepted, lambda path: lookup(rows, path), scenario.eco, configs=configs)
        got = bench.sinks[n].beats
        if run.beats != got:
            index = next((i for i, (a, b) in enumerate(zip(run.beats, got)) if a != b),
                         min(len(run.beats), len(got)))
            problems.append(f"lane {n}: byte model differs at output beat {index} "
                            f"({len(run.beats)} expected, {len(got)} taken)")
    return problems


def coverage_text(bench):
    lanes = bench.coverage
    policy = bench.engine.core.policy.coverage
    meetings = 0
    for cycle, bank, row in policy["rule_writes"]:
        meetings += sum(1 for read in policy["row_reads"].get((bank, row), []) if abs(read - cycle) <= 2)
    return (f"max delay line {lanes['delay_line']}, event queue {lanes['event_queue']}, "
            f"request FIFO {lanes['request_fifo']}, outstanding {lanes['outstanding']}, "
            f"stack {lanes['stack']}, min credits {lanes['low_credits']}, "
            f"classifier hold cycles {lanes['cb_hold']}, bank reads {policy['reads']} "
            f"({policy['shared_reads']} shared), probes left waiting {policy['waiting_probes']}, "
            f"rule writes {len(policy['rule_writes'])}, probes within 2 cycles of a write "
            f"on their row {meetings}")


def summarize(bench, scenario):
    cycles = len(bench.core_lines)
    beats = [len(source.accepted) for source in bench.sources]
    keys = sum(bench.keys)
    redacted = sum(bench.redacted)
    lookups = sum(map(len, bench.lookups))
    text = (f"{scenario.name}: {cycles} core cycles, {len(bench.apb_lines)} APB cycles, "
            f"beats per lane {'/'.join(map(str, beats))}, keys {keys}, lookups sent {lookups}, "
            f"redacted {redacted}, "
            f"rule rows written {len(bench.engine.core.policy.coverage['rule_writes'])}")
    figure = None
    if getattr(scenario, "measure_throughput", False):
        figures = []
        for n in range(4):
            first = bench.first_accept[n]
            last = bench.sinks[n].last_take
            figures.append((last - first + 1) / beats[n])
        figure = sum(figures) / 4
        text += ", cycles per beat " + "/".join(f"{f:.3f}" for f in figures) + f" (mean {figure:.3f})"
    return text, figure


def generate(name, eco=False, event_queue_depth=EVENT_QUEUE_DEPTH, out_dir=None, write=True):
    scenario = RUNS[name](eco=eco, event_queue_depth=event_queue_depth)
    started = time.time()
    print(f"[{name}] {scenario.description}", flush=True)
    bench = Bench(scenario)
    bench.run(progress=lambda cycle: print(f"[{name}]   cycle {cycle}", flush=True))
    problems = []
    if scenario.expect_byte_model:
        problems = byte_model_check(bench, scenario)
    problems += scenario.check(bench)
    vectors = Vectors.of(bench)
    if write:
        vectors.write(out_dir or CASES, name)
    text, figure = summarize(bench, scenario)
    print(f"[{name}]   coverage: {coverage_text(bench)}", flush=True)
    for note in scenario.notes:
        print(f"[{name}]   {note}", flush=True)
    for problem in problems:
        print(f"[{name}]   PROBLEM: {problem}", flush=True)
    print(f"{text} ({time.time() - started:.1f} s)", flush=True)
    if figure is not None:
        print(f"FIGURE cycles_per_beat {figure:.4f}", flush=True)
    return vectors, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Regenerate the bench vectors in tests/cases")
    parser.add_argument("--run", action="append", choices=sorted(RUNS) + sorted(SEQUENCES),
                        help="one run or sequence of runs (repeatable)")
    parser.add_argument("--eco", action="store_true", help="ECO revision, into tests/cases/eco")
    parser.add_argument("--event-queue-depth", type=int, default=EVENT_QUEUE_DEPTH)
    parser.add_argument("--out", help="output folder")
    parser.add_argument("--no-write", action="store_true", help="simulate and check only")
    args = parser.parse_args(argv)
    out_dir = args.out or (os.path.join(CASES, "eco") if args.eco else CASES)
    names = args.run or list(RUNS) + list(SEQUENCES)
    generated = {}
    failed = set()

    def run(name):
        if name not in generated:
            generated[name], problems = generate(name, args.eco, args.event_queue_depth, out_dir,
                                                 not args.no_write)
            if problems:
                failed.add(name)
        return generated[name]

    for name in names:
        if name not in SEQUENCES:
            run(name)
            continue

        # Join the parts, each as the model wrote it
        first, second = SEQUENCES[name]
        vectors, core_start, apb_start = run(first).then(run(second))
        if not args.no_write:
            vectors.write(out_dir, name)
        print(f"{name}: {first}, then {second} from core cycle {core_start} and APB cycle {apb_start}, "
              f"{len(vectors.core)} core cycles, {len(vectors.apb)} APB cycles, "
              f"lookups sent {len(vectors.sends)}", flush=True)
        if failed & set(SEQUENCES[name]):
            failed.add(name)
    print(f"{len(names) - len(failed & set(names))} runs clean, {len(failed & set(names))} with problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
