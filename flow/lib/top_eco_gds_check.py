#!/usr/bin/env python3
# Lane check of a merged top GDS

import argparse
import collections
import sys

import klayout.db as db


def lane_cells(path, name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        return None, 0
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    placed = 0
    for parent in layout.each_cell():
        for instance in parent.each_inst():
            if instance.cell_index == cell.cell_index():
                placed += instance.size()
    return counts, placed


def total(counts):
    return sum(counts.values())


parser = argparse.ArgumentParser()
parser.add_argument("merged", help="merged top GDS")
parser.add_argument("wanted", help="GDS of the lane revision that must be in it")
parser.add_argument("other", help="GDS of the lane revision that must not be in it")
parser.add_argument("--cell", default="jre_lane")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--m6", nargs=2, metavar=("BASE", "REVISION"),
                    help="M6 shape lists of the lane that the top was routed on and of the merged lane")
arguments = parser.parse_args()

# Read the lane cell of each file
print(f"top-eco-gds: reading {arguments.merged}", flush=True)
merged, placed = lane_cells(arguments.merged, arguments.cell)
print(f"top-eco-gds: reading {arguments.wanted}", flush=True)
wanted, _ = lane_cells(arguments.wanted, arguments.cell)
print(f"top-eco-gds: reading {arguments.other}", flush=True)
other, _ = lane_cells(arguments.other, arguments.cell)

failures = []
if merged is None:
    failures.append(f"{arguments.merged} has no cell {arguments.cell}")
if wanted is None or other is None:
    failures.append(f"a lane GDS has no cell {arguments.cell}")
if failures:
    for failure in failures:
        print(f"top-eco-gds: FAIL {failure}")
    sys.exit(1)

# Compare instance counts by master
print(f"top-eco-gds: {arguments.cell} holds {total(merged)} instances in the merged GDS, "
      f"{total(wanted)} in {arguments.wanted}, {total(other)} in {arguments.other}")
if wanted == other:
    failures.append(f"{arguments.wanted} and {arguments.other} hold the same cells, so they cannot be told apart")
for master in sorted(set(merged) | set(wanted)):
    if merged[master] != wanted[master]:
        failures.append(f"{master}: {merged[master]} in the merged GDS against {wanted[master]} in {arguments.wanted}")
changed = {master: wanted[master] - other[master] for master in set(wanted) | set(other) if wanted[master] != other[master]}
for master in sorted(changed):
    print(f"top-eco-gds: {master} {other[master]} -> {wanted[master]} ({changed[master]:+d})")

# Count the placed copies
print(f"top-eco-gds: {arguments.cell} placed {placed} times")
if placed != arguments.copies:
    failures.append(f"{arguments.cell} is placed {placed} times, not {arguments.copies}")

# Compare the lane's M6 shapes with those the top was routed on
# The top routes M6 over the lane between the base lane's own M6 shapes, so
# a shape that the revision adds can short a top wire that no check of the
# lane level sees.
if arguments.m6:
    shapes = [set(line.strip() for line in open(path) if line.strip()) for path in arguments.m6]
    added = sorted(shapes[1] - shapes[0])
    print(f"top-eco-gds: M6 shapes {len(shapes[0])} in {arguments.m6[0]}, {len(shapes[1])} in {arguments.m6[1]}, "
          f"{len(added)} added")
    for shape in added:
        print(f"top-eco-gds: M6 shape added at {shape}")
    if added:
        failures.append(f"the lane has {len(added)} M6 shapes that the top was not routed around")

for failure in failures[:20]:
    print(f"top-eco-gds: FAIL {failure}")
if failures:
    print(f"top-eco-gds: FAIL, {len(failures)} differences")
    sys.exit(1)
print(f"top-eco-gds: PASS, the merged {arguments.cell} matches {arguments.wanted}")
