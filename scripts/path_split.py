# Path delay split between two reports

import argparse
import re
import sys

PIN = re.compile(r"^\s*((?:-?[\d.]+\s+)*)(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)\s*$")
NET = re.compile(r"^\s*(\S+)\s+\(net\)\s*$")
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(\S.*?)\s*$")
TIME = re.compile(r"^\s*(-?[\d.]+)\s+(\S.*?)\s*$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_path(text):
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)

    # Classify the report's lines
    entries = []
    for line in text.split("\n"):
        match = NET.match(line)
        if match:
            entries.append(("net", match.group(1)))
            continue
        match = PIN.match(line)
        if match:
            lead = match.group(1).split()
            wire = bool(entries) and entries[-1][0] == "net"
            entries.append(("pin", {
                "pin": match.group(5), "cell": match.group(6), "edge": match.group(4),
                "delay": float(match.group(2)), "time": float(match.group(3)),
                "slew": float(lead[-1]) if lead else None, "cap": float(lead[0]) if len(lead) == 2 else None,
                "wire": wire, "net": entries[-1][1] if wire else None}))
            continue
        match = LINE.match(line)
        if match:
            entries.append(("line", {"delay": float(match.group(1)), "time": float(match.group(2)), "text": match.group(3)}))
            continue
        match = TIME.match(line)
        if match:
            entries.append(("time", {"time": float(match.group(1)), "text": match.group(2)}))

    # Cut the launch and data part from the capture part
    times = [(index, entry[1]) for index, entry in enumerate(entries) if entry[0] == "time"]
    arrival_at = next(index for index, entry in times if entry["text"] == "data arrival time")
    required_at = next(index for index, entry in times if entry["text"] == "data required time")
    slack = next(entry["time"] for index, entry in times if entry["text"].startswith("slack"))
    first, second = entries[:arrival_at], entries[arrival_at + 1:required_at]

    # Launch: the startpoint's clock pin, or the reference register before an input port
    names = {start, instance(start)}
    launch_at = next(index for index, entry in enumerate(first)
                     if entry[0] == "pin" and (entry[1]["pin"] in names or instance(entry[1]["pin"]) in names))
    edge = next((entry[1]["time"] for entry in first if entry[0] == "line" and entry[1]["text"].startswith("clock ")), 0.0)
    external = [entry[1] for entry in first if entry[0] == "line" and entry[1]["text"].startswith("input external delay")]
    pins = [entry[1] for entry in first if entry[0] == "pin"]
    split = sum(1 for entry in first[:launch_at + 1] if entry[0] == "pin")
    if first[launch_at][1]["cell"] == "in":
        launch = (external[0]["time"] - external[0]["delay"] - edge) if external else 0.0
        launch_clock, data = pins[:split - 1], pins[split - 1:]
    else:
        launch = first[launch_at][1]["time"] - edge
        launch_clock, data = pins[:split], pins[split:]

    # Capture: the endpoint's clock pin, or the reference register before an output port
    capture_edge = next((entry[1]["time"] for entry in second if entry[0] == "line" and entry[1]["text"].startswith("clock ")), 0.0)
    capture_pins = [entry[1] for entry in second if entry[0] == "pin"]
    names = {end, instance(end)}
    found = [index for index, entry in enumerate(capture_pins) if entry["pin"] in names or instance(entry["pin"]) in names]
    capture_clock = capture_pins[:found[0] + 1] if found else capture_pins
    capture = capture_clock[-1]["time"] - capture_edge if capture_clock else 0.0
    setup = sum(entry[1]["delay"] for entry in second if entry[0] == "line" and entry[1]["text"] == "library setup time")
    return {"start": start, "end": end, "slack": slack, "launch": launch, "capture": capture, "setup": setup,
            "cell": sum(entry["delay"] for entry in data if not entry["wire"]),
            "wire": sum(entry["delay"] for entry in data if entry["wire"]),
            "parts": {"launch clock": launch_clock, "data": data, "capture clock": capture_clock}}


def read_report(path):
    text = open(path).read()
    return [read_path(part) for part in re.split(r"\n(?=Startpoint: )", text) if "data arrival time" in part]


# Each report holds the same paths in the same order, from report_checks
# -format full_clock_expanded -fields {input_pin slew capacitance net}. An
# input port's launch is the latency of the port budgets' reference register.
parser = argparse.ArgumentParser(description="Split the slack change of the same paths between two reports")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--detail", type=int, action="append", default=[], help="path number to list stage by stage")
args = parser.parse_args()
before, after = read_report(args.before), read_report(args.after)
if len(before) != len(after) or not before:
    sys.exit(f"path_split: FAIL {len(before)} paths in {args.before} and {len(after)} in {args.after}")
print(f"path_split: {len(before)} paths")

# One line a path, each column after minus before; the slack changes by
# capture - launch - cell - wire - setup
print("  n  slack before  after   launch  capture     cell     wire    setup  path")
for number, (old, new) in enumerate(zip(before, after), 1):
    if (old["start"], old["end"]) != (new["start"], new["end"]):
        sys.exit(f"path_split: FAIL path {number} differs: {old['start']} -> {old['end']} against {new['start']} -> {new['end']}")
    changes = [new[key] - old[key] for key in ("launch", "capture", "cell", "wire")] + [old["setup"] - new["setup"]]
    print(f"{number:3d} {old['slack']:13.2f} {new['slack']:6.2f} " + " ".join(f"{change:+8.2f}" for change in changes)
          + f"  {old['start']} -> {old['end']}")

# Stage by stage
for number in args.detail:
    old, new = before[number - 1], after[number - 1]
    print(f"\npath {number}: {old['start']} -> {old['end']}")
    for part in ("launch clock", "data", "capture clock"):
        print(f"  {part}")
        other = {(entry["pin"], entry["wire"]): entry for entry in new["parts"][part]}
        for entry in old["parts"][part]:
            match = other.get((entry["pin"], entry["wire"]))
            if match is None:
                print(f"    {entry['pin']} only in the first report")
                continue
            kind = "wire" if entry["wire"] else "cell"
            label = f"net {entry['net']}" if entry["wire"] else entry["cell"]
            print(f"    {kind} {entry['delay']:8.2f} {match['delay']:8.2f} {match['delay'] - entry['delay']:+7.2f}"
                  f"  {entry['pin']} ({label})")
