# Hand-off view check
import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/handoff")
parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--sram", default="sky130_sram_2kbyte_1rw1r_32x512_8")
args = parser.parse_args()

CELL = "bgs"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
TRACK_OFFSET_UM = 0.46
RESERVED_PITCH_UM = 3.68
# A minimum-width route on a reserved track needs 0.15 um of half width and
# 0.3 um of spacing on met4
TRACK_CLEARANCE_UM = 0.45
BAND_UM = 2.0
CORNER_REACH_UM = 100.0
CORE_MARGIN_UM = 12.0
TYPICAL_CORNER = "tt_025C_1v80"
CORNER_CONDITIONS = {"ss_100C_1v60": (1.60, 100.0), "tt_025C_1v80": (1.80, 25.0), "ff_n40C_1v95": (1.95, -40.0)}
CASE_VALUES = {"func": "0", "shift": "1"}
DBU = 1000

results = []


def check(name, passed, detail, items=()):
    results.append((name, passed))
    print(f"check_views: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    for item in list(items)[:20]:
        print(f"check_views:     {item}", flush=True)
    if len(items) > 20:
        print(f"check_views:     ... {len(items) - 20} more", flush=True)


def view(name):
    path = os.path.join(args.handoff, name)
    if not os.path.isfile(path):
        check(f"file {name}", False, f"{path} is missing")
        return None
    return path


def bits(ports):
    found = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            found[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                found[f"{name}[{index}]"] = direction
    return found


def compare(label, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    differing = sorted(f"{name}: {ports[name]} against {reference[name]}" for name in set(ports) & set(reference)
                       if ports[name] != reference[name])
    items = [f"missing {name}" for name in missing] + [f"extra {name}" for name in extra] + differing
    check(label, not items, f"{len(ports)} ports against {len(reference)}", items)


# Netlists
def read_netlist(path):
    ports = {}
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;")
    with open(path) as handle:
        for line in handle:
            if module is None:
                match = re.match(r"^\s*module\s+(\S+)", line)
                module = match and match.group(1)
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
            elif re.match(r"^\s*(wire|endmodule|sky130_)", line):
                break
    return module, ports


def read_instances(path):
    names = set()
    macros = 0
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
                macros += match.group(1) == args.sram
    return names, macros


print(f"check_views: reading the views in {args.handoff}", flush=True)
netlist_path = view("bgs.v")
power_netlist_path = view("bgs_pg.v")
if netlist_path is None:
    sys.exit("check_views: FAIL, no netlist to hold the other views to")
module, netlist_ports = read_netlist(netlist_path)
check("netlist module", module == CELL and netlist_ports, f"module {module}, {len(netlist_ports)} port declarations")
reference = {name: direction for name, direction in bits(netlist_ports).items()}
buses = {name: (msb, lsb) for name, (_, msb, lsb) in netlist_ports.items() if msb is not None}
supply_in_netlist = sorted(set(SUPPLIES) & set(netlist_ports))
check("netlist without supplies", not supply_in_netlist, f"{len(reference)} signal port bits, "
      f"{len(buses)} buses" + (f", supply ports {supply_in_netlist}" if supply_in_netlist else ""))
instances, macro_count = read_instances(netlist_path)
check("netlist macros", macro_count == 8, f"{macro_count} instances of {args.sram}, {len(instances)} instances")
if power_netlist_path:
    power_module, power_ports = read_netlist(power_netlist_path)
    expected = dict(netlist_ports, **{name: ("inout", None, None) for name in SUPPLIES})
    compare("netlist with supplies, ports", {name: value for name, value in bits(power_ports).items()},
            {name: value for name, value in bits(expected).items()})
    _, power_macros = read_instances(power_netlist_path)
    check("netlist with supplies, macros", power_module == CELL and power_macros == macro_count,
          f"module {power_module}, {power_macros} instances of {args.sram}")


# Abstract LEF
def read_lef(path):
    macro = {"pins": {}, "obstructions": collections.defaultdict(list), "size": None}
    state, pin, layer = None, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                state = "macro" if words[1] == CELL else "other"
            elif state in (None, "other"):
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "rects": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif words[0] == "OBS":
                state = "obs"
            elif words[0] == "DIRECTION" and state == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and state == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value) * DBU) for value in words[1:5])
                if state == "pin":
                    pin["rects"].append((layer, rect))
                elif state == "obs":
                    macro["obstructions"][layer].append(rect)
            elif words[0] == "END" and len(words) > 1 and words[1] == CELL:
                return macro
            elif words[0] == "END" and state == "pin" and len(words) > 1:
                state = "macro"
            elif words[0] == "END" and state == "obs":
                state = "macro"
            elif words[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PORT", "END", "SHAPE"):
                raise ValueError(f"{path}:{number}: unexpected statement {words[0]}")
    return None


lef_path = view("bgs.lef")
lef = None
if lef_path:
    try:
        lef = read_lef(lef_path)
    except ValueError as error:
        check("lef read", False, str(error))
    if lef is None or lef["size"] is None:
        check("lef read", False, f"no MACRO {CELL} with a SIZE in {lef_path}")
        lef = None

# Macro footprints and outline from the GDS
footprints = []
outline = None
gds_path = view("bgs.gds")
if gds_path:
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.cell(CELL)
    if top is None:
        check("gds outline", False, f"no cell {CELL} in {gds_path}")
    else:
        boundary = layout.find_layer(235, 4)
        if boundary is not None and not top.bbox_per_layer(boundary).empty():
            box = top.bbox_per_layer(boundary)
            outline = (box.left, box.bottom, box.right, box.top)
        macro_cell = layout.cell(args.sram)
        for inst in top.each_inst():
            if macro_cell is not None and inst.cell_index == macro_cell.cell_index():
                box = inst.bbox()
                footprints.append((round(box.left * layout.dbu * DBU), round(box.bottom * layout.dbu * DBU),
                                   round(box.right * layout.dbu * DBU), round(box.top * layout.dbu * DBU)))
        check("gds macros", len(footprints) == 8, f"{len(footprints)} placements of {args.sram}")

if lef:
    width, height = (round(value * DBU) for value in lef["size"])
    if outline is not None:
        check("outline", outline == (0, 0, width, height),
              f"LEF SIZE {width / DBU} x {height / DBU} um, GDS boundary "
              f"{', '.join(str(value / DBU) for value in outline)}")

    # Signal pins against the netlist
    lef_ports = {}
    names = collections.defaultdict(list)
    for name, pin in lef["pins"].items():
        if name in SUPPLIES:
            continue
        lef_ports[name] = str(pin["direction"]).lower()
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            names[match.group(1)].append(int(match.group(2)))
    compare("lef ports", lef_ports, reference)
    widths = [f"{name}: LEF bits {min(indices)} to {max(indices)}, netlist [{buses[name][0]}:{buses[name][1]}]"
              for name, indices in sorted(names.items())
              if name in buses and sorted(indices) != list(range(min(buses[name]), max(buses[name]) + 1))]
    check("lef bus widths", not widths, f"{len(names)} buses", widths)

    # Signal pin layers and edges
    north = sorted((box for box in footprints if (box[1] + box[3]) / 2 > height / 2), key=lambda box: box[0])
    south = sorted((box for box in footprints if (box[1] + box[3]) / 2 <= height / 2), key=lambda box: box[0])
    channels = [(north[index][2], north[index + 1][0]) for index in range(len(north) - 1)]
    middle = (max(box[3] for box in south), min(box[1] for box in north)) if north and south else None
    wrong_layers, misplaced = [], []
    for name, pin in sorted(lef["pins"].items()):
        if name in SUPPLIES:
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        if not layers or set(layers) - set(SIGNAL_LAYERS):
            wrong_layers.append(f"{name} on {', '.join(layers) or 'no layer'}")
        if not pin["rects"]:
            misplaced.append(f"{name} has no shape")
            continue
        x0 = min(rect[0] for _, rect in pin["rects"])
        y0 = min(rect[1] for _, rect in pin["rects"])
        x1 = max(rect[2] for _, rect in pin["rects"])
        y1 = max(rect[3] for _, rect in pin["rects"])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = {y1 >= height: "north", y0 <= 0: "south", x1 >= width: "east", x0 <= 0: "west"}.get(True)
        if name.startswith("ev_"):
            wanted = edge == "north" and any(a <= x <= b for a, b in channels)
            rule = "north, over a channel between the histogram banks"
        elif name.startswith("hist_"):
            wanted = edge == "east" and middle is not None and middle[0] <= y <= middle[1]
            rule = "east, beside the middle band"
        elif name.startswith("apb_") or name in ("pclk", "presetn"):
            wanted, rule = edge == "south", "south"
        elif name in ("clk", "rst_n"):
            wanted = edge == "west" and y <= CORNER_REACH_UM * DBU
            rule = f"west, within {CORNER_REACH_UM:.0f} um of the southwest corner"
        elif name.startswith("scan_") or name == "test_mode":
            wanted, rule = edge == "west", "west"
        else:
            wanted, rule = False, "no edge assigned"
        if not wanted:
            misplaced.append(f"{name} on {edge or 'no'} edge at ({x / DBU:.2f}, {y / DBU:.2f}) um, wanted {rule}")
    check("pin layers", not wrong_layers, f"signal pins on {', '.join(SIGNAL_LAYERS)}", wrong_layers)
    check("pin edges", not misplaced, f"{len(lef_ports)} signal pins, {len(channels)} channels, middle band "
          + (f"{middle[0] / DBU:.2f} to {middle[1] / DBU:.2f} um" if middle else "unknown"), misplaced)

    # Supply pins
    supply_items = []
    faulty = False
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            supply_items.append(f"{name} missing")
            faulty = True
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        spanning = [rect for layer, rect in pin["rects"] if layer == SUPPLY_LAYER and rect[0] <= 0 and rect[2] >= width]
        faulty |= pin["use"] != use or pin["direction"] != "INOUT" or layers != [SUPPLY_LAYER] or not spanning
        supply_items.append(f"{name}: USE {pin['use']}, DIRECTION {pin['direction']}, on {', '.join(layers)}, "
                            f"{len(spanning)} straps from the west to the east edge")
    check("supply pins", not faulty, f"{', '.join(SUPPLIES)} wanted as supplies on {SUPPLY_LAYER}", supply_items)

    # Obstructions below the reserved tracks
    def region(rects):
        found = kdb.Region()
        for rect in rects:
            found.insert(kdb.Box(*rect))
        return found.merged()

    die = kdb.Region(kdb.Box(0, 0, width, height))
    margin = round(CORE_MARGIN_UM * DBU)
    inner = kdb.Region(kdb.Box(margin, margin, width - margin, height - margin))
    uncovered = []
    for layer in SIGNAL_LAYERS[:3]:
        gaps = inner - region(lef["obstructions"][layer])
        if not gaps.is_empty():
            uncovered.append(f"{layer}: {gaps.area() / DBU ** 2:.1f} um2 open")
    check("lower obstructions", not uncovered, f"met1 to met3 cover the outline less {CORE_MARGIN_UM} um",
          uncovered)

    # Reserved met4 tracks
    clearance = round(TRACK_CLEARANCE_UM * DBU)
    band = round(BAND_UM * DBU)
    keepouts = region((box[0], box[1] - band, box[2], box[3] + band) for box in footprints)
    tracks = []
    x = round(TRACK_OFFSET_UM * DBU)
    while x + clearance <= width:
        if x - clearance >= 0:
            tracks.append(x)
        x += round(RESERVED_PITCH_UM * DBU)
    open_lanes = kdb.Region()
    crossing = []
    for x in tracks:
        lane = kdb.Region(kdb.Box(x - clearance, 0, x + clearance, height))
        cuts = kdb.Region()
        for polygon in (lane & keepouts).each():
            cuts.insert(kdb.Box(x - clearance, polygon.bbox().bottom, x + clearance, polygon.bbox().top))
        if cuts.is_empty():
            crossing.append(x)
        open_lanes += lane - cuts
    open_lanes.merge()
    met4 = region(lef["obstructions"]["met4"])
    closed = collections.defaultdict(list)
    for polygon in (met4 & open_lanes).each():
        box = polygon.bbox()
        track = min(tracks, key=lambda x: abs(x - box.center().x))
        closed[track].append((box.bottom, box.top))
    closed_items = [f"track x = {x / DBU:.2f} um obstructed at y "
                    + ", ".join(f"{low / DBU:.2f} to {high / DBU:.2f}" for low, high in sorted(spans)[:4])
                    + (f" and {len(spans) - 4} more" if len(spans) > 4 else "")
                    for x, spans in sorted(closed.items())]
    check("reserved tracks", bool(footprints) and not closed,
          f"{len(tracks)} tracks, {open_lanes.area() / DBU ** 2 / (2 * TRACK_CLEARANCE_UM):.0f} um of open track "
          f"outside {len(footprints)} macros and their {BAND_UM} um bands, "
          f"{len([x for x in crossing if x not in closed])} open from edge to edge",
          closed_items if footprints else ["no macro footprints from the GDS"])
    unclosed = die - open_lanes - met4
    check("met4 obstruction", unclosed.is_empty(),
          f"met4 obstructed everywhere but the open spans of the reserved tracks"
          + ("" if unclosed.is_empty() else f", {unclosed.area() / DBU ** 2:.1f} um2 open elsewhere"))

    # Name the rule check's offenders behind obstructed tracks
    rules_path = view("bgs_rules.rpt")
    if rules_path:
        with open(rules_path) as handle:
            report = handle.read()
        counts = dict(re.findall(r"^(\d)\s+(\S+)\s+(?:PASS|FAIL)\s", report, re.M))
        stubs = re.search(r"met4 stubs in the pin-access bands, by macro pin:\n((?:    .*\n)+)", report)
        offenders = {round(float(value) * DBU) for value in re.findall(r"^    track x = ([\d.]+) um:", report, re.M)}
        explained = all(x in offenders for x in closed)
        check("rule report", sorted(counts) == ["1", "2", "3", "4"] and stubs is not None and explained,
              f"rule counts {', '.join(f'{rule}: {count}' for rule, count in sorted(counts.items()))}, "
              f"{len(stubs.group(1).splitlines()) if stubs else 'no'} stub lines by macro pin, obstructed tracks "
              f"{'among' if explained else 'not all among'} the rule 3 offenders")


# Liberty
def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;'
                       r'|(\w+)\s*\(([^)]*)\)\s*;)', re.S)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while text[position:].strip():
        match = token.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}: unparsed text near line {line}")
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        position = match.end()
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


