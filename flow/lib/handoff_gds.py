# Read-back check of the engine's merged GDS

import re
import sys

import pya

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff-check: FAIL {message}", flush=True)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} does not read: {error}")
        return None
    return layout


def content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


# Read the die size from the abstract. The paths gds, lef, lane_gds and
# policy_gds come from klayout's -rd options.
with open(lef) as channel:
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", channel.read(), re.M)
if not size:
    fail(f"{lef} has no SIZE")
    width = height = 0.0
else:
    width, height = float(size.group(1)), float(size.group(2))

# Read the merged layout and find its one top cell
layout = read(gds)
if layout is not None:
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff-check: {gds} reads back, {layout.cells()} cells, top cells {', '.join(tops)}", flush=True)
    if tops != ["jre_top"]:
        fail(f"top cells are {tops}, not jre_top alone")
    else:
        top = layout.top_cell()
        box = top.dbbox()
        print(f"handoff-check: jre_top spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
              f"abstract {width:.3f} x {height:.3f} um", flush=True)
        if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
            fail("jre_top extends beyond the abstract's outline")
        if box.width() < 0.99 * width or box.height() < 0.99 * height:
            fail("jre_top covers less than 99% of the abstract's outline")

        # Count the partitions placed in the top
        placed = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + 1
        print(f"handoff-check: jre_top places jre_lane {placed.get('jre_lane', 0)} times, "
              f"jre_policy {placed.get('jre_policy', 0)} times", flush=True)
        if placed.get("jre_lane", 0) != 4 or placed.get("jre_policy", 0) != 1:
            fail("jre_top does not place four jre_lane and one jre_policy")

        # Compare each partition with the revision's own GDS of it
        for name, path in (("jre_lane", lane_gds), ("jre_policy", policy_gds)):
            own = read(path)
            merged_cell = layout.cell(name)
            if own is None or merged_cell is None or own.cell(name) is None:
                fail(f"{name} is missing from the merged GDS or from {path}")
                continue
            merged = content(layout, merged_cell)
            alone = content(own, own.cell(name))
            print(f"handoff-check: {name} has {merged[0]} shapes and {merged[1]} instances, "
                  f"its own GDS {alone[0]} and {alone[1]}", flush=True)
            if merged != alone:
                fail(f"{name} in the merged GDS differs from {path}")

        # Name the cells without layout, which the SRAMs' views leave empty
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        print(f"handoff-check: cells without layout: {', '.join(empty) if empty else 'none'}", flush=True)
        if any(not name.startswith("fake") for name in empty):
            fail("cells other than the fake SRAMs have no layout")

if failures:
    print(f"handoff-check: gds FAILED with {len(failures)} findings", flush=True)
    sys.exit(1)
print("handoff-check: gds passed", flush=True)
