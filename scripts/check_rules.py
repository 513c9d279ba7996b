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
PIN_ACCESS_LAYERS = ("li1", "met1", "met2")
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


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def supply(net):
    return net is not None and net.getSigType() in ("POWER", "GROUND")


# Shape readers
# Each routed item is (kind, via name, [(layer, (x0, y0, x1, y1))]), where kind
# is "wire" or "via" and a via lists its metal and cut boxes.
via_cache = {}


def via_shapes(via, x, y):
    key = (type(via).__name__, via.getName())
    if key not in via_cache:
        via_cache[key] = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                          for box in via.getBoxes()]
    return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in via_cache[key]]


def wire_items(net):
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
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                yield "wire", None, [(box.getTechLayer().getName(), rect)]


def net_items(net):
    yield from wire_items(net)
    yield from special_items(net)


def bterm_shapes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def iterm_shapes(iterm):
    return [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in iterm.getGeometries()]


def obstruction_shapes(inst, layers):
    transform = inst.getTransform()
    found = []
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in layers:
            continue
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        found.append((layer.getName(), (xs[0], ys[0], xs[1], ys[1])))
    return found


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


for path in args.liberty:
    if not os.path.isfile(path):
        sys.exit(f"check_rules: Liberty file {path} not found")
liberty = read_liberty(args.liberty)
print(f"check_rules: {len(liberty)} Liberty cells from {', '.join(os.path.basename(p) for p in args.liberty)}",
      flush=True)