for corner in args.corners:
    path = view(f"bgs_{corner}.lib")
    if path is None:
        continue
    try:
        root = parse_liberty(path)
    except ValueError as error:
        check(f"liberty {corner} read", False, str(error))
        continue
    libraries = groups(root, "library")
    cells = [cell for library in libraries for cell in groups(library, "cell") if cell["name"] == CELL]
    if len(libraries) != 1 or len(cells) != 1:
        check(f"liberty {corner} read", False, f"{len(libraries)} libraries, {len(cells)} cells {CELL}")
        continue
    library, cell = libraries[0], cells[0]
    with open(path) as handle:
        header = handle.read(2000)
    volts, degrees = CORNER_CONDITIONS[corner]
    conditions = (float(library["attributes"].get("nom_voltage", "nan")),
                  float(library["attributes"].get("nom_temperature", "nan")))
    note = "typical" if corner == TYPICAL_CORNER else "estimate"
    check(f"liberty {corner} library", library["name"] == f"bgs_{corner}" and conditions == (volts, degrees)
          and note in header,
          f"library {library['name']}, {conditions[0]} V, {conditions[1]} C, "
          f"{'with' if note in header else 'without'} the SRAM note ('{note}') in its header")

    types = {group["name"]: group["attributes"] for group in groups(library, "type")}
    ports = {}
    arcs = collections.Counter()
    for pin in groups(cell, "pin"):
        ports[pin["name"]] = pin["attributes"].get("direction")
        arcs[pin["name"]] = len(groups(pin, "timing"))
    bus_items = []
    for bus in groups(cell, "bus"):
        kind = types.get(bus["attributes"].get("bus_type"), {})
        low, high = sorted((int(kind.get("bit_from", -1)), int(kind.get("bit_to", -1))))
        members = {pin["name"]: pin for pin in groups(bus, "pin")}
        expected = {f"{bus['name']}[{index}]" for index in range(low, high + 1)}
        if set(members) != expected or int(kind.get("bit_width", -1)) != high - low + 1:
            bus_items.append(f"{bus['name']}: type width {kind.get('bit_width')}, {len(members)} member pins")
        if bus["name"] in buses and (low, high) != tuple(sorted(buses[bus["name"]])):
            bus_items.append(f"{bus['name']}: bits {low} to {high}, netlist [{buses[bus['name']][0]}:"
                             f"{buses[bus['name']][1]}]")
        for name, pin in members.items():
            ports[name] = pin["attributes"].get("direction", bus["attributes"].get("direction"))
            arcs[name] = len(groups(pin, "timing"))
    compare(f"liberty {corner} ports", ports, reference)
    check(f"liberty {corner} buses", not bus_items, f"{len(groups(cell, 'bus'))} buses", bus_items)
    supplies = {group["name"]: group["attributes"].get("pg_type") for group in groups(cell, "pg_pin")}
    check(f"liberty {corner} supplies", supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
          ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items())) or "no pg_pin")
    clocks = sorted(pin["name"] for pin in groups(cell, "pin") if pin["attributes"].get("clock") == "true")
    silent = sorted(name for name, direction in ports.items() if direction == "output" and arcs[name] == 0)
    check(f"liberty {corner} arcs", clocks == ["clk", "pclk"] and not silent,
          f"clock pins {', '.join(clocks) or 'none'}, {sum(arcs.values())} timing groups, "
          f"{len(silent)} outputs without an arc", [f"no arc to {name}" for name in silent])


