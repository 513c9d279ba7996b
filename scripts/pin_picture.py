# Picture of one pin with its net's guides and the special wiring around it

import argparse
import os
import sys
import struct
import zlib

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_geometry import placed, point_of

# Run as: openroad -no_init -no_splash -exit -python scripts/pin_picture.py --odb X.odb --pin INST/PIN --png X.png
# The window is --size um square around the pin, at --scale pixels per um.
# Cell outlines are light grey and routing-cell boundaries dashed grey. Pin
# shapes of other nets are pale grey, the net's other pins light green and
# the chosen pin dark green. The net's guides are outlines, inset by layer:
# li1 yellow (outermost), met1 blue, met2 cyan, met3 orange, met4 brown. The
# special wiring of signal and clock nets is filled, met1 purple, met2 red,
# met3 orange and met4 brown, with via cuts in black. Stored access points are
# crosses, magenta for the chosen pin, dark red for the net's other pins and
# grey for other pins. The supply grid is left out.
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--size", type=float, default=16.0)
parser.add_argument("--scale", type=int, default=50)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
gcell = 6900

inst_name, pin_name = args.pin.rsplit("/", 1)
chosen_inst = block.findInst(inst_name)
chosen = chosen_inst.findITerm(pin_name)
net = chosen.getNet()
print(f"pin_picture: {args.pin} on net {net.getName()} in {args.odb}")


def pin_shapes(iterm):
    inst = iterm.getInst()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            shapes.append(placed(inst, geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()))
    return shapes


# Centre the window on the chosen pin
shapes = pin_shapes(chosen)
centre_x = (min(s[0] for s in shapes) + max(s[2] for s in shapes)) // 2
centre_y = (min(s[1] for s in shapes) + max(s[3] for s in shapes)) // 2
half = int(args.size * dbu / 2)
window = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
size = int(args.size * args.scale)
pixels = [[[255.0, 255.0, 255.0] for _ in range(size)] for _ in range(size)]


def to_pixel(x, y):
    return (int((x - window[0]) * size / (window[2] - window[0])),
            size - 1 - int((y - window[1]) * size / (window[3] - window[1])))


def inside(box):
    return box[0] <= window[2] and window[0] <= box[2] and box[1] <= window[3] and window[1] <= box[3]


def fill(box, colour, alpha=1.0):
    x0, y1 = to_pixel(box[0], box[1])
    x1, y0 = to_pixel(box[2], box[3])
    for y in range(max(0, y0), min(size, y1 + 1)):
        row = pixels[y]
        for x in range(max(0, x0), min(size, x1 + 1)):
            row[x] = [row[x][i] * (1 - alpha) + colour[i] * alpha for i in range(3)]


def outline(box, colour, inset=0, thickness=2):
    x0, y1 = to_pixel(box[0], box[1])
    x1, y0 = to_pixel(box[2], box[3])
    x0, y0, x1, y1 = x0 + inset, y0 + inset, x1 - inset, y1 - inset
    for t in range(thickness):
        for x in range(max(0, x0), min(size, x1 + 1)):
            for y in (y0 + t, y1 - t):
                if 0 <= y < size:
                    pixels[y][x] = list(colour)
        for y in range(max(0, y0), min(size, y1 + 1)):
            for x in (x0 + t, x1 - t):
                if 0 <= x < size:
                    pixels[y][x] = list(colour)


def cross(x, y, colour, arm=6):
    px, py = to_pixel(x, y)
    for d in range(-arm, arm + 1):
        for dx, dy in ((d, d), (d, -d)):
            for w in (0, 1):
                if 0 <= px + dx + w < size and 0 <= py + dy < size:
                    pixels[py + dy][px + dx + w] = list(colour)


# Draw cells and pins
for inst in block.getInsts():
    box = inst.getBBox()
    cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if not inside(cell):
        continue
    outline(cell, (200, 200, 200), thickness=1)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm == chosen:
            colour = (20, 120, 40)
        elif iterm.getNet() is not None and iterm.getNet().getName() == net.getName():
            colour = (120, 210, 120)
        else:
            colour = (215, 215, 215)
        for shape in pin_shapes(iterm):
            fill(shape, colour)

# Draw the routing-cell boundaries
for index in range(window[0] // gcell, window[2] // gcell + 1):
    x, _ = to_pixel(index * gcell, window[1])
    for y in range(size):
        if 0 <= x < size and y % 6 < 4:
            pixels[y][x] = [120, 120, 120]
for index in range(window[1] // gcell, window[3] // gcell + 1):
    _, y = to_pixel(window[0], index * gcell)
    for x in range(size):
        if 0 <= y < size and x % 6 < 4:
            pixels[y][x] = [120, 120, 120]

# Draw the special wiring of signal and clock nets
colours = {"met1": (130, 40, 170), "met2": (210, 30, 30), "met3": (240, 140, 20), "met4": (130, 80, 30)}
frozen = 0
for other in block.getNets():
    if other.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in other.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if not inside(box):
                continue
            frozen += 1
            if sbox.isVia():
                via = sbox.getTechVia()
                x, y = sbox.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer().getType() == "CUT":
                        fill((x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()), (0, 0, 0))
            elif sbox.getTechLayer().getName() in colours:
                fill(box, colours[sbox.getTechLayer().getName()], 0.45)

# Draw the net's guides
insets = {"li1": 0, "met1": 4, "met2": 8, "met3": 12, "met4": 16}
guide_colours = {"li1": (220, 190, 0), "met1": (30, 60, 220), "met2": (0, 170, 200),
                 "met3": (240, 140, 20), "met4": (130, 80, 30)}
guides = 0
for guide in net.getGuides():
    box = guide.getBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    name = guide.getLayer().getName()
    if inside(rect) and name in insets:
        guides += 1
        outline(rect, guide_colours[name], inset=insets[name], thickness=3)

# Draw the stored access points, which are kept in the master's coordinates
points = 0
for inst in block.getInsts():
    box = inst.getBBox()
    if not inside((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
        continue
    for iterm in inst.getITerms():
        if iterm == chosen:
            colour = (220, 0, 220)
        elif iterm.getNet() is not None and iterm.getNet().getName() == net.getName():
            colour = (150, 0, 40)
        else:
            colour = (150, 150, 150)
        for point in iterm.getPrefAccessPoints():
            x, y = point_of(point)
            spot = placed(inst, x, y, x, y)
            cross(spot[0], spot[1], colour)
            points += 1

print(f"pin_picture: {guides} guides of {net.getName()}, {frozen} special shapes, {points} access points in the window")
print(f"pin_picture: window ({window[0] / dbu:.2f} {window[1] / dbu:.2f}) ({window[2] / dbu:.2f} {window[3] / dbu:.2f}) um")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(int(v) for pixel in row for v in pixel) for row in pixels)
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(args.png, "wb") as handle:
    handle.write(png)
print(f"pin_picture: wrote {args.png}")
