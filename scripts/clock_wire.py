# Routed wire of the clock nets above the gates
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(
    description="Print the routed wire length of every net that carries the clock routing rule "
                "(clock_double_spacing), for one or more layouts side by side, with the sums of the level nets "
                "(port, feed, root and tree levels) and of the tap nets. Run under openroad -python.")
parser.add_argument("layouts", nargs="+", metavar="NAME=ODB")
parser.add_argument("--report", help="copy of the table")
args = parser.parse_args()


def net_lengths(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    rule = block.findNonDefaultRule("clock_double_spacing")
    if rule is None:
        sys.exit(f"clock_wire: {path} has no rule clock_double_spacing")
    lengths = {}
    for net in block.getNets():
        ruled = net.getNonDefaultRule()
        if ruled is None or ruled.getName() != "clock_double_spacing":
            continue
        wire = net.getWire()
        if wire is None:
            sys.exit(f"clock_wire: {net.getName()} has no routed wire in {path}")
        lengths[net.getName()] = wire.getLength() / scale
    print(f"clock_wire: {len(lengths)} nets with the rule in {path}", flush=True)
    return lengths


def kind(name):
    if name.startswith("clock_tap_"):
        return "tap"
    if re.match(r"clock_(tree|root|feed|port)", name):
        return "level"
    return "other"


names = []
tables = []
for item in args.layouts:
    name, path = item.split("=", 1)
    names.append(name)
    tables.append(net_lengths(path))

nets = sorted(set().union(*tables), key=lambda net: (kind(net), net))
lines = ["net".ljust(28) + "".join(name.rjust(12) for name in names)]
for net in nets:
    if kind(net) != "level":
        continue
    lines.append(net.ljust(28) + "".join((f"{table[net]:12.1f}" if net in table else "-".rjust(12)) for table in tables))
for group in ("level", "tap", "other"):
    sums = [sum(length for net, length in table.items() if kind(net) == group) for table in tables]
    counts = [sum(1 for net in table if kind(net) == group) for table in tables]
    lines.append(f"all {group} nets".ljust(28) + "".join(f"{value:12.1f}" for value in sums)
                 + "   (" + ", ".join(str(count) for count in counts) + " nets)")
text = "\n".join(lines)
print(text)
if args.report:
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
