# Placed-database check run by CI
#
# Run as: openroad -no_init -no_splash -exit -python scripts/check_placed.py --odb X.odb --logs DIR
# Fails on an illegal macro, an unconnected supply pin, and a constraint
# that matched nothing in the flow's logs. Unconstrained endpoints are left to
# sign-off's early run, which CI runs next.
import argparse
import glob
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--logs", required=True)
args = parser.parse_args()

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
core = block.getCoreArea()
grid = db.getTech().getManufacturingGrid()
print(f"check_placed: {args.odb}, {len(block.getInsts())} instances", flush=True)

# Macros: placed, fixed, inside the core, on the grid, apart
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check("macro count", len(macros) == 8, f"{len(macros)} macros")
problems = []
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"{name} is {inst.getPlacementStatus()}")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        problems.append(f"{name} leaves the core")
    x, y = inst.getLocation()
    if x % grid or y % grid:
        problems.append(f"{name} is off the manufacturing grid")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            problems.append(f"{first.getName()} overlaps {second.getName()}")
check("macros legal", not problems, "; ".join(problems) or "placed, fixed, inside the core, on the grid, apart")

# Supplies: every supply pin of every instance on a supply net
unconnected = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != iterm.getSigType():
            unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("supply pins connected", not unconnected,
      f"{len(unconnected)} unconnected: {' '.join(unconnected[:5])}" if unconnected else "every supply pin on VDD or VSS")

# Constraints: nothing in the SDC matched no object
pattern = re.compile(r"\[WARNING (STA-0\d+|STA-1\d+)\].*(not found|no objects|matched no|ignored)", re.I)
misses = []
logs = sorted(glob.glob(os.path.join(args.logs, "*.log")))
for path in logs:
    with open(path, errors="replace") as handle:
        for line in handle:
            if pattern.search(line):
                misses.append(f"{os.path.basename(path)}: {line.strip()}")
check("flow logs read", bool(logs), f"{len(logs)} logs in {args.logs}")
check("constraints matched", not misses, "; ".join(misses[:5]) or "no constraint matched nothing")

print(f"check_placed: {len(failures)} failed", flush=True)
sys.exit(1 if failures else 0)
