# Routed shapes of two databases, layer by layer

import argparse
import os
import sys

import odb


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"layers: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"layers: cannot read {path}")
    return db.getChip().getBlock()


def point(value):
    if isinstance(value, (list, tuple)):
        return value[0], value[1]
    return value.getX(), value.getY()


def via_boxes(via):
    return [(box.getTechLayer(), box) for box in via.getBoxes() if box.getTechLayer() is not None]


# Find a wire's RECT patches on some layers. The path iterator skips them,
# and the decoder's getRect has no Python binding, so their offsets are read
# from the wire's own data, where the n-th patch opcode holds the n-th patch.
def patches(wire, layers):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    ordinal = 0
    offsets = None
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = point(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = point(decoder.getPoint_ext()[:2])
        elif opcode == odb.dbWireDecoder.RECT:
            ordinal += 1
            if layer is None or layer.getName() not in layers:
                continue
            if offsets is None:
                offsets = [[wire.getData(index + step) for step in range(4)]
                           for index in range(wire.length()) if (wire.getOpcode(index) & 0x1f) == 14]
            x0, y0, x1, y1 = offsets[ordinal - 1]
            found.append((layer, x + x0, y + y0, x + x1, y + y1))
    return found


# Collect (owner, layer, rectangle) for every wire, via, patch, strap, fill and blockage
def shapes(block, layers):
    found = set()

    def add(owner, layer, x0, y0, x1, y1):
        if layer is not None and layer.getName() in layers:
            found.add((owner, layer.getName(), x0, y0, x1, y1))

    def add_via(owner, via, x, y):
        for layer, box in via_boxes(via):
            add(owner, layer, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())

    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            while walker.getNextPath(path):
                while walker.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = point(step.point)
                        add_via(name, via, x, y)
                    else:
                        add(name, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            for layer, x0, y0, x1, y1 in patches(wire, layers):
                add(name, layer, x0, y0, x1, y1)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = point(box.getViaXY())
                    add_via(name, via, x, y)
                else:
                    add(name, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        rect = fill.getRect()
        add("(fill)", fill.getTechLayer(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        add("(blockage)", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return found


def main():
    parser = argparse.ArgumentParser(description="Count the shapes that differ between two routed databases on some layers")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7", "M8", "M9"])
    parser.add_argument("--list", type=int, default=20, help="differing shapes to print")
    args = parser.parse_args()

    blocks = {}
    for role, path in (("base", args.base), ("changed", args.changed)):
        print(f"layers: reading {path}", flush=True)
        blocks[role] = read_block(path)

    # Refuse layer names that the technology lacks
    tech = blocks["base"].getTech()
    for layer in args.layers:
        if tech.findLayer(layer) is None:
            sys.exit(f"layers: the technology has no layer {layer}")
    scale = float(blocks["base"].getDbUnitsPerMicron())

    base = shapes(blocks["base"], set(args.layers))
    changed = shapes(blocks["changed"], set(args.layers))
    removed = sorted(base - changed)
    added = sorted(changed - base)

    # Report each layer, then the first differing shapes
    differing = 0
    for layer in args.layers:
        count_base = sum(1 for shape in base if shape[1] == layer)
        count_changed = sum(1 for shape in changed if shape[1] == layer)
        gone = sum(1 for shape in removed if shape[1] == layer)
        new = sum(1 for shape in added if shape[1] == layer)
        differing += gone + new
        print(f"layers: {layer}: {count_base} shapes in the base, {count_changed} in the changed database, "
              f"{gone} only in the base, {new} only in the changed one")
    for label, group in (("only in the base", removed), ("only in the changed one", added)):
        for owner, layer, x0, y0, x1, y1 in group[:args.list]:
            print(f"layers:   {label}: {layer} {owner} ({x0 / scale:.3f}, {y0 / scale:.3f}) ({x1 / scale:.3f}, {y1 / scale:.3f}) um")

    nets = sorted({shape[0] for shape in removed + added})
    if differing:
        print(f"layers: FAIL, {differing} shapes differ on {' '.join(args.layers)}, on {len(nets)} nets: {' '.join(nets[:20])}")
        sys.exit(1)
    print(f"layers: PASS, no shape differs on {' '.join(args.layers)}")


main()
