#!/usr/bin/env python3
# Activity window of a gate-level VCD
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--vcd", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scope", required=True, help="scope of the block, e.g. bgs_power_tb.bench.dut")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
args = parser.parse_args()


def fail(message):
    print(f"vcd_window: FAIL, {message}")
    sys.exit(1)


scope_path = args.scope.split(".")
units = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}

# Read the header
# Verilator dumps every signal of the bench from $dumpvars to the end of the
# run, ignoring $dumpoff and the depth of $dumpvars. Only the block's nets and
# its cells' ports (one level of scopes below the block) are kept, with their
# names as written, because read_vcd finds a flat netlist's names with '/'.
stack = []
header = []
kept = set()
kept_vars = 0
cell_scopes = 0
timescale_fs = None
timescale_text = None
with open(args.vcd) as source:
    pending = ""
    for line in source:
        text = line.strip()
        if pending:
            pending += " " + text
            if "$end" not in text:
                continue
            text, pending = pending, ""
        elif text.startswith("$timescale") and "$end" not in text:
            pending = text
            continue
        if text.startswith("$timescale"):
            value = text.replace("$timescale", "").replace("$end", "").strip()
            match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", value)
            if not match:
                fail(f"unknown timescale '{value}'")
            timescale_fs = int(match.group(1)) * units[match.group(2)]
            timescale_text = value
        elif text.startswith("$scope"):
            name = text.split()[2]
            stack.append(name)
            depth = len(stack) - len(scope_path)
            if stack[:len(scope_path)] == scope_path and depth <= 1:
                header.append("$scope module %s $end" % name)
                if depth == 1:
                    cell_scopes += 1
        elif text.startswith("$upscope"):
            depth = len(stack) - len(scope_path)
            if stack[:len(scope_path)] == scope_path and depth <= 1:
                header.append("$upscope $end")
            if not stack:
                fail("unbalanced $upscope")
            stack.pop()
        elif text.startswith("$var"):
            fields = text.split()
            depth = len(stack) - len(scope_path)
            if stack[:len(scope_path)] == scope_path and 0 <= depth <= 1 and fields[1] != "real":
                header.append(" ".join(fields))
                kept.add(fields[3])
                kept_vars += 1
        elif text.startswith("$enddefinitions"):
            break
    else:
        fail("no $enddefinitions in the header")
    if timescale_fs is None:
        fail("no $timescale in the header")
    if not kept:
        fail(f"no signal under scope {args.scope}")

    # Follow the changes, holding the values at the start of the window
    start = round(args.from_ns * 1e6 / timescale_fs)
    end = round(args.to_ns * 1e6 / timescale_fs)
    if end <= start:
        fail(f"empty window {args.from_ns} to {args.to_ns} ns")
    values = {}
    changes = 0
    time = None
    last_time = None
    with open(args.out, "w") as out:
        out.write("$timescale %s $end\n" % timescale_text)
        out.write("\n".join(header) + "\n$enddefinitions $end\n")
        opened = False
        for line in source:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if last_time is None and time > start:
                    fail(f"the dump starts at {time * timescale_fs / 1e6:.3f} ns, after the window starts")
                if last_time is not None and time < last_time:
                    fail(f"time goes back at #{time}")
                last_time = time
                if time >= end:
                    break
                if not opened and time >= start:
                    out.write("#%d\n" % start)
                    for code, value in values.items():
                        out.write(value + code + "\n" if len(value) == 1 else value + " " + code + "\n")
                    opened = True
                    if time > start:
                        out.write("#%d\n" % time)
                elif opened:
                    out.write(line)
                continue
            if head in "01xzXZ":
                value, code = head, line[1:].rstrip("\n")
            elif head in "bB":
                value, code = line.rstrip("\n").split(" ", 1)
            elif head in "rR":
                continue
            else:
                fail(f"unparsed line '{line.strip()}'")
            if code not in kept:
                continue
            if time is None:
                fail("a value change before the first time")
            if opened:
                out.write(line)
                changes += 1
            else:
                values[code] = value
        if last_time is None:
            fail("the dump holds no time")
        if last_time < end:
            fail(f"the dump ends at {last_time * timescale_fs / 1e6:.3f} ns, before the window ends at {args.to_ns} ns")
        if not opened:
            fail("the window was never opened")
        out.write("#%d\n" % end)

print(f"vcd_window: {kept_vars} signals in {cell_scopes} cell scopes under {args.scope}, "
      f"{changes} changes from {args.from_ns:.3f} to {args.to_ns:.3f} ns, written to {args.out}")
