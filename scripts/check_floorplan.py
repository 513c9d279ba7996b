# Floorplan and scan check of the placed design

import argparse
import math
import os
import re
import subprocess

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
HISTOGRAM_BANK = re.compile(r"lane\D*?(\d+)")
AMBIENT_BANK = re.compile(r"map\D*?(\d+)")
FLOP = re.compile(r"__(s?e?df\w+)$")
SCAN_FLOP = re.compile(r"__s(e?)df")
CLOCK_GATE = re.compile(r"__s?dlclkp")

UTILIZATION = 45.0
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 5.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
GAP_MIN = 14.0
CORNER_REACH = 100.0
GCELL, PIN_MARGIN = 6.9, 0.1
RESERVED_PITCH, RESERVED_OFFSET = 3.68, 0.46
SETTINGS = ["MAX_ROUTING_LAYER", "PRE_GLOBAL_PLACE_TCL", "PRE_DETAIL_PLACE_TCL", "PRE_CTS_TCL",
            "PRE_GLOBAL_ROUTE_TCL", "POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_TCL", "BGS_SCAN_CHAINS",
            "SDC_FILE"]

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return layers
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        elif op == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif op == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())


def pads(hook):
    """True when the hook is flow/padding.tcl or a flow script that sources it."""
    if "flow/padding.tcl" in hook:
        return True
    path = hook.strip()
    if not path.startswith("flow/") or not os.path.isfile(path):
        return False
    with open(path) as handle:
        return re.search(r"^\s*source\s+\S*flow/padding\.tcl", handle.read(), re.M) is not None


