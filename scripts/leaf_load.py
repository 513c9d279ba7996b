# Routed against estimated leaf loads of the clock gates
import argparse
import os
import statistics
import subprocess
import sys
import tempfile

KIT_LIB = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")

parser = argparse.ArgumentParser(
    description="Compare the load on each clock gate's output net as the clock tree step estimates it "
                "(placement, clock wires on met3 and met4, tt) with the load on the routed layout (tt SPEF), "
                "and print the ratio's mean, spread and worst gates.")
parser.add_argument("--placed", required=True, help="database after the clock tree step (4_cts.odb)")
parser.add_argument("--routed", required=True, help="finished database (6_final.odb)")
parser.add_argument("--spef", required=True, help="tt parasitics of the finished database")
parser.add_argument("--macro-lib", default="build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib")
parser.add_argument("--sdc", default="flow/bgs_func.sdc")
parser.add_argument("--work", help="folder for the sessions' scripts and logs")
parser.add_argument("--worst", type=int, default=8)
args = parser.parse_args()

SESSION = r"""
read_liberty {lib}
read_liberty {macro_lib}
read_db {odb}
read_sdc {sdc}
set_propagated_clock [all_clocks]
if {{"{spef}" eq ""}} {{
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_wire_rc -clock -layers {{met3 met4}}
  estimate_parasitics -placement
}} else {{
  read_spef {spef}
}}
set scene [sta::find_scene [lindex [sta::scenes] 0]]
foreach inst [get_cells -hierarchical *] {{
  set master [get_property $inst ref_name]
  if {{![string match *sdlclkp* $master]}} {{
    continue
  }}
  set pin [get_pins [get_full_name $inst]/GCLK]
  set net [get_nets -of_objects $pin]
  set load [expr {{[$net capacitance $scene max] * 1e12}}]
  set slew [get_property $pin slew_max_rise]
  puts "leaf_load: [get_full_name $inst] [string range $master 17 end] $load $slew"
}}
"""


def run(name, odb, spef, work):
    script = os.path.join(work, f"{name}.tcl")
    log = os.path.join(work, f"{name}.log")
    with open(script, "w") as handle:
        handle.write(SESSION.format(lib=KIT_LIB, macro_lib=os.path.abspath(args.macro_lib), odb=os.path.abspath(odb),
                                    sdc=os.path.abspath(args.sdc), spef=os.path.abspath(spef) if spef else ""))
    print(f"leaf_load: reading the {name} loads", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    loads = {}
    for line in open(log):
        if line.startswith("leaf_load: "):
            _, gate, master, load, slew = line.split()
            loads[gate] = (master, float(load), float(slew))
    if result.returncode != 0 or not loads:
        sys.exit(f"leaf_load: the {name} session failed, see {log}")
    return loads


work = args.work or tempfile.mkdtemp(prefix="leaf_load_")
os.makedirs(work, exist_ok=True)
estimated = run("estimated", args.placed, None, work)
routed = run("routed", args.routed, args.spef, work)
missing = sorted(set(estimated) ^ set(routed))
if missing:
    sys.exit(f"leaf_load: {len(missing)} gates in only one of the layouts, for example {missing[0]}")

rows = sorted(((routed[gate][1] / estimated[gate][1], gate) for gate in estimated), reverse=True)
ratios = [ratio for ratio, _ in rows]
print(f"{len(rows)} gates, routed over estimated leaf load: mean {statistics.mean(ratios):.3f}, "
      f"median {statistics.median(ratios):.3f}, 99th percentile {ratios[len(ratios) // 100]:.3f}, "
      f"largest {ratios[0]:.3f}")
print(f"{'gate':44} {'size':10} {'estimate pF':>12} {'routed pF':>10} {'ratio':>6} {'slew ps':>8}")
for ratio, gate in rows[:args.worst]:
    master, load, slew = routed[gate]
    print(f"{gate:44} {master:10} {estimated[gate][1]:12.4f} {load:10.4f} {ratio:6.2f} {slew * 1000:8.1f}")