# Classify the masters in use
FLOP_NAME = re.compile(r"__(s?e?df|dfb|dfr|dfs|dfx|edf)")
masters = {}
unknown_masters = set()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name in masters:
        continue
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    functions = liberty.get(name)
    if functions is None:
        functions = set()
        if not master.isBlock() and signals:
            unknown_masters.add(name)
            functions = {"ff"} if FLOP_NAME.search(name) else set()
    gate = "clock_gate" in functions
    upper_geometry = any(box.getTechLayer() is not None and box.getTechLayer().getName() in CLOCK_LAYERS
                         for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry())
    upper_geometry |= any(box.getTechLayer() is not None and box.getTechLayer().getName() in CLOCK_LAYERS
                          for box in master.getObstructions())
    masters[name] = {
        "block": master.isBlock(),
        "physical": not master.isBlock() and (not signals or master.getType() in ("CORE_SPACER", "CORE_WELLTAP")
                                              or master.getType().startswith("ENDCAP")),
        "flop": "ff" in functions and not gate,
        "register": bool({"ff", "latch"} & functions) and not gate,
        "clock_gate": gate,
        "signal_pins": len(signals),
        "passes": len([m for m in signals if m.getIoType() == "INPUT"]) == 1
                  and len([m for m in signals if m.getIoType() == "OUTPUT"]) == 1,
        "upper_geometry": upper_geometry,
    }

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
        return "buffer" if info["passes"] else "logic"

    def loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def onward(iterm):
        return [t.getNet() for t in iterm.getInst().getITerms() if t.isOutputSignal() and t.getNet() is not None]

    # Find the roots: input ports that reach a register clock pin through
    # buffers, inverters and clock gates
    roots = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getIoType() != "INPUT" or supply(net):
            continue
        seen, queue, reaches = {net.getId()}, [net], False
        while queue and not reaches:
            for iterm in loads(queue.pop()):
                kind = kind_of(iterm)
                if kind == "sink" and iterm.getMTerm().getSigType() == "CLOCK":
                    reaches = True
                    break
                if kind in ("buffer", "clock_gate"):
                    for following in onward(iterm):
                        if following.getId() not in seen:
                            seen.add(following.getId())
                            queue.append(following)
        if reaches:
            roots.append(bterm)
    if not roots:
        return None, ["no input port reaches a register clock pin"], []

    # Walk each tree through every cell but registers and macros; a net that
    # drives a register or macro pin directly is a leaf net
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
                if kind in ("logic", "gate_enable"):
                    notes[1].append(f"clock net {net.getName()} reaches {iterm.getInst().getName()}/"
                                    f"{iterm.getMTerm().getName()} ({iterm.getInst().getMaster().getName()})")
                if kind in ("buffer", "logic", "clock_gate"):
                    for following in onward(iterm):
                        if following.getId() not in seen:
                            seen.add(following.getId())
                            queue.append((following, False))
            if is_root or not kinds["sink"]:
                trunk_nets.append(net)
            else:
                leaf_count += 1
    summary = [f"clock roots: {', '.join(b.getName() for b in roots)}",
               f"trunk nets checked: {len(trunk_nets)}, leaf nets not checked: {leaf_count}"]
    print(f"check_rules: rule 1, {len(trunk_nets)} trunk nets under {', '.join(b.getName() for b in roots)}",
          flush=True)

    # Layers below the trunk layers, metal and cut
    floor = tech.findLayer(CLOCK_LAYERS[0]).getNumber()
    lower_layers = {layer.getName() for layer in tech.getLayers()
                    if layer.getType() in ("ROUTING", "CUT") and layer.getNumber() < floor}

    # Judge the lower-layer runs of one net by the cells that they reach
    # A run is a group of lower-layer wires and vias that touch on a shared
    # layer. It is allowed where it touches the pins of one cell of the net and
    # stays inside that cell's placement box. A port's pin shapes stand in for
    # the box.
    access = collections.Counter()

    def pin_access(net, items):
        regions = {}
        for iterm in net.getITerms():
            inst = iterm.getInst()
            box = inst.getBBox()
            regions[(inst.getName(), iterm.getMTerm().getName())] = (
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()), iterm_shapes(iterm), inst.getMaster().getName())
        for bterm in net.getBTerms():
            shapes = list(bterm_shapes(bterm))
            if shapes:
                box = (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
                       max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))
                regions[(f"port {bterm.getName()}", None)] = (box, shapes, "port")

        lower = [(index, [(layer, rect) for layer, rect in shapes if layer in lower_layers])
                 for index, (_, _, shapes) in enumerate(items)]
        lower = [(index, shapes) for index, shapes in lower if shapes]

        # Join touching shapes into runs
        parent = list(range(len(lower)))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        step = 2 * units
        grid = collections.defaultdict(list)
        for node, (_, shapes) in enumerate(lower):
            for layer, rect in shapes:
                for gx in range(rect[0] // step, rect[2] // step + 1):
                    for gy in range(rect[1] // step, rect[3] // step + 1):
                        for other, other_rect in grid[(layer, gx, gy)]:
                            if touches(rect, other_rect):
                                parent[root(node)] = root(other)
                        grid[(layer, gx, gy)].append((node, rect))
        runs = collections.defaultdict(list)
        for node in range(len(lower)):
            runs[root(node)].append(node)

        counted = []
        access["runs"] += len(runs)
        for members in runs.values():
            shapes = [shape for node in members for shape in lower[node][1]]
            reached = {name for name, (_, pins, _) in regions.items()
                       if any(layer == pin_layer and touches(rect, pin_rect)
                              for layer, rect in shapes for pin_layer, pin_rect in pins)}
            entered = {name for name, (box, _, _) in regions.items()
                       if any(overlaps(rect, box) for _, rect in shapes)}
            cells = sorted({cell for cell, _ in reached | entered})
            if len(cells) > 1:
                text = f"joins {', '.join(cells[:3])}{' and more' if len(cells) > 3 else ''}"
                counted += [(lower[node][0], "join", text, None) for node in members]
                continue
            if not reached:
                distance = min((gap(rect, box) for _, rect in shapes for box, _, _ in regions.values()), default=0)
                text = f"reaches no pin of the net, {um(distance):.2f} um from the nearest cell of the net"
                counted += [(lower[node][0], "no_pin", text, None) for node in members]
                continue
            key = next(iter(reached))
            box, _, master = regions[key]
            name = f"{key[0]}/{key[1]}" if key[1] else key[0]
            before = len(counted)
            for node in members:
                beyond = max(max(box[0] - rect[0], rect[2] - box[2], box[1] - rect[1], rect[3] - box[3], 0)
                             for _, rect in lower[node][1])
                if beyond > 0:
                    counted.append((lower[node][0], "outside", f"{um(beyond):.3f} um outside {name} ({master})",
                                    (name, master, beyond)))
            access["clean_runs"] += len(counted) == before
        return counted

    # Check layers and vias of each trunk net
    # The rule counts lower-layer shapes outside the cell of the pin that they
    # reach. The strict figure beside it allows a via below met3 only where its
    # cut lands on a pin of the net, and metal below met3 only inside the
    # outline of the vias at that pin shape.
    violations = []
    unrouted = []
    off_pin = []
    stray_wires = []
    strict_nets = collections.Counter()
    access_layers = collections.Counter()
    access_pins = collections.Counter()
    beyond_all = []
    layer_range = 0
    per_net = collections.Counter()
    trunk_shapes = []
    for net in trunk_nets:
        items = list(wire_items(net))
        if not items:
            unrouted.append(net.getName())
            continue
        pins = [rect for iterm in net.getITerms() for _, rect in iterm_shapes(iterm)]
        pins += [rect for bterm in net.getBTerms() for _, rect in bterm_shapes(bterm)]
        stacks = {}
        stack_shapes = set()

        def flag(text):
            violations.append((net.getName(), f"{net.getName()}: {text}"))
            per_net[net.getName()] += 1

        for kind, via_name, shapes in items:
            if kind != "via":
                continue
            metals = {layer for layer, _ in shapes if tech.findLayer(layer).getType() == "ROUTING"}
            cuts = [rect for layer, rect in shapes if tech.findLayer(layer).getType() == "CUT"]
            if "met5" in metals:
                centre = at((cuts[0][0] + cuts[0][2]) // 2, (cuts[0][1] + cuts[0][3]) // 2)
                flag(f"via {via_name} to met5 at {centre}")
                layer_range += 1
            elif metals & set(PIN_ACCESS_LAYERS):
                pin = next((index for index, pin in enumerate(pins) if any(overlaps(cut, pin) for cut in cuts)), None)
                if pin is None:
                    off_pin.append(min((gap(cut, pin) for cut in cuts for pin in pins), default=0))
                    strict_nets[net.getName()] += 1
                    continue
                outline = stacks.get(pin, shapes[0][1])
                for _, rect in shapes:
                    outline = (min(outline[0], rect[0]), min(outline[1], rect[1]),
                               max(outline[2], rect[2]), max(outline[3], rect[3]))
                    stack_shapes.add(rect)
                stacks[pin] = outline
        for kind, via_name, shapes in items:
            for layer, rect in shapes:
                if kind == "wire" and layer not in CLOCK_LAYERS:
                    if layer in PIN_ACCESS_LAYERS:
                        if not any(inside(rect, outline) for outline in stacks.values()):
                            stray_wires.append(rect)
                            strict_nets[net.getName()] += 1
                        continue
                    flag(f"wire on {layer} from {at(rect[0], rect[1])} to {at(rect[2], rect[3])}")
                    layer_range += 1
                elif layer in CLOCK_LAYERS and not (kind == "via" and rect in stack_shapes):
                    trunk_shapes.append((net.getName(), net.getId(), layer, rect))

        # Count the lower-layer shapes outside their pin's cell
        for index, reason, text, outside in pin_access(net, items):
            kind, via_name, shapes = items[index]
            low = [(layer, rect) for layer, rect in shapes if layer in lower_layers]
            label = f"via {via_name}" if kind == "via" else f"{low[0][0]} wire"
            rect = low[0][1]
            flag(f"{label} at {at(rect[0], rect[1])} to {at(rect[2], rect[3])}, {text}")
            access[reason] += 1
            access_layers[next((layer for layer, _ in low if tech.findLayer(layer).getType() == "CUT"), low[0][0])] += 1
            if outside:
                name, master, beyond = outside
                access_pins[master if master == "port" else f"{master}/{name.rsplit('/', 1)[-1]}"] += 1
                beyond_all.append(beyond)

    if unrouted and len(unrouted) == len(trunk_nets):
        return None, summary + [f"no trunk net has wires ({len(unrouted)} unrouted), so the rule was not evaluated"], []
    if unrouted:
        partial.add(1)
        notes[1].append(f"{len(unrouted)} trunk nets have no wires and were not evaluated: "
                        f"{', '.join(limit(unrouted))}")

    # Check the spacing of trunk metal on met3 and met4 to all other metal
    print(f"check_rules: rule 1, spacing of {len(trunk_shapes)} trunk shapes", flush=True)
    layers = {name: tech.findLayer(name) for name in CLOCK_LAYERS}
    reach = SPACING_FACTOR * max(layer.findV55Spacing(10 * units, 10 * units) for layer in layers.values())
    bin_size = 20 * units
    bins = collections.defaultdict(list)
    for index, (_, _, layer, rect) in enumerate(trunk_shapes):
        for bx in range((rect[0] - reach) // bin_size, (rect[2] + reach) // bin_size + 1):
            for by in range((rect[1] - reach) // bin_size, (rect[3] + reach) // bin_size + 1):
                bins[(layer, bx, by)].append(index)
    found = {}

    def probe(layer, rect, owner, label):
        candidates = set()
        for bx in range(rect[0] // bin_size, rect[2] // bin_size + 1):
            for by in range(rect[1] // bin_size, rect[3] // bin_size + 1):
                candidates.update(bins.get((layer, bx, by), ()))
        for index in candidates:
            name, net_id, _, trunk = trunk_shapes[index]
            distance = gap(trunk, rect)
            if net_id == owner or distance >= reach or (index, label) in found:
                continue
            run = max(min(trunk[2], rect[2]) - max(trunk[0], rect[0]),
                      min(trunk[3], rect[3]) - max(trunk[1], rect[1]), 0)
            needed = SPACING_FACTOR * layers[layer].findV55Spacing(max(width(trunk), width(rect)), run)
            if distance < needed:
                found[(index, label)] = (name, f"{name}: {layer} at {at(trunk[0], trunk[1])} is {um(distance):.3f} um "
                                               f"from {label} (needs {um(needed):.2f} um)")

    for net in block.getNets():
        label = f"{'supply' if supply(net) else 'net'} {net.getName()}"
        for _, _, shapes in net_items(net):
            for layer, rect in shapes:
                if layer in layers:
                    probe(layer, rect, net.getId(), label)
    for bterm in block.getBTerms():
        owner = bterm.getNet().getId() if bterm.getNet() else -1
        for layer, rect in bterm_shapes(bterm):
            if layer in layers:
                probe(layer, rect, owner, f"pin {bterm.getName()}")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            probe(box.getTechLayer().getName(), rect, -1, f"obstruction at {at(rect[0], rect[1])}")
    for inst in block.getInsts():
        if not masters[inst.getMaster().getName()]["upper_geometry"]:
            continue
        for layer, rect in obstruction_shapes(inst, layers):
            probe(layer, rect, -1, f"obstruction of {inst.getName()}")
        for iterm in inst.getITerms():
            owner = iterm.getNet().getId() if iterm.getNet() else -1
            for layer, rect in iterm_shapes(iterm):
                if layer in layers:
                    probe(layer, rect, owner, f"pin {inst.getName()}/{iterm.getMTerm().getName()}")
    for name, text in found.values():
        violations.append((name, text))
        per_net[name] += 1

    strict = len(off_pin) + len(stray_wires)
    beyond_all.sort()
    lines = summary + [f"lower-layer runs: {access['runs']}, of which {access['clean_runs']} reach the pins of one "
                       f"cell and stay inside its placement box",
                       f"lower-layer shapes outside the placement box of the cell whose pin they reach: "
                       f"{access['outside']}",
                       f"lower-layer shapes in runs that join two cells of the net: {access['join']}",
                       f"lower-layer shapes in runs that reach no pin of the net: {access['no_pin']}"]
    if access_layers:
        lines.append("  by layer: " + ", ".join(f"{name} {count}" for name, count in access_layers.most_common()))
    if access_pins:
        lines.append("  outside the box, by master and pin: "
                     + ", ".join(f"{name} {count}" for name, count in access_pins.most_common()))
    if beyond_all:
        lines.append(f"  distance outside the box: median {um(beyond_all[len(beyond_all) // 2]):.3f} um, "
                     f"largest {um(beyond_all[-1]):.3f} um")
    lines += [f"wires and vias on met5: {layer_range}",
              f"spacing below {SPACING_FACTOR} times the minimum: {len(found)}",
              f"strict reading, for information: {strict} lower-layer shapes not on a via stack standing on a pin "
              f"({len(off_pin)} vias off a pin, {sum(d < units for d in off_pin)} of them within 1 um of one, "
              f"{len(stray_wires)} wires outside a pin's via stack) on {len(strict_nets)} nets, so rule 1 would count "
              f"{strict + layer_range + len(found)} under it",
              f"nets with violations: {len(per_net)}"]
    lines += [f"  {name}: {count}" for name, count in per_net.most_common(args.listed)]
    return len(violations), lines, violations, strict + layer_range + len(found)


# Rule 2: placement padding
def rule_padding():
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        info = masters[inst.getMaster().getName()]
        if inst.isPlaced() and not info["block"] and not info["physical"]:
            box = inst.getBBox()
            rows[box.yMin()].append((box.xMin(), box.xMax(), inst, info))
    if not rows:
        return None, ["no placed cells"], []
    site = block.getRows()[0].getSite()

    # Macros count as neighbours in every row that they cross
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.isPlaced():
            box = inst.getBBox()
            for y in rows:
                if y < box.yMax() and y + site.getHeight() > box.yMin():
                    rows[y].append((box.xMin(), box.xMax(), inst, masters[inst.getMaster().getName()]))

    # Physical-only cells are left out, so any neighbour nearer than a site is
    # an abutting or overlapping cell
    violations = []
    pairs = set()
    checked = 0
    for y, cells in rows.items():
        cells.sort(key=lambda c: (c[0], c[1]))
        for index, (x0, x1, inst, info) in enumerate(cells):
            if info["block"] or not (info["flop"] or info["signal_pins"] >= 5):
                continue
            checked += 1
            for side in (-1, 1):
                if not 0 <= index + side < len(cells):
                    continue
                nx0, nx1, neighbour, _ = cells[index + side]
                space = x0 - nx1 if side < 0 else nx0 - x1
                key = tuple(sorted((inst.getName(), neighbour.getName())))
                if space >= site.getWidth() or key in pairs:
                    continue
                pairs.add(key)
                violations.append((inst.getName(),
                                   f"{inst.getName()} ({inst.getMaster().getName()}) has "
                                   f"{neighbour.getName()} ({neighbour.getMaster().getName()}) "
                                   f"{um(space):.2f} um to its {'west' if side < 0 else 'east'}, "
                                   f"row y = {um(y):.2f} um"))
    padded = sorted(name for name, info in masters.items()
                    if not info["block"] and not info["physical"] and (info["flop"] or info["signal_pins"] >= 5))
    lines = [f"padded masters in use ({len(padded)}): flip-flops by Liberty ff group and cells with five or more "
             f"signal pins",
             f"padded cells checked: {checked}, site width {um(site.getWidth()):.2f} um"]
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
    lines = [f"met4 tracks: {count} at x = {um(origin - die.xMin()):.3f} + {um(step):.3f} k um from the die origin"]
    if grid.getNumGridPatternsX() != 1 or (origin - die.xMin(), step) != (round(TRACK_OFFSET_UM * units),
                                                                           round(TRACK_PITCH_UM * units)):
        return None, lines + [f"the grid does not agree with offset {TRACK_OFFSET_UM} um and pitch "
                              f"{TRACK_PITCH_UM} um, so the rule was not evaluated"], []
    pitch = step * RESERVED_EVERY
    lines.append(f"reserved tracks: {(count + RESERVED_EVERY - 1) // RESERVED_EVERY} at x = {um(origin):.2f} + "
                 f"{um(pitch):.2f} k um")

    band = round(BAND_UM * units)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    exempt = []
    bands = []
    for inst in macros:
        box = inst.getBBox()
        exempt.append((box.xMin(), box.yMin() - band, box.xMax(), box.yMax() + band))
        bands.append((inst, (box.xMin(), box.yMax(), box.xMax(), box.yMax() + band), "north"))
        bands.append((inst, (box.xMin(), box.yMin() - band, box.xMax(), box.yMin()), "south"))

    # A track is blocked by metal nearer than the spacing that a minimum-width
    # route on the track would need
    def lanes(rect):
        run = max(rect[3] - rect[1], rect[2] - rect[0])
        clearance = met4.getWidth() // 2 + met4.findV55Spacing(max(width(rect), met4.getWidth()), run)
        first = max((rect[0] - clearance - origin) // pitch, 0)
        for k in range(first, (rect[2] + clearance - origin) // pitch + 1):
            x = origin + pitch * k
            if rect[0] < x + clearance and rect[2] > x - clearance:
                yield x, (max(rect[0], x - clearance), rect[1], min(rect[2], x + clearance), rect[3])

    def outside(rect):
        pieces = [rect]
        for keep in exempt:
            remaining = []
            for piece in pieces:
                if not overlaps(piece, keep):
                    remaining.append(piece)
                    continue
                x0, y0, x1, y1 = piece
                if x0 < keep[0]:
                    remaining.append((x0, y0, keep[0], y1))
                if x1 > keep[2]:
                    remaining.append((keep[2], y0, x1, y1))
                if y0 < keep[1]:
                    remaining.append((max(x0, keep[0]), y0, min(x1, keep[2]), keep[1]))
                if y1 > keep[3]:
                    remaining.append((max(x0, keep[0]), keep[3], min(x1, keep[2]), y1))
            pieces = remaining
        return pieces

    violations = []
    stubs = []

    def check(rect, owner, net, via_name):
        for x, lane in lanes(rect):
            if outside(lane):
                violations.append((x, owner, via_name, rect))
            for inst, band_rect, edge in bands:
                if overlaps(lane, band_rect):
                    stubs.append((inst, edge, x, rect, net, owner))

    print("check_rules: rule 3, met4 shapes", flush=True)
    for net in block.getNets():
        owner = f"{'supply' if supply(net) else 'net'} {net.getName()}"
        for _, via_name, shapes in net_items(net):
            for layer, rect in shapes:
                if layer == "met4":
                    check(rect, owner, net, via_name)
    for bterm in block.getBTerms():
        for layer, rect in bterm_shapes(bterm):
            if layer == "met4":
                check(rect, f"pin {bterm.getName()}", bterm.getNet(), "pin")

    # Group the offending shapes by track and owner
    groups = collections.defaultdict(list)
    for x, owner, via_name, rect in violations:
        groups[(x, owner)].append((via_name, rect))
    offenders = []
    for (x, owner), shapes in sorted(groups.items()):
        wires = sum(1 for via_name, _ in shapes if via_name is None)
        low = min(rect[1] for _, rect in shapes)
        high = max(rect[3] for _, rect in shapes)
        offenders.append((owner, f"track x = {um(x):.2f} um: {owner}, {wires} wires and {len(shapes) - wires} "
                                 f"vias or pins, y {um(low):.2f} to {um(high):.2f} um"))
    if groups:
        lines.append(f"reserved tracks with metal outside the bands: {len({x for x, _ in groups})}")

    # Name the macro pin behind each shape in a band
    by_pin = {}
    for inst, edge, x, rect, net, owner in stubs:
        best = None
        if net is not None and not supply(net):
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getNet().getId() == net.getId():
                    for _, pin_rect in iterm_shapes(iterm):
                        if best is None or gap(pin_rect, rect) < best[0]:
                            best = (gap(pin_rect, rect), iterm.getMTerm().getName())
        pin = best[1] if best and best[0] <= band else "(no pin of its net)"
        key = (inst.getName(), pin, edge, x, owner)
        low, high, count = by_pin.get(key, (rect[1], rect[3], 0))
        by_pin[key] = (min(low, rect[1]), max(high, rect[3]), count + 1)
    stub_lines = [f"{name}/{pin}: {edge} band, track x = {um(x):.2f} um, {owner}, {count} shapes, "
                  f"y {um(low):.2f} to {um(high):.2f} um"
                  for (name, pin, edge, x, owner), (low, high, count) in sorted(by_pin.items())]

    # Count the macro met4 pins on reserved tracks, to compare with the stubs
    pin_count = sum(1 for inst in macros for iterm in inst.getITerms()
                    if iterm.getNet() is not None and not supply(iterm.getNet())
                    and any(layer == "met4" and any(True for _ in lanes(rect)) for layer, rect in iterm_shapes(iterm)))
    lines.append(f"pin-access bands: {BAND_UM} um along the north and south edges of {len(macros)} macros")
    lines.append(f"connected macro met4 pins on or beside a reserved track: {pin_count}")
    unpinned = sum(1 for key in by_pin if key[1].startswith("("))
    lines.append(f"met4 stubs on reserved tracks in the bands: {len(by_pin)} ({len(stubs)} shapes), "
                 f"{unpinned} not at a pin of their net")
    return len(violations), lines, offenders, stub_lines


# Rule 4: met5 holds the power grid alone
def rule_met5():
    violations = []
    for net in block.getNets():
        if supply(net):
            continue
        for kind, via_name, shapes in net_items(net):
            if {"met5", "via4"} & {layer for layer, _ in shapes}:
                rect = shapes[0][1]
                label = f"via {via_name}" if kind == "via" else "wire"
                violations.append((net.getName(), f"{net.getName()}: {label} on met5 at {at(rect[0], rect[1])}"))
        for bterm in net.getBTerms():
            for layer, rect in bterm_shapes(bterm):
                if layer == "met5":
                    violations.append((net.getName(), f"{net.getName()}: pin {bterm.getName()} on met5 at "
                                                      f"{at(rect[0], rect[1])}"))
    nets = len({name for name, _ in violations})
    return len(violations), [f"signal and clock nets with metal on met5: {nets}"], violations


results = {}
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
    1: "clock trunks on met3 and met4 at double spacing, lower layers only in the cell of their pin",
    2: "one site of padding beside every flip-flop and every cell with five or more signal pins",
    3: "every fourth met4 track free outside the macros and their pin-access bands",
    4: "no signal or clock net on met5",
}
met3 = tech.findLayer("met3")
report = ["Gelnhausen-BGS manufacturability rule check",
          f"Database: {os.path.abspath(args.odb)} ({block.getName()}, die {um(die.dx()):.2f} x {um(die.dy()):.2f} um)",
          f"Minimum met3 and met4 spacing from the technology LEF: {um(met3.findV55Spacing(0, 0)):.2f} um "
          f"({um(met3.findV55Spacing(10 * units, 0)):.2f} um beside wide metal), "
          f"checked at {SPACING_FACTOR} times that",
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
if len(results[1]) > 3:
    report.append(f"Rule 1 under the strict reading (via stacks on the pin shapes), for information: {results[1][3]}")
for rule in (1, 2, 3, 4):
    count, lines, offenders = results[rule][:3]
    report += ["", f"Rule {rule}: {titles[rule]}",
               "  count: " + ("not evaluated" if count is None else str(count))
               + (", partly not evaluated" if rule in partial else "")]
    report += ["  " + line for line in lines]
    report += ["  note: " + line for line in limit(notes[rule])]
    if offenders:
        report.append(f"  first offenders ({min(len(offenders), args.listed)} of {len(offenders)}):")
        report += [f"    {text}" for _, text in limit(offenders)]
    if rule == 3 and len(results[3]) > 3:
        report.append("  met4 stubs in the pin-access bands, by macro pin:")
        report += ["    " + line for line in results[3][3]] or ["    none"]
report += ["", f"Result: {'FAIL' if failed else 'PASS'}"]

with open(args.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report[:report.index("") + 7]), flush=True)
print(f"check_rules: {'FAIL' if failed else 'PASS'}, report in {args.report}", flush=True)
sys.exit(1 if failed else 0)