def read_settings(args):
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               "DESIGN_CONFIG=flow/config.mk", f"WORK_HOME={args.work_home}",
               f"FLOW_VARIANT={args.flow_variant}", f"NUM_GENERATORS={args.num_generators}"]
    command += [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work-home", default="build")
    parser.add_argument("--flow-variant", default="base")
    parser.add_argument("--num-generators", default="2")
    args = parser.parse_args()

    print(f"Checking {args.odb} against the floorplan and scan targets", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    um = lambda value: value / units
    die = block.getDieArea()
    core = block.getCoreArea()
    core_width, core_height = um(core.dx()), um(core.dy())
    settings = read_settings(args)

    # Outline
    ratio = core_width / core_height
    check("outline", abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT and core_width > core_height,
          f"core {core_width:.2f} x {core_height:.2f} um, {ratio:.4f}:1 (3:2 within 1%, long east-west)")

    # Utilization: cells, taps and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    sram = db.findMaster(SRAM)
    floor = 4 * um(sram.getWidth()) + 3 * 50.0 + 2 * GAP_MIN
    low = UTILIZATION - UTILIZATION_BELOW
    if core_width < floor + 1.0:
        low = utilization if utilization < low else low
        note = "; the core sits at the width floor, which sets the lower bound"
    else:
        note = ""
    check("utilization", low <= utilization <= UTILIZATION + UTILIZATION_ABOVE,
          f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2); the outline is sized "
          f"for {UTILIZATION:.0f}% of the scan netlist, and placement may add up to {UTILIZATION_ABOVE:.0f} "
          f"points of taps, port and repair buffers{note}")

    # Bank rows, order and orientation
    banks = {"H": {}, "A": {}}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        name = inst.getName()
        match = HISTOGRAM_BANK.search(name)
        row = "H"
        if not match:
            match = AMBIENT_BANK.search(name)
            row = "A"
        if not match:
            check("bank names", False, f"{name} belongs to neither the lanes nor the ambient map")
            continue
        banks[row][int(match.group(1))] = inst
    for row, orientation, label in (("H", "MX", "histogram"), ("A", "R0", "ambient")):
        found = banks[row]
        check(f"{label} banks", sorted(found) == [0, 1, 2, 3], f"indices {sorted(found)}")
        if sorted(found) != [0, 1, 2, 3]:
            continue
        boxes = [found[index].getBBox() for index in range(4)]
        orients = [found[index].getOrient() for index in range(4)]
        fixed = all(found[index].isFixed() for index in range(4))
        check(f"{label} row orientation", all(o == orientation for o in orients),
              f"{' '.join(orients)}, expected {orientation}")
        check(f"{label} row", len({box.yMin() for box in boxes}) == 1 and fixed,
              f"one row at y = {um(boxes[0].yMin()):.3f} um, fixed: {fixed}")
        xs = [um(box.xMin()) for box in boxes]
        check(f"{label} lane order", xs == sorted(xs), "west to east " + ", ".join(f"{x:.2f}" for x in xs))

    if any(sorted(found) != [0, 1, 2, 3] for found in banks.values()):
        print("Stopping: the bank rows are incomplete", flush=True)
        os._exit(1)
    north = [banks["H"][index].getBBox() for index in range(4)]
    south = [banks["A"][index].getBBox() for index in range(4)]
    check("row order", north[0].yMin() > south[0].yMax(), "histogram row north of the ambient row")

    # Channels, end rows and bands: flush or at least 14 um
    gaps = {
        "west end row": um(north[0].xMin() - core.xMin()),
        "east end row": um(core.xMax() - north[3].xMax()),
        "north channel": um(core.yMax() - north[0].yMax()),
        "middle band": um(north[0].yMin() - south[0].yMax()),
        "south band": um(south[0].yMin() - core.yMin()),
    }
    for row, boxes in (("H", north), ("A", south)):
        for index in range(3):
            gaps[f"{row} channel {index}-{index + 1}"] = um(boxes[index + 1].xMin() - boxes[index].xMax())
        gaps[f"{row} west end row"] = um(boxes[0].xMin() - core.xMin())
        gaps[f"{row} east end row"] = um(core.xMax() - boxes[3].xMax())
    del gaps["west end row"], gaps["east end row"]
    for name, gap in gaps.items():
        check(name, abs(gap) < 0.01 or gap >= GAP_MIN, f"{gap:.2f} um (flush or at least {GAP_MIN:.0f} um)")

    # Bank edges against the global routing grid, unless the row is flush
    # The router gives no vertical capacity across a bank's edge, so the pins
    # on each edge must lie inside the routing cell that the edge cuts, with
    # a margin. The 0.8 um top-edge offset of earlier floorplans left the
    # histogram banks' write pins 0.26 um across the boundary, and global
    # routing overflowed there.
    height = um(sram.getHeight())
    depth = 0.0
    for mterm in sram.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() <= 0:
                    depth = max(depth, um(box.yMax()))
                elif box.yMax() >= sram.getHeight():
                    depth = max(depth, height - um(box.yMin()))
    for row, boxes in (("histogram", north), ("ambient", south)):
        top, bottom = um(boxes[0].yMax()), um(boxes[0].yMin())
        above = top - math.floor(top / GCELL + 1e-9) * GCELL
        below = math.ceil(bottom / GCELL - 1e-9) * GCELL - bottom
        flush = boxes[0].yMax() == core.yMax() or boxes[0].yMin() == core.yMin()
        check(f"{row} row edges", flush or min(above, below) >= depth + PIN_MARGIN,
              f"top {top:.3f} um, {above:.3f} um above a {GCELL} um routing cell boundary; bottom {bottom:.3f} um, "
              f"{below:.3f} um below one; pins reach {depth:.2f} um in, so each needs {depth + PIN_MARGIN:.2f} um")

    # Soft blockages over the channels between banks
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for row, boxes in (("H", north), ("A", south)):
        for index in range(3):
            x1, x2 = boxes[index].xMax(), boxes[index + 1].xMin()
            y1, y2 = boxes[index].yMin(), boxes[index].yMax()
            covered = any(b.xMin() <= x1 and b.xMax() >= x2 and b.yMin() <= y1 and b.yMax() >= y2
                          for b in blockages)
            check(f"soft blockage {row} channel {index}-{index + 1}", covered,
                  f"({um(x1):.2f}, {um(y1):.2f}) - ({um(x2):.2f}, {um(y2):.2f})")

    # Pins on their edges
    channel_spans = [(north[index].xMax(), north[index + 1].xMin()) for index in range(3)]
    middle = (south[0].yMax(), north[0].yMin())
    misplaced = []
    met5_pins = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        count += 1
        pins = bterm.getBPins()
        if not pins:
            misplaced.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        layers = {b.getTechLayer().getName() for pin in pins for b in pin.getBoxes()}
        if "met5" in layers:
            met5_pins.append(name)
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        edge = {box.yMax() >= die.yMax(): "north", box.yMin() <= die.yMin(): "south",
                box.xMax() >= die.xMax(): "east", box.xMin() <= die.xMin(): "west"}.get(True)
        if name.startswith("ev_"):
            wanted = edge == "north" and any(a <= x <= b for a, b in channel_spans)
            rule = "north, over a channel"
        elif name.startswith("hist_"):
            wanted = edge == "east" and middle[0] <= y <= middle[1]
            rule = "east, beside the middle band"
        elif name.startswith("apb_") or name in ("pclk", "presetn"):
            wanted = edge == "south"
            rule = "south"
        elif name in ("clk", "rst_n"):
            wanted = edge == "west" and um(y - core.yMin()) <= CORNER_REACH
            rule = f"west, within {CORNER_REACH:.0f} um of the southwest corner"
        elif name.startswith("scan_") or name == "test_mode":
            wanted = edge == "west"
            rule = "west"
        else:
            wanted = False
            rule = "no edge assigned"
        if not wanted:
            misplaced.append(f"{name} on {edge} at ({um(x):.2f}, {um(y):.2f}), wanted {rule}")
    check("pin edges", not misplaced, f"{count} signal pins" + ("; " + "; ".join(misplaced[:10]) if misplaced else ""))

    # Routing layers
    check("top routing layer", settings.get("MAX_ROUTING_LAYER") == "met4",
          f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    check("no signal pin on met5", not met5_pins, ", ".join(met5_pins) or "none")
    signal_met5 = []
    routed = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        routed += 1
        if "met5" in wire_layers(wire):
            signal_met5.append(net.getName())
    check("no signal wire on met5", not signal_met5,
          f"{len(signal_met5)} of {routed} routed signal nets" + (f" (first: {signal_met5[0]})" if signal_met5 else ""))

    # Reserved met4 tracks
    met4 = db.getTech().findLayer("met4")
    obstructions = [o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer() == met4]
    phases = {round((um(b.xMin() + b.xMax()) / 2 - RESERVED_OFFSET) % RESERVED_PITCH, 3) for b in obstructions}
    tracks = int(um(die.xMax()) / RESERVED_PITCH)
    check("reserved met4 tracks", len(obstructions) >= tracks and phases <= {0.0, RESERVED_PITCH},
          f"{len(obstructions)} obstructions on met4, centred on the reserved tracks, for {tracks} tracks")

    # Padding: settings before each legalization, then the placed rows
    hooks = [name for name in SETTINGS if name.startswith("PRE_")]
    unpadded = [name for name in hooks if not pads(settings.get(name, ""))]
    check("padding hooks", not unpadded,
          ", ".join(f"{name} = {settings.get(name)}" for name in hooks))
    rows = {}
    site = None
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    for row in block.getRows():
        site = row.getSite().getWidth()
        break
    crowded = []
    padded = 0
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for index, (x1, x2, inst) in enumerate(cells):
            master = inst.getMaster()
            signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
            if not (FLOP.search(master.getName()) or signal_pins >= 5):
                continue
            padded += 1
            for neighbour in (cells[index - 1] if index > 0 else None,
                              cells[index + 1] if index + 1 < len(cells) else None):
                if neighbour is None or neighbour[2].getMaster().getType() == "CORE_WELLTAP":
                    continue
                gap = x1 - neighbour[1] if neighbour[0] < x1 else neighbour[0] - x2
                if gap < site:
                    crowded.append(inst.getName())
                    break
    check("padding in the placed rows", not crowded,
          f"{padded} flip-flops and cells with five or more signal pins, {len(crowded)} without a free site "
          f"or physical-only cell on each side" + (f" (first: {crowded[0]})" if crowded else ""))

    # Scan flops, clock gates and chains
    masters = [inst.getMaster().getName() for inst in block.getInsts()]
    flops = [name for name in masters if FLOP.search(name)]
    plain = sorted({name for name in flops if not SCAN_FLOP.search(name)})
    gates = sum(1 for name in masters if CLOCK_GATE.search(name))
    check("scan flops", flops and not plain,
          f"{len(flops)} flip-flops, {len(flops) - sum(1 for n in flops if n in plain)} of them scan flops"
          + (f"; plain: {', '.join(plain)}" if plain else ""))
    check("clock gates", gates > 0, f"{gates} clock gate cells")
    declared = settings.get("BGS_SCAN_CHAINS")
    scripts = [settings.get("POST_FLOORPLAN_TCL", ""), settings.get("POST_GLOBAL_PLACE_TCL", "")]
    uses = all(os.path.isfile(path) and "-max_chains $::env(BGS_SCAN_CHAINS)" in open(path).read()
               for path in scripts)
    check("eight chains declared", declared == "8" and uses,
          f"BGS_SCAN_CHAINS = {declared}, used by set_dft_config in {' and '.join(scripts)}: {uses}")

    print(f"{len(failures)} failed: {', '.join(failures)}" if failures else "All floorplan checks passed",
          flush=True)
    os._exit(1 if failures else 0)


main()
