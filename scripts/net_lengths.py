# Routed length of every signal net of a level
import os
import sys

import odb

database_path = os.environ.get("NET_DB", "build/top/final.odb")
minimum_um = float(os.environ.get("NET_MIN_UM", "100"))
output_path = os.environ.get("NET_LENGTHS", "build/own-checks/net_lengths.txt")
if not os.path.isfile(database_path):
    print(f"net_lengths: FAIL missing database {database_path}")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

# List signal nets at or above the length, longest first
rows = []
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    length = wire.getLength() / unit
    if length >= minimum_um:
        rows.append((length, net.getName(), net.getSigType()))
if routed == 0:
    print(f"net_lengths: FAIL no routed signal net in {database_path}")
    sys.exit(1)
os.makedirs(os.path.dirname(output_path) or ".", exist_ok=True)
with open(output_path, "w") as output:
    for length, name, kind in sorted(rows, reverse=True):
        output.write(f"{length:.1f} {kind} {name}\n")
print(f"net_lengths: {len(rows)} of {routed} routed nets are {minimum_um:g} um or longer, in {output_path}")
