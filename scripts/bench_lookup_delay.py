#!/usr/bin/env python3
"""Bench a copy of the RTL with extra register stages in the lookup path"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE = "lane/jre_lane.sv"
PORT = "  jre_lookup_port u_lookup (\n"

# The first stage delays the request leaving the lane, the second the result entering it
STAGES = [
    ("request", "out", [("lkq_valid", "logic       "), ("lkq_path", "logic [31:0]"), ("lkq_tag", "logic [4:0] ")]),
    ("result", "in", [("lkr_valid", "logic       "), ("lkr_tag", "logic [4:0] "), ("lkr_hit", "logic       "),
                      ("lkr_action", "logic [6:0] ")]),
]


def add_stage(text, name, direction, signals):
    declarations = ""
    resets = ""
    loads = ""
    for signal, kind in signals:
        delayed = f"{signal}_delayed"
        text, count = re.subn(rf"(    \.{signal}\s+)\({signal}\),", rf"\g<1>({delayed}),", text, count=1)
        if count != 1 or PORT not in text:
            sys.exit(f"lookup delay: {signal} of u_lookup not found in {LANE}")
        source, target = (delayed, signal) if direction == "out" else (signal, delayed)
        declarations += f"  {kind} {delayed};\n"
        resets += f"      {target} <= '0;\n"
        loads += f"      {target} <= {source};\n"

    block = (f"  // Delay the {name} by one more register\n{declarations}\n"
             "  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n"
             f"{resets}    end else begin\n{loads}    end\n  end\n\n")
    return text.replace(PORT, block + PORT, 1)


def make_copy(stages, out):
    rtl = os.path.join(out, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    path = os.path.join(rtl, LANE)
    with open(path) as handle:
        text = handle.read()
    for name, direction, signals in STAGES[:stages]:
        text = add_stage(text, name, direction, signals)
    with open(path, "w") as handle:
        handle.write(text)
    return rtl


def checker_lines(text):
    marks = ("lookup check", "lookup of lane", "FIGURE lookup")
    return [line for line in text.splitlines() if any(mark in line for mark in marks)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", type=int, nargs="+", default=[1, 2], choices=[1, 2])
    parser.add_argument("--out", default="build/lookup-delay")
    parser.add_argument("runs", nargs="*", help="bench runs to play (default: all)")
    args = parser.parse_args()
    os.chdir(ROOT)

    flagged = {}
    for stages in args.stages:
        out = os.path.join(args.out, f"stages-{stages}")
        bench_out = os.path.join(out, "bench")

        # Copy the RTL and delay the lane's lookup path
        rtl = make_copy(stages, out)
        print(f"lookup delay: {stages} extra stage(s) in {rtl}/{LANE}", flush=True)

        # Play the bench on the copy with the checkers of tb/
        sources = " ".join(f"{rtl}/{group}/*.sv" for group in ("common", "lane", "policy", "top", "models"))
        environment = dict(os.environ, BENCH_SOURCES=sources + " tb/*.sv", BENCH_OUT=bench_out)
        bench = subprocess.run(["scripts/run_bench.sh", *args.runs], env=environment,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(out, "bench.txt"), "w") as handle:
            handle.write(bench.stdout)
        print(bench.stdout.rstrip(), flush=True)

        # Show the lookup checker's first failure or its figure in each run
        flagged[stages] = 0
        logs = os.path.join(bench_out, "logs")
        for name in sorted(os.listdir(logs)) if os.path.isdir(logs) else []:
            with open(os.path.join(logs, name), errors="replace") as handle:
                lines = checker_lines(handle.read())
            errors = [line for line in lines if "without a bank conflict" in line]
            figure = [line for line in lines if line.startswith("FIGURE")]
            flagged[stages] += bool(errors)
            print(f"  {name[:-4]}: " + (errors or figure or ["no lookup checker output"])[0], flush=True)
        print(f"lookup delay: {stages} extra stage(s), the lookup checker failed {flagged[stages]} run(s)", flush=True)

        # Replay the workload past the first error, for the checker's own report
        # Verilator stops at the first $error unless the error limit is raised.
        binary = os.path.join(bench_out, "obj", "Vjre_top_tb")
        if os.path.exists(binary):
            replay = subprocess.run([binary, "+test=workload", "+cases=tests/cases", "+period_ns=1.066",
                                     "+verilator+error+limit+1000000"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            lines = checker_lines(replay.stdout)
            failures = sum("without a bank conflict" in line for line in lines)
            print(f"lookup delay: workload replayed to the end, {failures} lookup(s) over the limit")
            for line in lines:
                if "without a bank conflict" not in line:
                    print(f"  {line}")

    # Succeed when the checker flags the deepest copy
    return 0 if flagged.get(max(args.stages), 0) > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
