# Guides and access points of a net's pins

import argparse
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_geometry import placed, point_of

# Run as: openroad -no_init -no_splash -exit -python scripts/pin_guides.py --odb X.odb --net NAME [--net NAME]
# Prints each guide of the net with its mark of reaching a pin, then each
# pin's shapes and stored access points with their routing cells, whether a
# guide on the pin's layer or the one above covers them, and the special
# wiring of other nets within --margin um of the pin.
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--net", action="append", required=True)
parser.add_argument("--margin", type=float, default=1.0)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
gcell = 6900
margin = int(args.margin * dbu)
layer_order = {layer.getName(): index for index, layer in enumerate(block.getDataBase().getTech().getLayers())}


def um(value):
    return f"{value / dbu:.3f}"


def text(box):
    return f"({um(box[0])} {um(box[1])}) ({um(box[2])} {um(box[3])})"


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def cells(box):
    return f"{(box[0] // gcell, box[1] // gcell)}-{((box[2] - 1) // gcell, (box[3] - 1) // gcell)}"


# Collect the special wiring of signal and clock nets
special = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            layer = sbox.getTechVia().getName() if sbox.isVia() else sbox.getTechLayer().getName()
            special.append((net.getName(), layer, (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))

for name in args.net:
    net = block.findNet(name)
    if net is None:
        print(f"pin_guides: no net {name}")
        continue
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        guides.append((guide.getLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                       guide.isConnectedToTerm()))
    print(f"net {name}: special {net.isSpecial()}, {len(guides)} guides, "
          f"{sum(1 for guide in guides if guide[2])} marked as reaching a pin")
    for layer, box, to_pin in guides:
        print(f"  guide {layer} {text(box)} cells {cells(box)} reaches a pin {to_pin}")
    for iterm in net.getITerms():
        inst = iterm.getInst()
        mterm = iterm.getMTerm()
        print(f"  pin {inst.getName()}/{mterm.getName()} ({inst.getMaster().getName()})")
        pin_box = None
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer().getName()
                shape = placed(inst, geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
                covered = [g for g in guides if overlaps(g[1], shape)
                           and layer_order[g[0]] - layer_order[layer] in (0, 2)]
                print(f"    shape {layer} {text(shape)} cells {cells(shape)}, "
                      f"guides over it on {sorted({g[0] for g in covered}) or 'none'}")
                if pin_box is None:
                    pin_box = shape
                else:
                    pin_box = (min(pin_box[0], shape[0]), min(pin_box[1], shape[1]),
                               max(pin_box[2], shape[2]), max(pin_box[3], shape[3]))
        points = iterm.getPrefAccessPoints()
        if not points:
            print("    no stored access point")
        for point in points:
            x, y = point_of(point)
            spot = placed(inst, x, y, x, y)
            covered = sorted({g[0] for g in guides if overlaps(g[1], spot)})
            print(f"    access point {point.getLayer().getName()} ({um(spot[0])} {um(spot[1])}) "
                  f"cell {cells((spot[0], spot[1], spot[0] + 1, spot[1] + 1))}, guides at it on {covered or 'none'}")
        if pin_box is None:
            continue
        near = (pin_box[0] - margin, pin_box[1] - margin, pin_box[2] + margin, pin_box[3] + margin)
        for owner, layer, box in special:
            if overlaps(box, near):
                print(f"    special wiring of {owner} on {layer} {text(box)}")
