#!/usr/bin/env python3
# Power table from the workload reports
import argparse
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder written by flow/power_report.tcl")
parser.add_argument("--odb", required=True)
parser.add_argument("--window", default="", help="text naming the activity window")
parser.add_argument("--signoff", default="", help="sign-off report.json, or a folder searched for the newest one with power_mw")
parser.add_argument("--limits", required=True, help="locked limits with the power added to each macro")
parser.add_argument("--min-annotated", type=float, default=95.0)
args = parser.parse_args()


def fail(message):
    print(f"power_table: FAIL, {message}")
    sys.exit(1)


def read(name):
    path = os.path.join(args.reports, name)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# Diodes carry internal power of about -1e-15 W each, which would print as -0.000.
def show(value, digits):
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and float(text) == 0.0 else text


# Annotation counts
origins = {}
for line in read("annotation.rpt").splitlines():
    if not line.strip():
        continue
    match = re.fullmatch(r"\s*(vcd|saif|user|clock|propagated|unannotated)\s+(\d+)\s*", line)
    if not match:
        fail(f"unparsed line in annotation.rpt: '{line}'")
    origins[match.group(1)] = int(match.group(2))
if "unannotated" not in origins:
    fail("annotation.rpt has no unannotated count")
annotated = origins.get("vcd", 0)
pins = sum(origins.values())
share = 100.0 * annotated / pins if pins else 0.0

# Unannotated pins by port name
lines = read("unannotated.rpt").splitlines()
unannotated_ports = {}
listed = 0
in_list = False
for line in lines:
    if not line.strip():
        continue
    if line.strip() == "Unannotated pins:":
        in_list = True
        continue
    if re.fullmatch(r"\s*(vcd|saif|user|clock|propagated|unannotated)\s+\d+\s*", line):
        continue
    if not in_list or not line.startswith(" ") or len(line.split()) != 1:
        fail(f"unparsed line in unannotated.rpt: '{line}'")
    port = line.strip().rsplit("/", 1)[-1]
    unannotated_ports[port] = unannotated_ports.get(port, 0) + 1
    listed += 1
if listed != origins["unannotated"]:
    fail(f"unannotated.rpt lists {listed} pins, the count is {origins['unannotated']}")

# Judge the annotation before anything else
print(f"annotation: {annotated} of {pins} pins from the simulation ({share:.2f}%), "
      + ", ".join(f"{origins[name]} {name}" for name in sorted(origins) if name != "vcd"))
if unannotated_ports:
    ranked = sorted(unannotated_ports.items(), key=lambda item: (-item[1], item[0]))
    more = f", and {len(ranked) - 10} more ports" if len(ranked) > 10 else ""
    print("annotation: unannotated pins by port: " + ", ".join(f"{count} {port}" for port, count in ranked[:10]) + more)
if share < args.min_annotated:
    fail(f"only {share:.2f}% of the pins were annotated from the simulation, below {args.min_annotated}%")
print(f"FIGURE annotated_pct {share:.2f}")

# Design power by group
groups = {}
number = r"(-?\d+(?:\.\d+)?(?:e[-+]\d+)?)"
for line in read("power.rpt").splitlines():
    text = line.strip()
    if not text or re.fullmatch(r"-+", text):
        continue
    if re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", text):
        continue
    if re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text):
        continue
    if re.fullmatch(r"(\d+(\.\d+)?%\s+){2}\d+(\.\d+)?%", text):
        continue
    match = re.fullmatch(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+" + r"\s+".join([number] * 4)
                         + r"\s+\d+(\.\d+)?%", text)
    if not match:
        fail(f"unparsed line in power.rpt: '{line}'")
    groups[match.group(1)] = [float(match.group(index)) * 1e3 for index in range(2, 6)]
for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
    if name not in groups:
        fail(f"power.rpt has no {name} line")
total_mw = groups["Total"][3]
if total_mw <= 0.0:
    fail("the total power is zero")

# Masters and kinds of the instances
kinds = {}
for line in read("instances.tsv").splitlines():
    fields = line.split("\t")
    if len(fields) != 3:
        fail(f"unparsed line in instances.tsv: '{line}'")
    kinds[plain(fields[0])] = (fields[1], fields[2])
clock_cells = set(plain(line) for line in read("clock_cells.txt").splitlines() if line)

# Instance power, whose names report_power writes with escaped brackets
text = read("instances.json").replace("\\[", "[").replace("\\]", "]")
try:
    instances = json.loads(text)
except json.JSONDecodeError as error:
    fail(f"instances.json: {error}")


# Group the instances
def unit_of(name, master, kind):
    if kind == "BLOCK":
        return "macros"
    if kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or "__decap" in master or "__fill" in master:
        return "physical cells (tap, fill, decap, diode)"
    if name in clock_cells:
        return "clock tree"
    if "/" in name:
        return name.split("/", 1)[0]
    return "top level (buffers, glue logic, lockup latch)"


rows = {}
for entry in instances:
    try:
        name = plain(entry["name"])
        values = [float(entry[key]) * 1e3 for key in ("internal", "switching", "leakage", "total")]
    except (KeyError, TypeError, ValueError):
        fail(f"unparsed entry in instances.json: {entry}")
    if name not in kinds:
        fail(f"instance {name} of the power report is not in the database")
    unit = unit_of(name, *kinds[name])
    row = rows.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    for index in range(4):
        row[index + 1] += values[index]
missing = clock_cells - set(plain(entry["name"]) for entry in instances)
if missing:
    fail(f"{len(missing)} clock cells have no power entry, e.g. {sorted(missing)[0]}")

