# Clock wire in the banks' pin-access bands
import argparse
import sys

import odb

parser = argparse.ArgumentParser(
    description="List the met3 wire of the clock nets above the gates (rule clock_double_spacing) that lies in a "
                "bank's north or south pin-access band (2.0 um) or within the band and the double spacing (2.6 um), "
                "and fail if there is any. Run under openroad -python on a routed database.")
parser.add_argument("--odb", required=True)
parser.add_argument("--plant", action="store_true",
                    help="add a met3 wire 1 um below the first bank's south edge, which must make the script fail")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rule = block.findNonDefaultRule("clock_double_spacing")
if rule is None:
    sys.exit(f"clock_bands: {args.odb} has no rule clock_double_spacing")

# Bands along each bank's north and south edges
bands = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for reach in (2.0, 2.6):
        depth = round(reach * dbu)
        bands.append((inst.getName(), "south", reach, box.xMin(), box.yMin() - depth, box.xMax(), box.yMin()))
        bands.append((inst.getName(), "north", reach, box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth))
if not bands:
    sys.exit(f"clock_bands: no macro in {args.odb}")

# Collect the met3 segments of the clock nets
nets = [net for net in block.getNets() if net.getNonDefaultRule() == rule]
segments = []
for net in nets:
    wire = net.getWire()
    if wire is None:
        sys.exit(f"clock_bands: {net.getName()} has no routed wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            last = None
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer.getName() == "met3":
                half = layer.getWidth() // 2
                segments.append((net.getName(), min(point[0], last[0]) - half, min(point[1], last[1]) - half,
                                 max(point[0], last[0]) + half, max(point[1], last[1]) + half))
            last = point
        operation = decoder.next()
print(f"clock_bands: {len(nets)} clock nets, {len(segments)} met3 segments, "
      f"{sum(max(s[3] - s[1], s[4] - s[2]) for s in segments) / dbu:.0f} um", flush=True)

if args.plant:
    first = bands[0]
    segments.append((nets[0].getName() + " (planted)", first[3] + dbu, first[6] - round(1.2 * dbu),
                     first[3] + 50 * dbu, first[6] - round(1.06 * dbu)))

# Count the segments in each band
counts = {2.0: 0, 2.6: 0}
for name, reach_side, reach, x0, y0, x1, y1 in bands:
    for net, sx0, sy0, sx1, sy1 in segments:
        if sx0 < x1 and sx1 > x0 and sy0 < y1 and sy1 > y0:
            counts[reach] += 1
            print(f"clock_bands: {net} on met3 at y {sy0 / dbu:.2f} to {sy1 / dbu:.2f} um, "
                  f"in the {reach} um {reach_side} band of {name}")
print(f"clock_bands: {len(bands) // 2} bands, {counts[2.0]} segments in the 2.0 um bands, "
      f"{counts[2.6]} within 2.6 um")
if counts[2.0] or counts[2.6]:
    print("clock_bands: FAIL")
    sys.exit(1)
print("clock_bands: PASS")
