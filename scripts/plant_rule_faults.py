# Planted manufacturability faults
import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--clock-port", default="clk")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
tech = db.getTech()
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / units


def add_segment(net, layer_name, x0, y0, x1, y1):
    layer = tech.findLayer(layer_name)
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    if wire is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x0, y0)
    encoder.addPoint(x1, y1)
    encoder.end()
    print(f"plant: {layer_name} segment on {net.getName()} from ({um(x0):.3f}, {um(y0):.3f}) "
          f"to ({um(x1):.3f}, {um(y1):.3f}) um", flush=True)


def on_grid(value, step, offset=0):
    return offset + round((value - offset) / step) * step


# Rule 1: a met2 segment on the clock root net, away from every pin
clock = block.findBTerm(args.clock_port)
if clock is None or clock.getNet() is None:
    sys.exit(f"plant: no port {args.clock_port}")
met2 = tech.findLayer("met2")
x = on_grid(core.xMin() + 40 * units, met2.getPitch(), met2.getOffset())
y = on_grid((core.yMin() + core.yMax()) // 2, 340, 170)
add_segment(clock.getNet(), "met2", x, y, x, y + 10 * units)

# Rule 1: a met2 run that joins the pin stacks of two clock cells on one net.
# Each stack is taken from a group of touching lower-layer shapes that lies
# inside its own cell, so that the two were apart before. Two cells that share
# an edge are preferred, and the run crosses that edge, so that it stays
# inside the two placement boxes together but in neither alone.
def lower_items(net):
    found = []
    if net.getWire() is None:
        return found
    floor = tech.findLayer("met3").getNumber()
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes = [(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                          for box in via.getBoxes()]
            else:
                shapes = [(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
            shapes = [(layer.getName(), rect) for layer, rect in shapes if layer.getNumber() < floor]
            if shapes:
                found.append(shapes)
    return found


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Group wires and vias that touch on a shared layer
def groups_of(items):
    group = list(range(len(items)))
    for index, shapes in enumerate(items):
        for other in range(index):
            if any(layer == other_layer and touching(rect, other_rect)
                   for layer, rect in shapes for other_layer, other_rect in items[other]):
                old, new = group[other], group[index]
                group = [new if value == old else value for value in group]
    found = collections.defaultdict(list)
    for index, value in enumerate(group):
        found[value] += items[index]
    return list(found.values())


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def contained(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


# Rank a pair by the gap between the boxes, then by the length of the shared edge
def rank(first, second):
    a, b = box_of(first), box_of(second)
    gap = max(b[0] - a[2], a[0] - b[2], 0) + max(b[1] - a[3], a[1] - b[3], 0)
    shared = max(min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))
    return gap, -shared


pair = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()
             and re.search(r"__(clkbuf|sdlclkp)", iterm.getInst().getMaster().getName())]
    if len(loads) < 2 or net.getSigType() in ("POWER", "GROUND"):
        continue
    groups = groups_of(lower_items(net))
    stacks = {}
    for inst in loads:
        box = box_of(inst)
        inner = [shapes for shapes in groups if all(contained(rect, box) for _, rect in shapes)]
        stacks[inst.getName()] = next((rect for shapes in inner for layer, rect in shapes if layer == "met2"), None)
    ready = [inst for inst in loads if stacks[inst.getName()]]
    for index, first in enumerate(ready):
        for second in ready[index + 1:]:
            if pair is None or rank(first, second) < pair[0]:
                pair = (rank(first, second), net, first, second,
                        [stacks[first.getName()], stacks[second.getName()]])
    if pair and pair[0][0] == 0 and -pair[0][1] >= units:
        break
if pair is None:
    sys.exit("plant: no two clock cells with separate met2 pin stacks on one net")
(distance, shared), net, first, second, ends = pair

# Draw the run from one stack across the middle of the shared edge (or of the
# gap) to the other
a, b = box_of(first), box_of(second)
middle = on_grid((max(a[0], b[0]) + min(a[2], b[2])) // 2, 10)
(xa, ya), (xb, yb) = [((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) for rect in ends]
points = [(xa, ya), (middle, ya), (middle, yb), (xb, yb)]
points = [point for index, point in enumerate(points) if index == 0 or point != points[index - 1]]
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(met2, "ROUTED")
for x, y in points:
    encoder.addPoint(x, y)
encoder.end()
print(f"plant: met2 run on {net.getName()} through "
      + ", ".join(f"({um(x):.3f}, {um(y):.3f})" for x, y in points)
      + f" um, joining the met2 of {first.getName()} and {second.getName()} "
      f"({first.getMaster().getName()}, {second.getMaster().getName()}), {um(distance):.2f} um apart, "
      f"sharing {um(max(-shared, 0)):.2f} um of edge", flush=True)

# Rule 2: move a cell against a flip-flop's east side, taking out the filler
# between them
flop_pattern = re.compile(r"__(s?e?df|dfr|dfs|dfx|edf)")
rows = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), inst))


def signal_pins(inst):
    return [m for m in inst.getMaster().getMTerms() if m.getSigType() not in ("POWER", "GROUND")]


moved = None
for y in sorted(rows):
    cells = sorted(rows[y], key=lambda c: c[0])
    for index, (x0, x1, inst) in enumerate(cells):
        if not flop_pattern.search(inst.getMaster().getName()):
            continue
        following = index + 1
        while following < len(cells) and cells[following][2].getMaster().getType() == "CORE_SPACER":
            following += 1
        if following >= len(cells) or not signal_pins(cells[following][2]):
            continue
        nx0, _, neighbour = cells[following]
        if nx0 == x1 or neighbour.getPlacementStatus() in ("FIRM", "LOCKED"):
            continue
        for _, _, filler in cells[index + 1:following]:
            odb.dbInst.destroy(filler)
        location = neighbour.getLocation()
        neighbour.setLocation(location[0] - (nx0 - x1), location[1])
        moved = (inst, neighbour, following - index - 1)
        break
    if moved:
        break
if moved is None:
    sys.exit("plant: no flip-flop with a movable cell east of it")
print(f"plant: moved {moved[1].getName()} ({moved[1].getMaster().getName()}) against "
      f"{moved[0].getName()} ({moved[0].getMaster().getName()}) at x = {um(moved[0].getBBox().xMax()):.2f} um, "
      f"removing {moved[2]} filler cells", flush=True)

# Signal net for the wire faults: the first one with a driver and loads
signal = next(net for net in block.getNets()
              if net.getSigType() == "SIGNAL" and net.getITermCount() >= 2 and not net.getBTerms())

# Rule 3: a met4 segment on a reserved track in the middle of the die
met4 = tech.findLayer("met4")
grid = block.findTrackGrid(met4)
origin, _, step = grid.getGridPatternX(0)
x = origin + 4 * step * ((die.xMax() // 2 - origin) // (4 * step))
y = on_grid(die.yMax() // 2, 340, 170)
add_segment(signal, "met4", x, y, x, y + 10 * units)

# Rule 4: a met5 segment between two power straps
met5 = tech.findLayer("met5")
straps = sorted({(box.yMin(), box.yMax()) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                 for swire in net.getSWires() for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer() == met5})
middle = die.yMax() // 2
free = [(top, bottom) for (_, top), (bottom, _) in zip(straps, straps[1:]) if bottom - top > 4 * units]
if free:
    top, bottom = min(free, key=lambda gap: abs((gap[0] + gap[1]) // 2 - middle))
    y = on_grid((top + bottom) // 2, 10, 0)
else:
    y = middle
x = on_grid(die.xMax() // 2, 10, 0)
add_segment(signal, "met5", x, y, x + 10 * units, y)

odb.write_db(db, args.out)
print(f"plant: wrote {args.out}", flush=True)
