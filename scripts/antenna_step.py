# Antenna ratios of the clock nets above the gates, on the guides and routed
import argparse
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(
    description="Compare the antenna ratio of every input on the clock nets above the gates (the nets with a "
                "non-default rule) on a routed database with the ratio on its own global routes, which are read "
                "back once the detailed wires are removed. Prints the pins over their limit after routing with "
                "their share of the limit on the guides, and how many inputs each share would select.")
parser.add_argument("--odb", required=True, help="routed database that still holds its guides (5_2_route.odb)")
parser.add_argument("--work", help="folder for the sessions' logs")
parser.add_argument("--shares", type=float, nargs="*", default=[0.05, 0.1, 0.2, 0.3, 0.5])
args = parser.parse_args()

SESSION = r"""
read_db {odb}
set block [ord::get_db_block]
set nets {{}}
foreach net [$block getNets] {{
  if {{[$net getNonDefaultRule] ne "NULL"}} {{
    lappend nets $net
  }}
}}
if {{"{phase}" eq "guides"}} {{
  foreach net [$block getNets] {{
    if {{![$net isSpecial] && [$net getWire] ne "NULL"}} {{
      odb::dbWire_destroy [$net getWire]
    }}
  }}
  if {{[grt::have_detailed_routes] || ![grt::have_routes]}} {{
    error "antenna_step: no global routes to read"
  }}
}}
puts "antenna_step: [llength $nets] nets"
foreach net $nets {{
  check_antennas -net [$net getName] -verbose
}}
"""


def run(phase, work):
    script = os.path.join(work, f"{phase}.tcl")
    log = os.path.join(work, f"{phase}.log")
    with open(script, "w") as handle:
        handle.write(SESSION.format(odb=os.path.abspath(args.odb), phase=phase))
    print(f"antenna_step: checking the {dict(routed='detailed', guides='global')[phase]} routes", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or "antenna_step: " not in text or "Error" in text:
        sys.exit(f"antenna_step: the {phase} session failed, see {log}")
    return parse(text)


# Share of the limit on met3 and met4 side area, by (net, pin)
def parse(text):
    shares = {}
    net = pin = cell = layer = None
    ratio = 0.0
    for line in text.splitlines():
        if match := re.match(r"^Net:\s+(\S+)", line):
            net = match.group(1)
        elif match := re.match(r"^\s+Pin:\s+(\S+)\s+\((\S+)\)", line):
            pin, cell = match.groups()
        elif match := re.match(r"^\s+Layer:\s+(\S+)", line):
            layer = match.group(1)
        elif match := re.match(r"^\s+Partial area ratio:\s+([\d.]+)", line):
            ratio = float(match.group(1))
        elif (match := re.match(r"^\s+Required ratio:\s+([\d.]+) \(Side area\)", line)) and layer in ("met3", "met4"):
            required = float(match.group(1))
            if required > 0:
                key = (net, pin)
                share = ratio / required
                if share > shares.get(key, (0.0, ""))[0]:
                    shares[key] = (share, cell.replace("sky130_fd_sc_hd__", ""))
    if not shares:
        sys.exit("antenna_step: no ratio found in a session's log")
    return shares


work = args.work or tempfile.mkdtemp(prefix="antenna_step_")
os.makedirs(work, exist_ok=True)
routed = run("routed", work)
guides = run("guides", work)

over = sorted((key for key, value in routed.items() if value[0] > 1.0), key=lambda key: -routed[key][0])
print(f"{len(routed)} inputs on the nets above the gates, {len(over)} over the limit after routing")
print(f"{'net':24} {'pin':32} {'cell':18} {'routed':>7} {'guides':>7}")
for key in over:
    print(f"{key[0]:24} {key[1]:32} {routed[key][1]:18} {routed[key][0]:7.2f} {guides.get(key, (0.0,))[0]:7.2f}")
print(f"{'share on the guides':>20} {'inputs above it':>16} {'over after routing and below it':>32}")
for share in args.shares:
    selected = [key for key, value in guides.items() if value[0] > share]
    missed = [key for key in over if guides.get(key, (0.0,))[0] <= share]
    print(f"{share:20.2f} {len(selected):16d} {len(missed):32d}")
