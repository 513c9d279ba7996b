#!/usr/bin/env python3
# Nets to route again around the router's violations
"""Write the nets that the router's report names, and the signal nets with
wires within --reach um of a violation, one name a line."""
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--drc", required=True, help="the detailed router's violation report")
parser.add_argument("--reach", type=float, default=1.0)
parser.add_argument("--any-layer", action="store_true", help="count wires near a violation on any layer")
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None or database.getChip() is None:
    print(f"route_repair_nets: cannot read {args.odb}")
    sys.exit(2)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Read the violations
names = set()
boxes = []
with open(args.drc) as handle:
    for line in handle:
        names.update(re.findall(r"net:(\S+)", line))
        found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", line)
        if found:
            x0, y0, x1, y1 = (round(float(value) * units) for value in found.groups()[:4])
            reach = round(args.reach * units)
            boxes.append((found.group(5), (x0 - reach, y0 - reach, x1 + reach, y1 + reach)))
print(f"route_repair_nets: {len(boxes)} violations on {len(names)} nets in {args.drc}", flush=True)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Add the nets with wires near a violation on its layer
near = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None or net.getName() in names:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path) and net.getName() not in near:
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            layer = shape.getTechLayer().getName()
            if any((args.any_layer or layer == box_layer) and touches(rect, box) for box_layer, box in boxes):
                near.add(net.getName())
                break
print(f"route_repair_nets: {len(near)} more nets within {args.reach} um"
      f"{' on any layer' if args.any_layer else ''}", flush=True)
with open(args.out, "w") as handle:
    for name in sorted(names | near):
        handle.write(name + "\n")