# Cross-check the grouping against the report's own groups
summed = sum(row[4] for row in rows.values())
if abs(summed - total_mw) > 0.001 * total_mw:
    fail(f"the instances add up to {summed:.3f} mW, the report's total is {total_mw:.3f} mW")
for unit, group in (("clock tree", "Clock"), ("macros", "Macro")):
    mine = rows.get(unit, [0, 0.0, 0.0, 0.0, 0.0])[4]
    theirs = groups[group][3]
    if abs(mine - theirs) > max(0.01 * theirs, 1e-6):
        fail(f"the {unit} row adds up to {mine:.3f} mW, the report's {group} group to {theirs:.3f} mW")

# Print the table
special = ["clock tree", "macros", "physical cells (tap, fill, decap, diode)",
           "top level (buffers, glue logic, lockup latch)"]


def order(unit):
    match = re.match(r"g_(\w+)\[(\d+)\]", unit)
    return (0, match.group(1), int(match.group(2))) if match else (0, unit, 0)


units = sorted((unit for unit in rows if unit not in special), key=order) + [unit for unit in special if unit in rows]
print()
print(f"Power at tt (sky130_fd_sc_hd__tt_025C_1v80, 1.80 V, 25 C), {args.window}")
print()
print(f"| {'Unit':46} | {'Cells':>6} | {'Internal mW':>11} | {'Switching mW':>12} | {'Leakage uW':>10} | {'Total mW':>9} | {'Share':>6} |")
print(f"|{'-' * 48}|{'-' * 8}|{'-' * 13}|{'-' * 14}|{'-' * 12}|{'-' * 11}|{'-' * 8}|")
for unit in units + ["total"]:
    row = rows[unit] if unit != "total" else [sum(rows[name][0] for name in rows)] + groups["Total"]
    print(f"| {unit:46} | {row[0]:6d} | {show(row[1], 3):>11} | {show(row[2], 3):>12} | {show(row[3] * 1e3, 3):>10} |"
          f" {show(row[4], 3):>9} | {show(100.0 * row[4] / total_mw, 1):>5}% |")
print()
print("report_power groups (mW): " + ", ".join(f"{name.lower()} {groups[name][3]:.3f}"
                                                for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")))
print(f"FIGURE power_mw {total_mw:.3f}")
print(f"FIGURE clock_power_mw {groups['Clock'][3]:.3f}")
print(f"FIGURE macro_power_mw {groups['Macro'][3]:.3f}")

# Add the power that the limits assume for each macro
try:
    with open(args.limits, "rb") as handle:
        allowance = tomllib.load(handle).get("power", {}).get("macro_mw", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"{args.limits}: {error}")
added_mw = 0.0
for master, value in allowance.items():
    count = sum(1 for name, (cell, kind) in kinds.items() if cell == master)
    if count == 0:
        fail(f"{args.limits} sets macro_mw for {master}, which the database does not hold")
    added_mw += count * float(value)
    print(f"allowance: {count} x {float(value):.1f} mW for {master} from {args.limits}")
if allowance:
    print(f"FIGURE power_with_allowance_mw {total_mw + added_mw:.3f}")

# Compare with sign-off
if args.signoff:
    report = args.signoff
    if os.path.isdir(report):
        found = []
        for path in glob.glob(os.path.join(report, "*", "report.json")):
            try:
                with open(path) as handle:
                    figures = json.load(handle).get("figures", {})
            except (OSError, json.JSONDecodeError):
                continue
            if "power_mw" in figures:
                found.append((os.path.getmtime(path), path))
        if not found:
            fail(f"no sign-off report with power_mw under {report}")
        report = max(found)[1]
    if not os.path.isfile(report):
        fail(f"missing sign-off report {report}")
    with open(report) as handle:
        signoff = json.load(handle)
    figures = signoff.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw")
    judged = [path for path in signoff.get("inputs", {}) if path.endswith(".odb")]
    digest = hashlib.sha256()
    with open(args.odb, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    same = [path for path in judged if signoff["inputs"][path] == digest.hexdigest()]
    print()
    print(f"Sign-off's figures from {report}, which judged {', '.join(judged) or 'no database'}"
          f" ({'the same database' if same else 'another database'}), over {figures.get('workload_ns', 0):.0f} ns of the workload")
    print()
    if allowance:
        print(f"The rows power_mw and macro_power_mw of this run include the allowance of {added_mw:.1f} mW.")
        print()
    print(f"| {'Figure':24} | {'Sign-off mW':>11} | {'This run mW':>11} |")
    print(f"|{'-' * 26}|{'-' * 13}|{'-' * 13}|")
    pairs = [("power_mw", groups["Total"][3]), ("internal_power_mw", groups["Total"][0]),
             ("switching_power_mw", groups["Total"][1]), ("leakage_power_mw", groups["Total"][2]),
             ("sequential_power_mw", groups["Sequential"][3]), ("combinational_power_mw", groups["Combinational"][3]),
             ("clock_power_mw", groups["Clock"][3]), ("macro_power_mw", groups["Macro"][3])]
    if allowance:
        pairs[0] = ("power_mw", total_mw + added_mw)
        pairs[-1] = ("macro_power_mw", groups["Macro"][3] + added_mw)
    for key, mine in pairs:
        theirs = figures.get(key)
        shown = f"{theirs:11.3f}" if isinstance(theirs, (int, float)) else f"{'none':>11}"
        print(f"| {key:24} | {shown} | {mine:11.3f} |")

print("power_table: PASS")
