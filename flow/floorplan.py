# Floorplan generator

import argparse
import math
import os
import re

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Outline
UTILIZATION = 0.45
ASPECT = 1.5

# Core outline fixed at RTL freeze, from 45% of the netlist of that commit.
# Later synthesis changes (clock gates) keep it, and the utilization is
# reported against it.
FROZEN_CORE = (2917.32, 1944.80)
DIE_MARGIN_X = 10.12
DIE_MARGIN_Y = 10.88

# Bank rows
CHANNELS = (60.0, 50.0)
END_ROW_MIN = 14.0
NORTH_CHANNEL = 70.0
MIDDLE_BAND = 650.0
GCELL = 6.9
PIN_MARGIN = 0.1
MACRO_HALO = 2.0

# Kit grid
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GRID = 0.005
MET2_PITCH, MET2_OFFSET = 0.46, 0.23
MET3_PITCH, MET3_OFFSET = 0.68, 0.34
RESERVED_PITCH, RESERVED_OFFSET, RESERVED_HALF_WIDTH = 3.68, 0.46, 0.15

# Read port pins, which must face the middle band
READ_PINS = re.compile(r"^(dout1\[\d+\]|addr1\[[01]\]|clk1)$")
WRITE_PINS = re.compile(r"^(din0\[\d+\]|wmask0\[\d+\]|addr0\[[01]\])$")

# Bank instances by hierarchy name
HISTOGRAM_BANK = re.compile(r"lane\D*?(\d+)")
AMBIENT_BANK = re.compile(r"map\D*?(\d+)")


def fail(message):
    print("floorplan: " + message, flush=True)
    os._exit(1)


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_down(value, pitch, offset=0.0):
    return math.floor((value - offset) / pitch + 1e-9) * pitch + offset


def grid(value):
    return round(value / GRID) * GRID


def scan_twin(name):
    return re.sub(r"__(e?)df", lambda match: "__s" + match.group(1) + "df", name)


