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