# SPEF
def spef_ports(path):
    names = {}
    ports = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports


for corner in args.corners:
    path = view(f"bgs_{corner}.spef")
    if path is None:
        continue
    design, ports = spef_ports(path)
    missing = sorted(set(reference) - ports)
    check(f"spef {corner}", design == CELL and not missing, f"design {design}, {len(ports)} ports",
          [f"missing {name}" for name in missing])

# SDC
for mode in args.modes:
    path = view(f"bgs_{mode}.sdc")
    if path is None:
        continue
    with open(path) as handle:
        text = handle.read()
    items = [f"line {number}: {line.strip()}" for number, line in enumerate(text.splitlines(), 1)
             if re.match(r"\s*source\b", line) or re.search(r"/opt/|\bflow/|\$::env|\$env", line)]
    port_names = set(re.findall(r"get_ports \{([^}]+)\}", text))
    items += [f"no port {name}" for name in sorted(port_names - set(reference))]
    pins = set(re.findall(r"get_pins \{([^}]+)\}", text))
    items += [f"no instance for pin {name}" for name in sorted(pins) if name.rsplit("/", 1)[0] not in instances]
    clocks = set(re.findall(r"create_clock -name (\w+)", text))
    cases = dict((port, value) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text))
    if clocks != {"clk", "pclk"}:
        items.append(f"clocks {sorted(clocks)}")
    if cases != {"scan_en": CASE_VALUES[mode], "test_mode": CASE_VALUES[mode]}:
        items.append(f"case analysis {cases}")
    check(f"sdc {mode}", not items, f"{len(port_names)} ports, {len(pins)} reference pins, clocks "
          f"{', '.join(sorted(clocks))}", items)

failed = [name for name, passed in results if not passed]
print(f"check_views: {'FAIL' if failed else 'PASS'}, {len(failed)} of {len(results)} checks failed"
      + (f": {', '.join(failed)}" if failed else ""), flush=True)
sys.exit(1 if failed else 0)
