# Manufacturability rule check
import argparse
import collections
import math
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--liberty", nargs="+",
                    default=[os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/"
                                                "sky130_fd_sc_hd__ss_100C_1v60.lib")])
parser.add_argument("--listed", type=int, default=20, help="offenders listed for each rule")
args = parser.parse_args()

CLOCK_LAYERS = ("met3", "met4")
SPACING_FACTOR = 2
TRACK_PITCH_UM = 0.92
TRACK_OFFSET_UM = 0.46
RESERVED_EVERY = 4
BAND_UM = 2.0

print(f"check_rules: reading {args.odb}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
tech = db.getTech()
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / units


def at(x, y):
    return f"({um(x):.3f}, {um(y):.3f})"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


# Shape readers
# A shape is (layer name, (x0, y0, x1, y1), kind), where kind is "wire", "via"
# for a via's metal or cut, or a short label for other objects.
via_cache = {}


def via_shapes(via, x, y):
    key = (type(via).__name__, via.getName())
    if key not in via_cache:
        via_cache[key] = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                          for box in via.getBoxes()]
    return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in via_cache[key]]


def wire_items(net):
    """Yield (kind, via name or None, [(layer, rect)]) for each routed shape of a net."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                yield "via", via.getName(), via_shapes(via, x, y)
            else:
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                yield "wire", None, [(shape.getTechLayer().getName(), rect)]


def special_items(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                yield "via", via.getName(), via_shapes(via, x, y)
            else:
                yield "wire", None, [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))]


def bterm_shapes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def iterm_shapes(iterm):
    return [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in iterm.getGeometries()]


def instance_obstructions(inst, layers):
    transform = inst.getTransform()
    found = []
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in layers:
            continue
        rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        transform.apply(rect)
        found.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return found


def supply(net):
    return net.getSigType() in ("POWER", "GROUND")


# Liberty functions of the masters
def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    group_pattern = re.compile(r'^\s*(ff|ff_bank|latch|latch_bank)\s*\(')
    for path in paths:
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = set()
                    continue
                if name is None:
                    continue
                match = group_pattern.match(line)
                if match:
                    cells[name].add("latch" if match.group(1).startswith("latch") else "ff")
                elif "clock_gating_integrated_cell" in line:
                    cells[name].add("clock_gate")
    return cells


liberty = {}
for path in args.liberty:
    if not os.path.isfile(path):
        sys.exit(f"check_rules: Liberty file {path} not found")
liberty = read_liberty(args.liberty)
print(f"check_rules: {len(liberty)} Liberty cells from {', '.join(os.path.basename(p) for p in args.liberty)}",
      flush=True)

FLOP_NAME = re.compile(r"__(s?e?df|dfb|dfr|dfs|dfx|edf|sdf)")
masters = {}
unknown_masters = set()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name in masters:
        continue
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    functions = liberty.get(name)
    if functions is None and not master.isBlock() and signals:
        unknown_masters.add(name)
        functions = {"ff"} if FLOP_NAME.search(name) else set()
    physical = not master.isBlock() and (not signals or master.getType() in ("CORE_SPACER", "CORE_WELLTAP")
                                         or master.getType().startswith("ENDCAP"))
    masters[name] = {
        "block": master.isBlock(),
        "physical": physical,
        "flop": "ff" in (functions or ()) and "clock_gate" not in functions,
        "register": bool({"ff", "latch"} & (functions or set())) and "clock_gate" not in functions,
        "clock_gate": "clock_gate" in (functions or ()),
        "signal_pins": len(signals),
        "outputs": [m.getName() for m in signals if m.getIoType() == "OUTPUT"],
        "inputs": len([m for m in signals if m.getIoType() == "INPUT"]),
    }

results = {}
notes = collections.defaultdict(list)
partial = set()


def limit(items):
    return items[:args.listed]


# Rule 1: clock trunks
def rule_clock():
    def kind_of(iterm):
        info = masters[iterm.getInst().getMaster().getName()]
        if info["block"] or info["register"]:
            return "sink"
        if info["clock_gate"]:
            return "clock_gate" if iterm.getMTerm().getSigType() == "CLOCK" else "gate_enable"
        if info["inputs"] == 1 and len(info["outputs"]) == 1:
            return "buffer"
        return "logic"

    def loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def onward(iterm, kind):
        inst = iterm.getInst()
        if kind == "clock_gate":
            return [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        if kind in ("buffer", "logic"):
            return [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        return []

    # Find the roots: input ports that reach a register or macro clock pin
    # through buffers, inverters and clock gates alone
    roots = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getIoType() != "INPUT" or supply(net):
            continue
        seen, queue, reaches = {net.getId()}, [net], False
        while queue and not reaches:
            current = queue.pop()
            for iterm in loads(current):
                kind = kind_of(iterm)
                if kind == "sink" and iterm.getMTerm().getSigType() == "CLOCK":
                    reaches = True
                    break
                if kind in ("buffer", "clock_gate"):
                    for following in onward(iterm, kind):
                        if following.getId() not in seen:
                            seen.add(following.getId())
                            queue.append(following)
        if reaches:
            roots.append(bterm)
    if not roots:
        return None, ["no input port reaches a register clock pin"], []

    # Walk each tree and sort its nets
    trunk_nets = []
    leaf_count = 0
    for bterm in roots:
        queue, seen = [(bterm.getNet(), True)], {bterm.getNet().getId()}
        while queue:
            net, is_root = queue.pop()
            kinds = collections.Counter()
            for iterm in loads(net):
                kind = kind_of(iterm)
                kinds[kind] += 1
                if kind == "logic":
                    notes[1].append(f"clock net {net.getName()} reaches {iterm.getInst().getName()}/"
                                    f"{iterm.getMTerm().getName()} ({iterm.getInst().getMaster().getName()})")
                for following in onward(iterm, kind):
                    if following.getId() not in seen:
                        seen.add(following.getId())
                        queue.append((following, False))
            if is_root or not kinds["sink"]:
                trunk_nets.append((bterm.getName(), net, kinds))
            else:
                leaf_count += 1
    summary = [f"clock roots: {', '.join(b.getName() for b in roots)}",
               f"trunk nets checked: {len(trunk_nets)}, leaf nets (driving register or macro clock pins) "
               f"not checked: {leaf_count}"]
    print(f"check_rules: rule 1, {len(trunk_nets)} trunk nets under {', '.join(b.getName() for b in roots)}",
          flush=True)

    # Gather each trunk net's shapes and its pin-access vias
    spacing_layers = {name: tech.findLayer(name) for name in CLOCK_LAYERS}
    lower = {"li1", "met1", "met2"}
    allowed_layers = set(CLOCK_LAYERS)
    violations = []
    unrouted = []
    per_net = collections.Counter()
    clock_rects = []
    clock_net_ids = set()
    for root, net, kinds in trunk_nets:
        items = list(wire_items(net))
        if not items:
            unrouted.append(net.getName())
            continue
        clock_net_ids.add(net.getId())
        pins = []
        for iterm in net.getITerms():
            pins.extend(rect for _, rect in iterm_shapes(iterm))
        for bterm in net.getBTerms():
            pins.extend(rect for _, rect in bterm_shapes(bterm))
        stack_zone = []
        for kind, via_name, shapes in items:
            if kind != "via":
                continue
            cut = [rect for layer, rect in shapes if tech.findLayer(layer).getType() == "CUT"]
            metals = [layer for layer, rect in shapes if tech.findLayer(layer).getType() == "ROUTING"]
            at_pin = any(overlaps(c, p) for c in cut for p in pins)
            if "met5" in metals:
                violations.append((net.getName(), f"via {via_name} to met5 at {at(cut[0][0], cut[0][1])}"))
                per_net[net.getName()] += 1
            elif lower & set(metals):
                if at_pin:
                    stack_zone.extend(rect for layer, rect in shapes)
                else:
                    violations.append((net.getName(), f"via {via_name} away from a pin at "
                                                      f"{at((cut[0][0] + cut[0][2]) // 2, (cut[0][1] + cut[0][3]) // 2)}"))
                    per_net[net.getName()] += 1
        for kind, via_name, shapes in items:
            for layer, rect in shapes:
                if kind == "wire" and layer not in allowed_layers:
                    if layer in lower and any(touches(rect, z) and rect[0] >= z[0] - 1 and rect[2] <= z[2] + 1
                                              and rect[1] >= z[1] - 1 and rect[3] <= z[3] + 1
                                              for z in stack_zone):
                        continue
                    violations.append((net.getName(), f"wire on {layer} {at(rect[0], rect[1])} to "
                                                      f"{at(rect[2], rect[3])}"))
                    per_net[net.getName()] += 1
                elif layer in allowed_layers and not (kind == "via" and any(overlaps(rect, z) for z in stack_zone)):
                    clock_rects.append((net.getName(), net.getId(), layer, rect))

    if unrouted and len(unrouted) == len(trunk_nets):
        return None, summary + [f"no trunk net has wires ({len(unrouted)} unrouted), so the rule was not evaluated"], []
    if unrouted:
        notes[1].append(f"{len(unrouted)} trunk nets have no wires and were not evaluated: {', '.join(limit(unrouted))}")

    # Check the spacing of every trunk shape on met3 and met4 to other metal
    print(f"check_rules: rule 1, spacing of {len(clock_rects)} trunk shapes", flush=True)
    widest = max(layer.findV55Spacing(10 * units, 10 * units) for layer in spacing_layers.values())
    reach = SPACING_FACTOR * widest
    bin_size = 20 * units
    bins = collections.defaultdict(list)
    for index, (_, _, layer, rect) in enumerate(clock_rects):
        for bx in range((rect[0] - reach) // bin_size, (rect[2] + reach) // bin_size + 1):
            for by in range((rect[1] - reach) // bin_size, (rect[3] + reach) // bin_size + 1):
                bins[(layer, bx, by)].append(index)
    found = {}

    def probe(layer, rect, owner_id, label):
        candidates = set()
        for bx in range(rect[0] // bin_size, rect[2] // bin_size + 1):
            for by in range(rect[1] // bin_size, rect[3] // bin_size + 1):
                candidates.update(bins.get((layer, bx, by), ()))
        for index in candidates:
            name, net_id, _, clock_rect = clock_rects[index]
            if net_id == owner_id:
                continue
            distance = gap(clock_rect, rect)
            if distance >= reach:
                continue
            run = max(min(clock_rect[2], rect[2]) - max(clock_rect[0], rect[0]),
                      min(clock_rect[3], rect[3]) - max(clock_rect[1], rect[1]), 0)
            needed = SPACING_FACTOR * spacing_layers[layer].findV55Spacing(max(width(clock_rect), width(rect)), run)
            if distance < needed and (index, label) not in found:
                found[(index, label)] = (name, f"{layer} {at(clock_rect[0], clock_rect[1])} is {um(distance):.3f} um "
                                               f"from {label} (needs {um(needed):.2f} um)")

    for net in block.getNets():
        for kind, _, shapes in (special_items(net) if net.isSpecial() else wire_items(net)):
            for layer, rect in shapes:
                if layer in spacing_layers:
                    probe(layer, rect, net.getId(), f"{'supply' if supply(net) else 'net'} {net.getName()}")
    for bterm in block.getBTerms():
        owner = bterm.getNet().getId() if bterm.getNet() else -1
        for layer, rect in bterm_shapes(bterm):
            if layer in spacing_layers:
                probe(layer, rect, owner, f"pin {bterm.getName()}")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in spacing_layers:
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            probe(box.getTechLayer().getName(), rect, -1, f"obstruction {at(rect[0], rect[1])}")
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for layer, rect in instance_obstructions(inst, spacing_layers):
            probe(layer, rect, -1, f"obstruction of {inst.getName()}")
        for iterm in inst.getITerms():
            owner = iterm.getNet().getId() if iterm.getNet() else -1
            for layer, rect in iterm_shapes(iterm):
                if layer in spacing_layers:
                    probe(layer, rect, owner, f"pin {inst.getName()}/{iterm.getMTerm().getName()}")
    for name, text in found.values():
        violations.append((name, text))
        per_net[name] += 1

    lines = summary + [f"violations by net: {len(per_net)} nets"]
    lines += [f"  {name}: {count}" for name, count in per_net.most_common()]
    if unrouted:
        partial.add(1)
    return len(violations), lines, violations


# Rule 2: placement padding
def rule_padding():
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        info = masters[inst.getMaster().getName()]
        if not info["block"]:
            box = inst.getBBox()
            rows[box.yMin()].append((box.xMin(), box.xMax(), inst, info))
    if not rows:
        return None, ["no placed cells"], []
    site = block.getRows()[0].getSite().getWidth()
    row_height = block.getRows()[0].getSite().getHeight()

    # Macros count as neighbours in every row that they cross
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.isPlaced():
            box = inst.getBBox()
            for y in rows:
                if y < box.yMax() and y + row_height > box.yMin():
                    rows[y].append((box.xMin(), box.xMax(), inst, masters[inst.getMaster().getName()]))

    padded_masters = sorted(name for name, info in masters.items()
                            if not info["block"] and not info["physical"] and (info["flop"] or info["signal_pins"] >= 5))
    violations = []
    pairs = set()
    checked = 0
    for y, cells in rows.items():
        solid = sorted((c for c in cells if not c[3]["physical"]), key=lambda c: (c[0], c[1]))
        for index, (x0, x1, inst, info) in enumerate(solid):
            if info["block"] or not (info["flop"] or info["signal_pins"] >= 5):
                continue
            checked += 1
            for side in (-1, 1):
                other = index + side
                if not 0 <= other < len(solid):
                    continue
                ox0, ox1, neighbour, _ = solid[other]
                space = x0 - ox1 if side < 0 else ox0 - x1
                if space >= site:
                    continue
                key = tuple(sorted((inst.getName(), neighbour.getName())))
                if key in pairs:
                    continue
                pairs.add(key)
                violations.append((inst.getName(),
                                   f"{inst.getName()} ({inst.getMaster().getName()}) {'west' if side < 0 else 'east'} "
                                   f"of it {neighbour.getName()} ({neighbour.getMaster().getName()}) at "
                                   f"{um(space):.2f} um, row y = {um(y):.2f} um"))
    lines = [f"padded masters ({len(padded_masters)}), flip-flops by Liberty ff group or five or more signal pins: "
             f"{' '.join(padded_masters)}",
             f"padded cells checked: {checked}, site width {um(site):.2f} um"]
    if unknown_masters:
        lines.append(f"masters missing from Liberty, flip-flops taken by name: {' '.join(sorted(unknown_masters))}")
    return len(violations), lines, violations


# Rule 3: reserved met4 tracks
def rule_tracks():
    met4 = tech.findLayer("met4")
    grid = block.findTrackGrid(met4)
    if grid is None or grid.getNumGridPatternsX() == 0:
        return None, ["the database has no met4 track grid"], []
    origin, count, step = grid.getGridPatternX(0)
    expected = (round(TRACK_OFFSET_UM * units) + die.xMin(), round(TRACK_PITCH_UM * units))
    lines = [f"met4 tracks: {count} at x = {um(origin - die.xMin()):.3f} + {um(step):.3f} k um from the die origin"]
    if grid.getNumGridPatternsX() != 1 or (origin, step) != expected:
        return None, lines + [f"the grid does not agree with the reserved pattern (offset {TRACK_OFFSET_UM} um, "
                              f"pitch {TRACK_PITCH_UM} um), so the rule was not evaluated"], []
    pitch = step * RESERVED_EVERY
    tracks = [origin + pitch * k for k in range((count + RESERVED_EVERY - 1) // RESERVED_EVERY)]
    lines.append(f"reserved tracks: {len(tracks)} at x = {um(origin):.2f} + {um(pitch):.2f} k um")
    half_width = met4.getWidth() // 2

    band = round(BAND_UM * units)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    footprints = []
    bands = []
    for inst in macros:
        box = inst.getBBox()
        footprints.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        bands.append((inst, (box.xMin(), box.yMax(), box.xMax(), box.yMax() + band), "north"))
        bands.append((inst, (box.xMin(), box.yMin() - band, box.xMax(), box.yMin()), "south"))

    def corridor(rect):
        # a track is blocked by metal closer than the spacing that a minimum-width route on it would need
        run = max(rect[3] - rect[1], rect[2] - rect[0])
        clearance = half_width + met4.findV55Spacing(max(width(rect), met4.getWidth()), run)
        first = (rect[0] - clearance - origin + pitch - 1) // pitch
        last = (rect[2] + clearance - origin) // pitch
        hits = []
        for k in range(max(first, 0), last + 1):
            x = origin + pitch * k
            if rect[0] < x + clearance and rect[2] > x - clearance:
                hits.append((k, (x - clearance, rect[1], x + clearance, rect[3])))
        return hits

    def outside(rect):
        """Parts of rect outside every macro footprint and band."""
        pieces = [rect]
        for fx0, fy0, fx1, fy1 in footprints:
            keep = (fx0, fy0 - band, fx1, fy1 + band)
            next_pieces = []
            for piece in pieces:
                if not overlaps(piece, keep):
                    next_pieces.append(piece)
                    continue
                x0, y0, x1, y1 = piece
                if x0 < keep[0]:
                    next_pieces.append((x0, y0, keep[0], y1))
                if x1 > keep[2]:
                    next_pieces.append((keep[2], y0, x1, y1))
                mx0, mx1 = max(x0, keep[0]), min(x1, keep[2])
                if y0 < keep[1]:
                    next_pieces.append((mx0, y0, mx1, keep[1]))
                if y1 > keep[3]:
                    next_pieces.append((mx0, keep[3], mx1, y1))
            pieces = next_pieces
        return pieces

    violations = []
    stubs = []

    def check(rect, owner, net):
        for k, lane in corridor(rect):
            clipped = (max(rect[0], lane[0]), rect[1], min(rect[2], lane[2]), rect[3])
            for piece in outside(clipped):
                violations.append((owner, f"{owner} met4 {at(rect[0], rect[1])} to {at(rect[2], rect[3])} on "
                                          f"reserved track x = {um(origin + pitch * k):.2f} um"))
                break
            for inst, band_rect, edge in bands:
                if overlaps(clipped, band_rect):
                    stubs.append((inst, edge, k, rect, net, owner))

    print("check_rules: rule 3, met4 shapes", flush=True)
    for net in block.getNets():
        items = special_items(net) if net.isSpecial() else wire_items(net)
        for kind, via_name, shapes in items:
            for layer, rect in shapes:
                if layer == "met4":
                    check(rect, f"{'supply' if supply(net) else 'net'} {net.getName()}"
                                + (f" via {via_name}" if via_name else ""), net)
    for bterm in block.getBTerms():
        for layer, rect in bterm_shapes(bterm):
            if layer == "met4":
                check(rect, f"pin {bterm.getName()}", bterm.getNet())

    # Name the macro pin behind each stub in a band
    stub_lines = []
    for inst, edge, k, rect, net, owner in stubs:
        pin = None
        if net is not None and not supply(net):
            best = None
            for iterm in inst.getITerms():
                if iterm.getNet() is None or iterm.getNet().getId() != net.getId():
                    continue
                for layer, pin_rect in iterm_shapes(iterm):
                    distance = gap(pin_rect, rect)
                    if best is None or distance < best[0]:
                        best = (distance, iterm.getMTerm().getName())
            pin = best[1] if best and best[0] <= band else None
        stub_lines.append(f"  {inst.getName()}/{pin or '(no pin of its net)'} {edge} band, track x = "
                          f"{um(origin + pitch * k):.2f} um, {owner}, y {um(rect[1]):.2f} to {um(rect[3]):.2f} um")
    stub_lines = sorted(set(stub_lines))

    # Macro pins on reserved tracks, for comparison with the stubs
    pin_count = 0
    for inst in macros:
        for iterm in inst.getITerms():
            if iterm.getNet() is None or supply(iterm.getNet()):
                continue
            if any(layer == "met4" and corridor(rect) for layer, rect in iterm_shapes(iterm)):
                pin_count += 1
    blocked = sorted({text.rsplit("x = ", 1)[1] for _, text in violations}, key=lambda t: float(t.split()[0]))
    if blocked:
        lines.append(f"reserved tracks with metal outside the bands: {len(blocked)} (x = {', '.join(blocked[:40])}"
                     f"{', ...' if len(blocked) > 40 else ''})")
    lines.append(f"pin-access bands: {BAND_UM} um along the north and south edges of {len(macros)} macros")
    lines.append(f"connected macro met4 pins on or beside a reserved track: {pin_count}")
    unpinned = sum(1 for line in stub_lines if "(no pin" in line)
    lines.append(f"met4 shapes on reserved tracks inside the bands: {len(stub_lines)} "
                 f"({unpinned} not at a pin of their net)")
    return len(violations), lines, violations, stub_lines


# Rule 4: met5 holds the power grid alone
def rule_met5():
    violations = []
    for net in block.getNets():
        if supply(net):
            continue
        items = list(wire_items(net)) + list(special_items(net))
        for kind, via_name, shapes in items:
            layers = {layer for layer, _ in shapes}
            if "met5" in layers or "via4" in layers:
                rect = shapes[0][1]
                label = f"via {via_name}" if kind == "via" else "wire"
                violations.append((net.getName(), f"{net.getName()} {label} on met5 at {at(rect[0], rect[1])}"))
        for bterm in net.getBTerms():
            for layer, rect in bterm_shapes(bterm):
                if layer == "met5":
                    violations.append((net.getName(), f"{net.getName()} pin {bterm.getName()} on met5 at "
                                                      f"{at(rect[0], rect[1])}"))
    nets = len({name for name, _ in violations})
    return len(violations), [f"signal and clock nets with metal on met5: {nets}"], violations


print("check_rules: rule 1, clock trunks", flush=True)
results[1] = rule_clock()
print("check_rules: rule 2, placement padding", flush=True)
results[2] = rule_padding()
print("check_rules: rule 3, reserved met4 tracks", flush=True)
results[3] = rule_tracks()
print("check_rules: rule 4, met5", flush=True)
results[4] = rule_met5()

# Write the report
titles = {
    1: "clock trunks on met3 and met4 at double spacing, vias only at pins",
    2: "one site of padding beside every flip-flop and every cell with five or more signal pins",
    3: "every fourth met4 track free outside the macros and their pin-access bands",
    4: "no signal or clock net on met5",
}
spacing = tech.findLayer("met3").findV55Spacing(0, 0)
wide = tech.findLayer("met3").findV55Spacing(10 * units, 0)
report = ["Gelnhausen-BGS manufacturability rule check",
          f"Database: {os.path.abspath(args.odb)} ({block.getName()}, die {um(die.dx()):.2f} x {um(die.dy()):.2f} um)",
          f"Minimum met3 and met4 spacing from the technology LEF: {um(spacing):.2f} um "
          f"({um(wide):.2f} um beside wide metal), checked at {SPACING_FACTOR} times that",
          "",
          "Rule  Count  Result  Description"]
failed = False
for rule in (1, 2, 3, 4):
    count = results[rule][0]
    if count is None:
        failed = True
        report.append(f"{rule:<4}  {'-':>5}  FAIL    {titles[rule]} (not evaluated)")
    elif rule in partial:
        failed = True
        report.append(f"{rule:<4}  {count:>5}  FAIL    {titles[rule]} (partly not evaluated)")
    else:
        failed |= count != 0
        report.append(f"{rule:<4}  {count:>5}  {'PASS' if count == 0 else 'FAIL'}    {titles[rule]}")
for rule in (1, 2, 3, 4):
    count, lines, violations = results[rule][:3]
    report += ["", f"Rule {rule}: {titles[rule]}"]
    report.append("  count: " + ("not evaluated" if count is None else str(count))
                  + (", partly not evaluated" if rule in partial else ""))
    report += ["  " + line for line in lines]
    report += ["  note: " + line for line in limit(notes[rule])]
    if violations:
        report.append(f"  first offenders ({min(len(violations), args.listed)} of {len(violations)}):")
        report += [f"    {text}" for _, text in limit(violations)]
    if rule == 3 and len(results[3]) > 3:
        report.append("  met4 stubs in the pin-access bands, by macro pin:")
        report += ["  " + line for line in results[3][3]] or ["    none"]
report += ["", f"Result: {'FAIL' if failed else 'PASS'}"]

with open(args.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report[:10]), flush=True)
print(f"check_rules: {'FAIL' if failed else 'PASS'}, report in {args.report}", flush=True)
sys.exit(1 if failed else 0)
