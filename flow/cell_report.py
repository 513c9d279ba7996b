# Cell count by unit

import collections
import re
import sys

import odb

FLOP = re.compile(r"__s?e?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")


def unit_of(name):
    top = name.split("/")[0].replace("\\", "")
    if top == name:
        return "(top)"
    return top


def kind_of(unit):
    return re.sub(r"\\?\[\d+\\?\]|_\d+(?=\.|$)", "[*]", unit).replace("\\", "")


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    to_um2 = 1.0 / block.getDbUnitsPerMicron() ** 2

    cells = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        unit = unit_of(inst.getName())
        if master.isBlock():
            macros[unit] += 1
            continue
        name = master.getName()
        cells[unit] += 1
        area[unit] += master.getWidth() * master.getHeight() * to_um2
        if FLOP.search(name):
            flops[unit] += 1
        if CLOCK_GATE.search(name):
            gates[unit] += 1

    # Per instance of each unit
    header = f"{'unit':<28} {'cells':>8} {'flops':>7} {'gates':>6} {'area um2':>11} {'macros':>6}"
    print(f"Cells of {block.getName()} by unit, from {sys.argv[1]}")
    print()
    print(header)
    for unit in sorted(cells):
        print(f"{unit:<28} {cells[unit]:>8} {flops[unit]:>7} {gates[unit]:>6} "
              f"{area[unit]:>11.0f} {macros[unit]:>6}")

    # Summed over instances of one kind
    kinds = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0, 0])
    for unit in cells:
        row = kinds[kind_of(unit)]
        row[0] += 1
        row[1] += cells[unit]
        row[2] += flops[unit]
        row[3] += area[unit]
        row[4] += macros[unit]
        row[5] += gates[unit]
    print()
    print(f"{'kind':<28} {'count':>5} {'cells':>8} {'flops':>7} {'gates':>6} {'area um2':>11} {'macros':>6}")
    for kind in sorted(kinds):
        count, total, flop_total, area_total, macro_total, gate_total = kinds[kind]
        print(f"{kind:<28} {count:>5} {total:>8} {flop_total:>7} {gate_total:>6} "
              f"{area_total:>11.0f} {macro_total:>6}")

    print()
    print(f"{'total':<34} {sum(cells.values()):>8} {sum(flops.values()):>7} "
          f"{sum(gates.values()):>6} {sum(area.values()):>11.0f} {sum(macros.values()):>6}")


main()
