# Bank pin distances
#
# Run as: openroad -no_init -no_splash -exit -python scripts/pin_distance.py --odb X.odb
# For every SRAM bank and pin group, the registers that capture its read data
# or drive its write data, address and mask are found through buffers and
# combinational cells, and their Manhattan distance to the pin is reported:
# worst and mean over all of them, and the mean over the pins of the nearest
# one, which is the data register where control registers also reach the pin.
# A group driven by tie cells alone is reported as tied, with the distance to
# its tie cells.
import argparse
import re
import sys

import odb

GROUPS = (
    ("dout1", re.compile(r"^dout1\[\d+\]$"), "forward"),
    ("din0", re.compile(r"^din0\[\d+\]$"), "backward"),
    ("addr0/addr1", re.compile(r"^addr[01]\[\d+\]$"), "backward"),
    ("wmask0", re.compile(r"^wmask0\[\d+\]$"), "backward"),
)
REGISTER = re.compile(r"__(s?e?df|s?dl|edf|dlx|dlclkp|sdlclkp)")
DEPTH = 24

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

print(f"pin_distance: reading {args.odb}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def is_register(inst):
    master = inst.getMaster()
    if master.isBlock():
        return True
    if REGISTER.search(master.getName()):
        return True
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def signal(iterm):
    return iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None


def is_tie(inst):
    return not inst.getMaster().isBlock() and not any(
        term.isInputSignal() for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND"))


def registers_from(iterm, direction):
    """Registers, or else tie cells, reached from a macro pin through combinational cells."""
    found = set()
    ties = set()
    seen = set()
    frontier = [iterm.getNet()]
    for _ in range(DEPTH):
        following = []
        for net in frontier:
            if net is None or net.getId() in seen or net.getSigType() in ("POWER", "GROUND"):
                continue
            seen.add(net.getId())
            for other in net.getITerms():
                inst = other.getInst()
                if inst.getId() == iterm.getInst().getId():
                    continue
                if direction == "forward" and not other.isInputSignal():
                    continue
                if direction == "backward" and not other.isOutputSignal():
                    continue
                if is_register(inst):
                    found.add(inst.getName())
                    continue
                if direction == "backward" and is_tie(inst):
                    ties.add(inst.getName())
                    continue
                for next_term in inst.getITerms():
                    if not signal(next_term):
                        continue
                    if direction == "forward" and next_term.isOutputSignal():
                        following.append(next_term.getNet())
                    if direction == "backward" and next_term.isInputSignal():
                        following.append(next_term.getNet())
        frontier = following
        if not frontier:
            break
    return found, ties


banks = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName())
if not banks:
    print("pin_distance: FAIL, no macro in the database", flush=True)
    sys.exit(1)

rows = []
for bank in banks:
    print(f"pin_distance: tracing {bank.getName()}", flush=True)
    for label, pattern, direction in GROUPS:
        pairs = []
        tie_pairs = []
        for iterm in bank.getITerms():
            if not signal(iterm) or not pattern.match(iterm.getMTerm().getName()):
                continue
            registers, ties = registers_from(iterm, direction)
            pairs += [(iterm, name) for name in registers]
            tie_pairs += [(iterm, name) for name in ties]
        kind = "registers" if pairs else "tied"
        distances = []
        nearest = {}
        for iterm, name in pairs or tie_pairs:
            px, py = centre(iterm.getBBox())
            rx, ry = centre(block.findInst(name).getBBox())
            distance = (abs(px - rx) + abs(py - ry)) / units
            distances.append(distance)
            pin = iterm.getMTerm().getName()
            nearest[pin] = min(nearest.get(pin, distance), distance)
        if not distances:
            rows.append((bank.getName(), label, kind, 0, None, None, None))
            continue
        count = len({name for _, name in pairs or tie_pairs})
        rows.append((bank.getName(), label, kind, count, max(distances), sum(distances) / len(distances),
                     sum(nearest.values()) / len(nearest)))

print()
print(f"{'bank':40s} {'pins':12s} {'drivers':>9s} {'count':>6s} {'worst um':>9s} {'mean um':>9s} {'nearest um':>10s}")
missing = 0
for name, label, kind, count, worst, mean, near in rows:
    if worst is None:
        missing += 1
        print(f"{name:40s} {label:12s} {'none':>9s} {count:6d} {'-':>9s} {'-':>9s} {'-':>10s}")
    else:
        print(f"{name:40s} {label:12s} {kind:>9s} {count:6d} {worst:9.1f} {mean:9.1f} {near:10.1f}")
print()
for label, _, _ in GROUPS:
    for kind, test in (("histogram", "lane"), ("ambient", "map")):
        found = [row for row in rows if row[1] == label and test in row[0] and row[4] is not None]
        if found:
            worst = max(row[4] for row in found)
            mean = sum(row[5] for row in found) / len(found)
            near = sum(row[6] for row in found) / len(found)
            drivers = "/".join(sorted({row[2] for row in found}))
            print(f"pin_distance: {kind} banks, {label} ({drivers}): worst {worst:.1f} um, mean {mean:.1f} um, "
                  f"nearest {near:.1f} um")
if missing:
    print(f"pin_distance: FAIL, {missing} bank pin groups reach no register", flush=True)
    sys.exit(1)
print("pin_distance: done", flush=True)
