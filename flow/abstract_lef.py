# Abstract LEF obstructions
import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--raw", required=True, help="abstract from write_abstract_lef -bloat_factor 0")
parser.add_argument("--out", required=True)
args = parser.parse_args()

TRACK_PITCH_UM = 0.92
TRACK_OFFSET_UM = 0.46
RESERVED_EVERY = 4
BAND_UM = 2.0
FULL_LAYERS = ("li1", "met1", "met2", "met3")
SUPPLIES = ("VDD", "VSS")

print(f"abstract_lef: reading {args.odb}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
tech = db.getTech()
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
met4 = tech.findLayer("met4")


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


# Find the reserved tracks on the database's met4 grid
grid = block.findTrackGrid(met4)
if grid is None or grid.getNumGridPatternsX() != 1:
    sys.exit("abstract_lef: the database has no single met4 track pattern")
origin, _, step = grid.getGridPatternX(0)
if (origin - die.xMin(), step) != (round(TRACK_OFFSET_UM * units), round(TRACK_PITCH_UM * units)):
    sys.exit(f"abstract_lef: met4 tracks at {(origin - die.xMin()) / units} + {step / units} k um, "
             f"not at {TRACK_OFFSET_UM} + {TRACK_PITCH_UM} k um")
pitch = step * RESERVED_EVERY

# A reserved track is open where a minimum-width route on it keeps the
# minimum spacing to every obstruction
half = met4.getWidth() // 2 + met4.findV55Spacing(met4.getWidth(), 0)
tracks = []
x = origin
while x + half <= die.xMax():
    if x - half >= die.xMin():
        tracks.append(x)
    x += pitch
print(f"abstract_lef: {len(tracks)} reserved met4 tracks, open {2 * half / units:.2f} um wide", flush=True)

# Collect the macro footprints with their pin-access bands
band = round(BAND_UM * units)
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keepouts.append((box.xMin(), box.yMin() - band, box.xMax(), box.yMax() + band))
print(f"abstract_lef: {len(keepouts)} macro footprints with {BAND_UM} um bands", flush=True)

# Split each track into its open and closed spans
open_spans = {}
closed_spans = {}
for x in tracks:
    cuts = sorted((max(k[1], die.yMin()), min(k[3], die.yMax())) for k in keepouts
                  if k[0] < x + half and k[2] > x - half)
    merged = []
    for low, high in cuts:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    spans = []
    y = die.yMin()
    for low, high in merged:
        if low > y:
            spans.append((y, low))
        y = max(y, high)
    if y < die.yMax():
        spans.append((y, die.yMax()))
    open_spans[x] = spans
    closed_spans[x] = [tuple(span) for span in merged]


# Gather the block's own met4 metal
def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def met4_shapes():
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        yield from (rect for layer, rect in via_boxes(via, *shape.getViaXY()) if layer == "met4")
                    elif shape.getTechLayer().getName() == "met4":
                        yield (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    yield from (rect for layer, rect in via_boxes(via, *box.getViaXY()) if layer == "met4")
                elif box.getTechLayer().getName() == "met4":
                    yield (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "met4":
                    yield (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        if fill.getTechLayer().getName() == "met4":
            rect = odb.Rect()
            fill.getRect(rect)
            yield (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    # Cells other than the macros, which lie inside their keepouts
    geometry = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getName() not in geometry:
            boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            boxes += list(master.getObstructions())
            geometry[master.getName()] = [box for box in boxes
                                          if box.getTechLayer() is not None and box.getTechLayer().getName() == "met4"]
        for box in geometry[master.getName()]:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                inst.getTransform().apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            yield (xs[0], ys[0], xs[1], ys[1])


# Keep the metal that lies on an open span as an obstruction of its own
print("abstract_lef: reading the block's met4 shapes", flush=True)
blocking = set()
blocked_tracks = collections.Counter()
shape_count = 0
for rect in met4_shapes():
    shape_count += 1
    first = max((rect[0] - half - origin) // pitch, 0)
    for k in range(first, (rect[2] + half - origin) // pitch + 1):
        x = origin + k * pitch
        if x not in open_spans or not (rect[0] < x + half and rect[2] > x - half):
            continue
        if any(rect[1] < high and rect[3] > low for low, high in open_spans[x]):
            blocking.add(rect)
            blocked_tracks[x] += 1
print(f"abstract_lef: {shape_count} met4 shapes, {len(blocking)} of them on open spans of "
      f"{len(blocked_tracks)} reserved tracks", flush=True)
for x, number in sorted(blocked_tracks.items()):
    print(f"abstract_lef: track x = {(x - die.xMin()) / units:.2f} um stays obstructed by {number} shapes of the "
          f"block's own metal", flush=True)

# Read the raw abstract
with open(args.raw) as handle:
    raw = handle.read()
start = raw.find("\n  OBS\n")
end = raw.find("\nEND bgs\n")
if start < 0 or end < start:
    sys.exit(f"abstract_lef: {args.raw} has no OBS section in MACRO bgs")
head = raw[:start + 1]
raw_obstructions = collections.defaultdict(list)
layer = None
for line in raw[start:end].splitlines()[2:]:
    words = line.split()
    if not words or words == ["END"]:
        continue
    if words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        raw_obstructions[layer].append(tuple(round(float(value) * units) for value in words[1:5]))
    else:
        sys.exit(f"abstract_lef: unexpected line in the raw obstructions: {line.strip()}")

# Read the supply pins' met5 shapes
supply_rects = []
for name in SUPPLIES:
    match = re.search(rf"\n  PIN {name}\n(.*?)\n  END {name}\n", head, re.S)
    if match is None:
        sys.exit(f"abstract_lef: the raw abstract has no pin {name}")
    use = re.search(r"USE (\w+) ;", match.group(1))
    layers = set(re.findall(r"LAYER (\w+) ;", match.group(1)))
    if use is None or use.group(1) not in ("POWER", "GROUND") or layers != {"met5"}:
        sys.exit(f"abstract_lef: pin {name} is {use and use.group(1)} on {sorted(layers)}, not a supply on met5")
    supply_rects += [tuple(round(float(value) * units) for value in rect.split())
                     for rect in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", match.group(1))]

# Build the obstructions
origin_x, origin_y = die.xMin(), die.yMin()
core_rect = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
obstructions = {}
for name in FULL_LAYERS:
    outside = [rect for rect in raw_obstructions.get(name, []) if not inside(rect, core_rect)]
    obstructions[name] = [core_rect] + outside

met4_rects = []
left = die.xMin()
for x in tracks:
    if x - half > left:
        met4_rects.append((left, die.yMin(), x - half, die.yMax()))
    left = x + half
    met4_rects += [(x - half, low, x + half, high) for low, high in closed_spans[x]]
if left < die.xMax():
    met4_rects.append((left, die.yMin(), die.xMax(), die.yMax()))
met4_rects += sorted(blocking)
obstructions["met4"] = met4_rects
obstructions["met5"] = [rect for rect in raw_obstructions.get("met5", [])
                        if not any(inside(rect, pin) for pin in supply_rects)]
dropped = {name: len(rects) for name, rects in raw_obstructions.items() if name not in obstructions}


# Write the abstract
def number(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


lines = ["  OBS"]
for name in FULL_LAYERS + ("met4", "met5"):
    if obstructions[name]:
        lines.append(f"    LAYER {name} ;")
        for rect in obstructions[name]:
            shifted = (rect[0] - origin_x, rect[1] - origin_y, rect[2] - origin_x, rect[3] - origin_y)
            lines.append(f"      RECT {' '.join(number(value) for value in shifted)} ;")
lines.append("  END")
title = ("# Gelnhausen-BGS abstract\n"
         "# met1 to met3 are obstructed over the core, and met4 everywhere except the reserved tracks\n"
         "# outside the macros and their pin-access bands. met5 carries only the supply pins.\n")
with open(args.out, "w") as handle:
    handle.write(title + head + "\n".join(lines) + raw[end:])
for name in FULL_LAYERS + ("met4", "met5"):
    print(f"abstract_lef: {name}: {len(obstructions[name])} obstructions", flush=True)
print(f"abstract_lef: dropped raw obstructions: "
      f"{', '.join(f'{name} {count}' for name, count in sorted(dropped.items())) or 'none'}", flush=True)
print(f"abstract_lef: wrote {args.out}", flush=True)
