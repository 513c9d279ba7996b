# Share of gated flip-flops by unit
import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report", help="copy of the table")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
print(f"clock_gating: reading {args.odb}", flush=True)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_gate(inst):
    return "sdlclkp" in inst.getMaster().getName()


# A gate whose enable comes from a tie cell is a balance gate and gates nothing
def enable_is_tied(gate):
    source = driver(gate.findITerm("GATE").getNet())
    return source is not None and source.getInst().getMaster().getName().endswith("conb_1")


# Walk up through buffers from a clock pin to the first gate or the port
def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return "unconnected"
        source = driver(net)
        if source is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return "port " + (ports[0] if ports else "none")
        inst = source.getInst()
        if is_gate(inst):
            return "balance" if enable_is_tied(inst) else "gate"
        net = inst.findITerm("A").getNet() if inst.findITerm("A") else None
    return "too deep"


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "top"
    unit = parts[0].replace("\\", "")
    return re.sub(r"^g_(\w+)\[(\d+)\]\.u_\w+$", r"\1 \2", unit)


# Register name without its bit index and synthesis suffix
def register_of(name):
    base = name.split("/")[-1].replace("\\", "")
    base = re.sub(r"\$.*$", "", base)
    return re.sub(r"\[\d+\]$", "", base)


counts = collections.defaultdict(collections.Counter)
free = collections.defaultdict(collections.Counter)
unknown = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or not re.search(r"__(s?df|s?edf|dfb|dfr|dfs)", name):
        continue
    clock = inst.findITerm("CLK") or inst.findITerm("CLK_N")
    if clock is None:
        unknown += 1
        continue
    source = clock_source(clock)
    unit = unit_of(inst.getName())
    counts[unit]["flops"] += 1
    if source == "gate":
        counts[unit]["gated"] += 1
    elif source in ("balance",) or source.startswith("port"):
        free[unit][register_of(inst.getName())] += 1
    else:
        print(f"clock_gating: {inst.getName()} has clock source '{source}'", flush=True)
        unknown += 1

lines = [f"{'unit':<24}{'flip-flops':>12}{'gated':>8}{'share':>8}"]
total = collections.Counter()
for unit in sorted(counts):
    row = counts[unit]
    total.update(row)
    lines.append(f"{unit:<24}{row['flops']:>12}{row['gated']:>8}{100 * row['gated'] / row['flops']:>7.1f}%")
lines.append(f"{'total':<24}{total['flops']:>12}{total['gated']:>8}{100 * total['gated'] / max(1, total['flops']):>7.1f}%")
lines.append("")
lines.append("Free-running registers (unit, register, flip-flops):")
for unit in sorted(free):
    for register, number in sorted(free[unit].items()):
        lines.append(f"  {unit:<22}{register:<40}{number:>5}")
text = "\n".join(lines)
print(text, flush=True)
if args.report:
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
if unknown or total["flops"] == 0:
    print(f"clock_gating: FAIL, {unknown} flip-flops with an unknown clock source, {total['flops']} found", flush=True)
    sys.exit(1)
print("clock_gating: done", flush=True)
