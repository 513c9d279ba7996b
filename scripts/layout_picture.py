# Layout picture from a database
#
# Run as: openroad -no_init -no_splash -exit -python scripts/layout_picture.py --odb X.odb --png X.png
# Macros are drawn dark blue, standard-cell density in grey (black is full),
# clock-tree cells orange, and block pins red. With --guides the grey shows
# instead, for each routing cell, the number of nets with a route guide in it
# on its fullest layer of met2, met3 and met4 against that layer's tracks
# across the cell, from white (none) through yellow to red (as many nets as
# tracks). A net whose guide only reaches a pin counts as a whole track, so
# this is an upper bound of the use. met1 is left out, where pin access fills
# the guides.
import argparse
import struct
import zlib

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--guides", action="store_true")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
width = args.width
height = max(1, int(die.dy() * scale))
print(f"layout_picture: {block.getName()} die {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um, {width} x {height} pixels")


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = int((box.yMax() - die.yMin()) * scale)
    return max(0, x0), min(width - 1, x1), max(0, y0), min(height - 1, y1)


# Accumulate cell area per pixel
area = [[0.0] * width for _ in range(height)]
clock = [[False] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    x0, x1, y0, y1 = pixel_box(box)
    share = box.getDX() * box.getDY() * scale * scale / max(1, (x1 - x0 + 1) * (y1 - y0 + 1))
    is_clock = "clkbuf" in master.getName() or "clkinv" in master.getName()
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            area[y][x] += share
            if is_clock:
                clock[y][x] = True

# Count the nets with a guide in each routing cell and layer
use = None
if args.guides:
    gcell = 6900
    columns = die.dx() // gcell + 1
    cells_y = die.dy() // gcell + 1
    tracks = {}
    for layer in block.getDataBase().getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getName() in ("met2", "met3", "met4"):
            tracks[layer.getName()] = gcell / layer.getPitch()
    taken = {name: {} for name in tracks}
    for net in block.getNets():
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in taken:
                continue
            box = guide.getBox()
            for gy in range(box.yMin() // gcell, (box.yMax() - 1) // gcell + 1):
                for gx in range(box.xMin() // gcell, (box.xMax() - 1) // gcell + 1):
                    taken[name][(gx, gy)] = taken[name].get((gx, gy), 0) + 1
    use = {}
    for name, counts in taken.items():
        for key, count in counts.items():
            use[key] = max(use.get(key, 0.0), count / tracks[name])
    print(f"layout_picture: guides cover {len(use)} of {columns * cells_y} routing cells")

# Paint
rows = []
for y in range(height - 1, -1, -1):
    row = bytearray()
    for x in range(width):
        if use is not None:
            key = (int(x / scale + die.xMin()) // 6900, int(y / scale + die.yMin()) // 6900)
            fill = min(1.0, use.get(key, 0.0))
            if fill < 0.5:
                colour = (255, 255, int(255 - 400 * fill))
            else:
                colour = (255, int(255 - 400 * (fill - 0.5)), 55)
        elif clock[y][x]:
            colour = (230, 120, 20)
        else:
            level = int(255 - 215 * min(1.0, area[y][x]))
            colour = (level, level, level)
        row += bytes(colour)
    rows.append(row)

for box in macros:
    x0, x1, y0, y1 = pixel_box(box)
    for y in range(y0, y1 + 1):
        line = rows[height - 1 - y]
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            line[3 * x:3 * x + 3] = bytes((10, 10, 60) if edge else (60, 80, 150))

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            cx = int(((pin_box.xMin() + pin_box.xMax()) / 2 - die.xMin()) * scale)
            cy = int(((pin_box.yMin() + pin_box.yMax()) / 2 - die.yMin()) * scale)
            for y in range(max(0, cy - 1), min(height, cy + 2)):
                for x in range(max(0, cx - 1), min(width, cx + 2)):
                    rows[height - 1 - y][3 * x:3 * x + 3] = bytes((220, 20, 20))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in rows)
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(args.png, "wb") as handle:
    handle.write(png)
print(f"layout_picture: wrote {args.png}")