def read_design(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def cell_area(db, block):
    units = block.getDbUnitsPerMicron()
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master

    area = 0.0
    flops = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue

        # Count each flip-flop as the scan flop that replaces it
        name = master.getName()
        twin = masters.get(scan_twin(name))
        if twin is not None and twin.getName() != name:
            master = twin
            flops += 1
        area += master.getWidth() * master.getHeight() / units ** 2
    return area, flops, macros


def pin_boxes(master, units):
    boxes = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                boxes.setdefault(mterm.getName(), []).append(
                    (box.getTechLayer().getName(), box.xMin() / units, box.yMin() / units,
                     box.xMax() / units, box.yMax() / units))
    return boxes


def edge_of(box, width, height):
    layer, x1, y1, x2, y2 = box
    if y1 <= 0.0:
        return "bottom"
    if y2 >= height:
        return "top"
    if x1 <= 0.0:
        return "left"
    return "right"


def facing(edge, orientation):
    if orientation == "MX":
        return {"bottom": "north", "top": "south", "left": "west", "right": "east"}[edge]
    return {"bottom": "south", "top": "north", "left": "west", "right": "east"}[edge]


def reserved_pins(xs, shift):
    count = 0
    for x1, x2 in xs:
        a, b = x1 + shift, x2 + shift
        first = math.ceil((a - RESERVED_HALF_WIDTH - RESERVED_OFFSET) / RESERVED_PITCH)
        last = math.floor((b + RESERVED_HALF_WIDTH - RESERVED_OFFSET) / RESERVED_PITCH)
        if last >= first:
            count += 1
    return count


def spread(names, start, end, pitch, offset, minimum):
    if not names:
        return []
    step = max(minimum, snap_down((end - start) / len(names), pitch))
    step = min(step, 8 * pitch)
    first = snap((start + end) / 2 - step * (len(names) - 1) / 2, pitch, offset)
    return [(name, first + index * step) for index, name in enumerate(names)]


def bus_order(name):
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = []

    def say(line=""):
        print("floorplan: " + line if line else "floorplan:")
        report.append(line)

    db, block = read_design(args.synth)
    units = block.getDbUnitsPerMicron()

    # Measure the netlist that will be placed
    area, flops, macros = cell_area(db, block)
    sram = db.findMaster(SRAM)
    if sram is None or len(macros) != 8 or any(m.getMaster().getName() != SRAM for m in macros):
        fail(f"expected eight {SRAM} instances, found {len(macros)} macros")
    macro_width = sram.getWidth() / units
    macro_height = sram.getHeight() / units
    macro_area = len(macros) * macro_width * macro_height
    say(f"standard cells {area:.0f} um2 ({flops} flip-flops counted as scan flops)")
    say(f"macros {len(macros)} x {macro_width:.2f} x {macro_height:.2f} = {macro_area:.0f} um2")

    # Core outline at the starting utilization, 3:2, long east-west
    core_area = (area + macro_area) / UTILIZATION
    core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    core_height = snap(core_width / ASPECT, ROW_HEIGHT)

    # Channels narrow before the row of four banks outgrows the core
    for channel in CHANNELS:
        end_row = (core_width - 4 * macro_width - 3 * channel) / 2
        if end_row >= END_ROW_MIN:
            break
    else:
        channel = CHANNELS[-1]
        floor = 4 * macro_width + 3 * channel + 2 * END_ROW_MIN
        say(f"core width {core_width:.2f} um is below the width floor {floor:.2f} um; widened")
        core_width = snap(floor + SITE_WIDTH / 2, SITE_WIDTH)
        core_height = snap(core_width / ASPECT, ROW_HEIGHT)
        end_row = (core_width - 4 * macro_width - 3 * channel) / 2
    say(f"core at 45%: {core_width:.2f} x {core_height:.2f} um; outline fixed at RTL freeze: "
        f"{FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f} um")
    core_width, core_height = FROZEN_CORE
    end_row = (core_width - 4 * macro_width - 3 * channel) / 2
    utilization = (area + macro_area) / (core_width * core_height)

    core_x0, core_y0 = DIE_MARGIN_X, DIE_MARGIN_Y
    core_x1, core_y1 = grid(core_x0 + core_width), grid(core_y0 + core_height)
    die_x1, die_y1 = grid(core_x1 + DIE_MARGIN_X), grid(core_y1 + DIE_MARGIN_Y)
    say(f"core {core_width:.2f} x {core_height:.2f} um, die {die_x1:.2f} x {die_y1:.2f} um")
    say(f"starting utilization {100 * utilization:.1f}% (cells and macros over the core)")
    say(f"channels {channel:.0f} um, end rows {end_row:.2f} um")

    # Bank rows, centred on the global routing grid
    # The router gives no vertical capacity across a bank's edge, and a bank
    # pin that reaches past the boundary of the routing cell that the edge cuts
    # overflowed there. A bank spans whole routing cells and a remainder, so
    # half the remainder on each side keeps the pins of both edges inside the
    # cells that the edges cut.
    boxes = pin_boxes(sram, units)
    depths = []
    for shapes in boxes.values():
        layer, x1, y1, x2, y2 = shapes[0]
        if y1 <= 0.0:
            depths.append(y2)
        elif y2 >= macro_height:
            depths.append(macro_height - y1)
    pin_depth = max(depths)
    edge_offset = grid((macro_height % GCELL) / 2)
    if edge_offset - pin_depth < PIN_MARGIN:
        fail(f"bank pins reach {pin_depth:.2f} um in, beyond the {edge_offset:.2f} um that the "
             f"bank overhangs each {GCELL} um routing cell boundary")
    top_h = snap(core_y1 - NORTH_CHANNEL, GCELL, edge_offset)
    y_h = grid(top_h - macro_height)
    if core_y1 - top_h < END_ROW_MIN:
        y_h = grid(core_y1 - macro_height)
        say("north channel under 14 um: histogram row flush with the core's north edge")
    top_a = snap(y_h - MIDDLE_BAND, GCELL, edge_offset)
    y_a = grid(top_a - macro_height)
    if y_a - core_y0 < END_ROW_MIN:
        y_a = core_y0
        say("south band under 14 um: ambient row flush with the core's south edge")
    say(f"north channel {core_y1 - y_h - macro_height:.2f} um, middle band "
        f"{y_h - y_a - macro_height:.2f} um, south band {y_a - core_y0:.2f} um")
    for label, y in (("H", y_h), ("A", y_a)):
        top = y + macro_height
        above = top - math.floor(top / GCELL + 1e-9) * GCELL
        below = math.ceil(y / GCELL - 1e-9) * GCELL - y
        say(f"{label} row top edge {top:.3f} um, {above:.3f} um above a routing cell boundary; bottom edge "
            f"{y:.3f} um, {below:.3f} um below one; pins reach {pin_depth:.2f} um into the bank")

    # Row cut above and below the banks, to the global routing grid
    edge_gaps = []
    for y in (y_h, y_a):
        edge_gaps.append(math.ceil((y + macro_height) / GCELL) * GCELL - (y + macro_height))
        edge_gaps.append(y - math.floor(y / GCELL) * GCELL)
    halo_y = max([MACRO_HALO] + edge_gaps)
    say(f"rows cut {halo_y:.2f} um above and below the banks")

    # Check that the orientations turn the read port to the middle band
    for row, orientation, wanted in (("H", "MX", "south"), ("A", "R0", "north")):
        read = sorted({facing(edge_of(boxes[n][0], macro_width, macro_height), orientation)
                       for n in boxes if READ_PINS.match(n)})
        write = sorted({facing(edge_of(boxes[n][0], macro_width, macro_height), orientation)
                        for n in boxes if WRITE_PINS.match(n)})
        if read != [wanted]:
            fail(f"{row} row {orientation} turns the read pins {read}, not {wanted}")
        say(f"{row} row {orientation}: read pins (dout1, addr1[1:0], clk1) face {read[0]}, "
            f"write pins (din0, wmask0, addr0[1:0]) face {write[0]}")
    for side in ("left", "right"):
        names = sorted((n for n, s in boxes.items() if edge_of(s[0], macro_width, macro_height) == side),
                       key=bus_order)
        say(f"  met3 pins on the macro's {'west' if side == 'left' else 'east'} side: {' '.join(names)}")
    far = sorted((n for n in boxes if n.startswith("addr1") and not READ_PINS.match(n)
                  and edge_of(boxes[n][0], macro_width, macro_height) == "bottom"), key=bus_order)
    say(f"  read address pins on the write edge: {' '.join(far)}")

    # Used met4 pins and their x spans
    used = set()
    for iterm in macros[0].getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            used.add(iterm.getMTerm().getName())
    spans = [(s[0][1], s[0][3]) for n, s in boxes.items() if n in used and s[0][0] == "met4"]

    # Place each bank where the fewest used met4 pins fall on reserved tracks
    slots = []
    nominal = core_x0 + end_row
    for index in range(4):
        x = nominal + index * (macro_width + channel)
        best = None
        for step in range(-4, 5):
            shifted = snap(x, SITE_WIDTH, core_x0) + step * SITE_WIDTH
            count = reserved_pins(spans, shifted)
            key = (count, abs(step))
            if best is None or key < best[0]:
                best = (key, grid(shifted))
        slots.append((index, best[1], best[0][0]))
    phases = [reserved_pins(spans, step * SITE_WIDTH) for step in range(8)]
    say(f"{len(spans)} used met4 pins per bank, {min(phases)} to {max(phases)} of them on reserved tracks "
        "over the eight site offsets; chosen: " + ", ".join(f"column {i} {c}" for i, x, c in slots))

    # Channel spans between banks of a row
    columns = [x for i, x, c in slots]
    gaps = [(columns[i] + macro_width, columns[i + 1]) for i in range(3)]

    # Write the outline
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        out.write(f"export DIE_AREA = 0 0 {die_x1:.3f} {die_y1:.3f}\n")
        out.write(f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")

    # Write the bank placement
    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        out.write("# Generated by flow/floorplan.py\n\n")
        out.write("# Bank slots: row, index, x, y, orientation\n")
        out.write("set slots {\n")
        for index, x, count in slots:
            out.write(f"  H {index} {x:.3f} {y_h:.3f} MX\n")
        for index, x, count in slots:
            out.write(f"  A {index} {x:.3f} {y_a:.3f} R0\n")
        out.write("}\n\n")
        out.write(f"""# Find the banks by master and hierarchy name
set banks [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] getName] ne "{SRAM}"}} {{
    continue
  }}
  set name [$inst getName]
  if {{[regexp {{{HISTOGRAM_BANK.pattern}}} $name -> index]}} {{
    set row H
  }} elseif {{[regexp {{{AMBIENT_BANK.pattern}}} $name -> index]}} {{
    set row A
  }} else {{
    error "bank $name belongs to neither the lanes nor the ambient map"
  }}
  if {{[dict exists $banks $row$index]}} {{
    error "banks [dict get $banks $row$index] and $name both claim slot $row$index"
  }}
  dict set banks $row$index $name
}}

# Place each bank in its slot
foreach {{row index x y orientation}} $slots {{
  if {{![dict exists $banks $row$index]}} {{
    error "no bank found for slot $row$index"
  }}
  set name [dict get $banks $row$index]
  puts "Bank $row$index: $name at ($x, $y) $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}}
""")

    # Write the channel blockages
    with open(os.path.join(args.out, "blockages.tcl"), "w") as out:
        out.write("# Generated by flow/floorplan.py\n\n")
        out.write("# Keep logic out of the channels between banks, where global routing\n"
                  "# would overflow at their mouths. The blockages are soft, so buffers\n"
                  "# and timing repair may still use them.\n")
        out.write(f"""set sram_masters [list {SRAM}]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set rows [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0}} {{
    continue
  }}
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}}
dict for {{bottom banks}} $rows {{
  set banks [lsort -integer -index 0 $banks]
  foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {{
    set x1 [expr {{[lindex $left 1] / double($units)}}]
    set x2 [expr {{[lindex $right 0] / double($units)}}]
    set y1 [expr {{$bottom / double($units)}}]
    set y2 [expr {{[lindex $left 2] / double($units)}}]
    puts "Channel blockage ($x1, $y1) - ($x2, $y2)"
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }}
}}
""")

    # Write the taps
    with open(os.path.join(args.out, "tapcell.tcl"), "w") as out:
        out.write("# Generated by flow/floorplan.py\n\n")
        out.write("# Cut the rows around the banks and tap what remains. Above and below\n"
                  "# the banks the rows are cut up to the next global routing cell, since\n"
                  "# the router gives a cell that a bank's edge cuts no vertical capacity,\n"
                  "# and the nets of cells placed there overflow.\n")
        out.write(f"tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) "
                  f"-halo_width_x {MACRO_HALO} -halo_width_y {halo_y:.2f}\n")

    # Sort the ports by edge
    groups = {"north": {}, "east": [], "south": [], "west_corner": [], "west": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base, bit = bus_order(name)
        if base in ("ev_valid", "ev_gate"):
            groups["north"].setdefault(0 if bit < 2 else 2, []).append(name)
        elif base == "ev_pixel":
            groups["north"].setdefault(0 if bit // 4 < 2 else 2, []).append(name)
        elif base == "ev_bin":
            groups["north"].setdefault(0 if bit // 6 < 2 else 2, []).append(name)
        elif base.startswith("ev_"):
            groups["north"].setdefault(1, []).append(name)
        elif base.startswith("hist_"):
            groups["east"].append(name)
        elif base.startswith("apb_") or base in ("pclk", "presetn"):
            groups["south"].append(name)
        elif base in ("clk", "rst_n"):
            groups["west_corner"].append(name)
        elif base.startswith("scan_") or base == "test_mode":
            groups["west"].append(name)
        else:
            fail(f"port {name} has no edge")

    # Clock ports take the end of their group nearest the southwest corner
    def clock_first(names):
        return sorted(names, key=lambda n: (n not in ("clk", "pclk"), n not in ("rst_n", "presetn"), bus_order(n)))

    pins = []
    met2_min = 2 * MET2_PITCH
    met3_min = 2 * MET3_PITCH
    for channel_index, names in sorted(groups["north"].items()):
        x1, x2 = gaps[channel_index]
        for name, x in spread(sorted(names, key=bus_order), x1, x2, MET2_PITCH, MET2_OFFSET, met2_min):
            pins.append((f"north, over channel {channel_index}", name, "met2", x, die_y1))
    middle = (y_a + macro_height, y_h)
    for name, y in spread(sorted(groups["east"], key=bus_order), *middle, MET3_PITCH, MET3_OFFSET, met3_min):
        pins.append(("east, beside the middle band", name, "met3", die_x1, y))
    south = sorted(groups["south"], key=bus_order)
    south = clock_first(south)
    apb_start = core_x0 + end_row
    apb_end = apb_start + macro_width
    for name, x in spread(south, apb_start, apb_end, MET2_PITCH, MET2_OFFSET, met2_min):
        pins.append(("south, under the first ambient bank", name, "met2", x, 0.0))
    corner = clock_first(groups["west_corner"])
    for name, y in spread(corner, core_y0 + 10.0, core_y0 + 30.0, MET3_PITCH, MET3_OFFSET, met3_min):
        pins.append(("west, at the southwest corner", name, "met3", 0.0, y))
    for name, y in spread(sorted(groups["west"], key=bus_order), *middle, MET3_PITCH, MET3_OFFSET, met3_min):
        pins.append(("west, beside the middle band", name, "met3", 0.0, y))

    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        group = None
        for label, name, layer, x, y in pins:
            if label != group:
                out.write(f"\n# Pins {label}\n")
                group = label
            size = "0.28 2.0" if layer == "met2" else "2.0 0.30"
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{size}}} -force_to_die_boundary\n")
    extents = {}
    for label, name, layer, x, y in pins:
        position = x if layer == "met2" else y
        low, high, count = extents.get(label, (position, position, 0))
        extents[label] = (min(low, position), max(high, position), count + 1)
    for label, (low, high, count) in extents.items():
        say(f"pins {label}: {count} from {low:.2f} to {high:.2f} um")

    with open(os.path.join(args.out, "floorplan.rpt"), "w") as out:
        out.write("Floorplan of bgs, from flow/floorplan.py\n\n")
        out.write("\n".join(report) + "\n")


main()
