# Hand-off GDS
import argparse
import os
import re
import shutil
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="bgs")
parser.add_argument("--sram", default="sky130_sram_2kbyte_1rw1r_32x512_8")
parser.add_argument("--sram-count", type=int, default=8)
parser.add_argument("--layer-properties",
                    default=os.path.expandvars("$PDK_ROOT/sky130A/libs.tech/klayout/tech/sky130A.lyp"))
args = parser.parse_args()

FILL_LAYERS = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28)}
SRAM_METALS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20)}
failures = []


def check(name, passed, detail):
    print(f"handoff_gds: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


print(f"handoff_gds: reading {args.gds}", flush=True)
layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
check("top cell", tops == [args.top], f"{', '.join(tops)}")
top = layout.cell(args.top)


def count(cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    shapes = cell.begin_shapes_rec(index)
    return sum(1 for _ in shapes)


# Check the SRAM's own layout
sram = layout.cell(args.sram)
if sram is None:
    check("SRAM cell", False, f"{args.sram} is not in the GDS")
else:
    metals = {name: count(sram, *pair) for name, pair in SRAM_METALS.items()}
    box = sram.dbbox()
    check("SRAM cell", all(metals.values()),
          f"{args.sram}, {box.width():.2f} x {box.height():.2f} um, shapes "
          + ", ".join(f"{name} {value}" for name, value in metals.items()))
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == args.sram)
    check("SRAM instances", placed == args.sram_count, f"{placed} in {args.top}, {args.sram_count} expected")

# Check the fill
fills = {name: count(top, *pair) for name, pair in FILL_LAYERS.items()}
check("fill", all(fills.values()), ", ".join(f"{name} {value}" for name, value in fills.items()))

# Check every layer against the kit's layer list
with open(args.layer_properties) as handle:
    known = {tuple(int(value) for value in pair) for pair in re.findall(r"<source>(\d+)/(\d+)@", handle.read())}
used = {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
        if not top.bbox_per_layer(index).empty()}
unknown = sorted(used - known)
check("layers", not unknown, f"{len(used)} layers in use" + (f", not in the kit: {unknown}" if unknown else
                                                             ", all in the kit's layer list"))

if failures:
    sys.exit(f"handoff_gds: FAIL ({', '.join(failures)}), {args.out} not written")
shutil.copyfile(args.gds, args.out)
print(f"handoff_gds: PASS, wrote {args.out}", flush=True)
