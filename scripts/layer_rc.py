# Wire RC per layer of an extracted SPEF

import argparse
import os
import re
import sys

import numpy
import odb

layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
cuts = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}

parser = argparse.ArgumentParser(
    description="Fit R and C per micron of each routing layer; run as openroad -python -no_splash scripts/layer_rc.py")
parser.add_argument("database")
parser.add_argument("spef")
parser.add_argument("--min-um", type=float, default=5.0)
args = parser.parse_args()
for path in (args.database, args.spef):
    if not os.path.isfile(path):
        sys.exit(f"layer_rc: FAIL missing {path}")

# Read routed length by layer and vias by cut layer
print(f"layer_rc: reading {args.database}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
routed = {}
path = odb.dbWirePath()
step = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    lengths = dict.fromkeys(layers, 0.0)
    vias = dict.fromkeys(cuts, 0)
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in vias:
                        vias[layer.getName()] += 1
                        break
            elif shape.getTechLayer().getName() in lengths:
                width = min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
                span = max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
                lengths[shape.getTechLayer().getName()] += (span - width) / unit
    routed[net.getName().replace("\\", "")] = (lengths, vias)
print(f"layer_rc: {len(routed)} routed nets", flush=True)

# Read each net's total capacitance (fF) and summed resistance (ohm)
print(f"layer_rc: reading {args.spef}", flush=True)
names = {}
capacitance = {}
resistance = {}
c_scale = r_scale = 1.0
section = None
current = None
with open(args.spef) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*C_UNIT":
            c_scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2]]
        elif fields[0] == "*R_UNIT":
            r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1000.0}[fields[2]]
        elif fields[0] == "*NAME_MAP":
            section = "map"
        elif fields[0] == "*D_NET":
            current = names.get(fields[1], fields[1]).replace("\\", "")
            capacitance[current] = float(fields[2]) * c_scale
            resistance[current] = 0.0
            section = "net"
        elif fields[0] == "*RES":
            section = "res"
        elif fields[0] in ("*CAP", "*CONN", "*END"):
            section = "net"
        elif section == "map" and len(fields) == 2:
            names[fields[0]] = fields[1]
        elif section == "res" and len(fields) == 4:
            resistance[current] += float(fields[3]) * r_scale

# Fit one C and one R a layer by least squares over the nets. The cut
# resistances are those that extract_routed sets, and come off first.
rows = []
caps = []
ohms = []
for name, (lengths, vias) in routed.items():
    if name not in capacitance or sum(lengths.values()) < args.min_um:
        continue
    rows.append([lengths[layer] for layer in layers])
    caps.append(capacitance[name])
    ohms.append(resistance[name] - sum(vias[cut] * value for cut, value in cuts.items()))
if not rows:
    sys.exit("layer_rc: FAIL no net of the database is in the SPEF")
rows = numpy.array(rows)
fit_c = numpy.linalg.lstsq(rows, numpy.array(caps), rcond=None)[0]
fit_r = numpy.linalg.lstsq(rows, numpy.array(ohms), rcond=None)[0]

# Read the platform's estimate
estimate = {}
setrc = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl")
if os.path.isfile(setrc):
    for line in open(setrc):
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            estimate[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))

print(f"layer_rc: {len(rows)} nets of at least {args.min_um:g} um")
print("layer   length um   C fF/um  setRC   R ohm/um  setRC")
totals = rows.sum(axis=0)
for index, layer in enumerate(layers):
    if totals[index] < 100:
        continue
    r_setrc, c_setrc = estimate.get(layer, (float("nan"), float("nan")))
    print(f"{layer:6s} {totals[index]:10.0f} {fit_c[index]:9.3f} {c_setrc:6.3f} {fit_r[index]:9.1f} {r_setrc:6.1f}")
