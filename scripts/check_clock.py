# Core clock insertion, skew and slew
import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

import odb

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIB = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__")
CORNERS = {
    "slow": KIT_LIB + "ss_100C_1v60.lib",
    "typical": KIT_LIB + "tt_025C_1v80.lib",
    "fast": KIT_LIB + "ff_n40C_1v95.lib",
}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE",
                    help="parasitics for each corner; a routed database is extracted, a placed one estimated")
parser.add_argument("--modes", nargs="*", default=["func=flow/bgs_func.sdc", "shift=flow/bgs_shift.sdc"],
                    metavar="MODE=SDC")
parser.add_argument("--corners", nargs="*", default=list(CORNERS), choices=list(CORNERS))
parser.add_argument("--macro-lib", default="build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib")
parser.add_argument("--clock", default="clk")
parser.add_argument("--max-insertion", type=float, default=3.5, help="ns")
parser.add_argument("--max-skew", type=float, default=0.7, help="ns")
parser.add_argument("--work", help="folder for the sessions' scripts, logs and extracted SPEF")
parser.add_argument("--report", help="copy of the tables")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--session", nargs=3, metavar=("MODE", "CORNER", "JSON"), help=argparse.SUPPRESS)
args = parser.parse_args()


def project_path(path):
    return path if os.path.isabs(path) else os.path.join(PROJECT, path)


# The sessions run in the project's root; the layout and SPEF paths are the caller's
args.odb = os.path.abspath(args.odb)
args.spef = [f"{corner}={os.path.abspath(path)}" for corner, path in (item.split("=", 1) for item in args.spef)]


# Tcl errors in evalTclString are printed and dropped, so each command runs under catch
CHECKED = r"""
proc checked {script} {
    if {[catch {uplevel #0 $script} message]} {
        return "check_clock error: $message"
    }
    return $message
}
"""

# Tcl of one session: one mode at one corner
MEASURE = r"""
# Active edges of a clock pin: those of its checks and of its clock-to-output arcs
proc clock_edges {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set found {}
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup hold "Reg Clk to Q" "Latch En to Q"}} {
            set name [[lindex [$edge timing_arcs] 0] from_edge_name]
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
    $edges finish
    return $found
}

# Walk a clock from its port; sinks are clock pins with checks or clock-to-output arcs
proc clock_tree {port} {
    set tree {}
    set sinks {}
    set stops {}
    set seen {}
    set queue [get_nets -quiet $port]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set outputs {}
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                if {[sta::is_clock $output]} {
                    lappend outputs $output
                }
            }
            if {[llength $outputs]} {
                lappend tree $pin {*}$outputs
                foreach output $outputs {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne "" && $next ne "NULL" && ![dict exists $seen [get_full_name $next]]} {
                        dict set seen [get_full_name $next] 1
                        lappend queue $next
                    }
                }
            } elseif {[llength [clock_edges $pin]]} {
                lappend sinks $pin
            } else {
                lappend stops $pin
            }
        }
    }
    return [list $tree $sinks $stops]
}

# Latency of the clock at a pin, early and late, in seconds
proc latency {pin clock_name edge} {
    set vertex [lindex [$pin vertices] 0]
    set clock [sta::find_clock $clock_name]
    set result {}
    foreach side {max min} {
        set value ""
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark]} continue
            if {$name ne $clock_name} continue
            set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            if {$value eq "" || ($side eq "max" ? $time > $value : $time < $value)} {
                set value $time
            }
        }
        $paths finish
        lappend result $value
    }
    return $result
}

proc place_of {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc measure {clock_name out} {
    sta::worst_slack_cmd max
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set handle [open $out w]
    foreach limit $::clock_path_limits {
        puts $handle [join [list limit [lindex $limit 0] [join [lindex $limit 1] " "]] "\t"]
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach source [get_property $clock sources] {
            lassign [clock_tree [get_full_name $source]] tree sinks stops
            foreach pin $tree {
                set vertex [lindex [$pin vertices] 0]
                set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
                puts $handle [join [list tree $name [get_full_name $pin] $slew] "\t"]
            }
            foreach pin $stops {
                puts $handle [join [list stop $name [get_full_name $pin]] "\t"]
            }
            foreach pin $sinks {
                lassign [place_of $pin] x y
                foreach edge [clock_edges $pin] {
                    lassign [latency $pin $name $edge] late early
                    set slew [[lindex [$pin vertices] 0] slew $edge max]
                    puts $handle [join [list sink $name [get_full_name $pin] $edge $late $early \
                        [expr {double($x) / $units}] [expr {double($y) / $units}] $slew] "\t"]
                }
            }
        }
    }
    close $handle
}
"""


def session(mode, sdc, corner, out):
    """Run inside openroad: read, constrain, annotate and measure one mode at one corner."""
    from openroad import Design, Tech
    import openroad

    tech = Tech()
    design = Design(tech)
    openroad.set_thread_count(args.threads)
    design.evalTclString(CHECKED)

    def tcl(script):
        result = design.evalTclString(f"checked {{{script}}}")
        if result.startswith("check_clock error: "):
            sys.exit(f"check_clock: {mode} {corner}: {result}")
        return result

    # Read the layout and the corner's libraries
    print(f"check_clock: {mode} {corner}: reading {args.odb}", flush=True)
    tcl(f"read_db {{{args.odb}}}")
    for path in (CORNERS[corner], project_path(args.macro_lib)):
        if not os.path.isfile(path):
            sys.exit(f"check_clock: library {path} not found")
        tcl(f"read_liberty {{{path}}}")

    # Record clock-path slew limits as the SDC sets them
    tcl(MEASURE)
    tcl(r"""
        set ::clock_path_limits {}
        rename set_max_transition ::check_clock_set_max_transition
        proc set_max_transition {args} {
            if {[lsearch -exact $args -clock_path] >= 0} {
                set value ""
                set objects {}
                foreach word $args {
                    if {[string index $word 0] ne "-" && $value eq "" && [string is double -strict $word]} {
                        set value $word
                    } elseif {[string index $word 0] ne "-"} {
                        foreach object $word {
                            if {[catch {get_name $object} name]} {
                                set name $object
                            }
                            lappend objects $name
                        }
                    }
                }
                lappend ::clock_path_limits [list $value $objects]
            }
            uplevel 1 [list ::check_clock_set_max_transition {*}$args]
        }
    """)
    print(f"check_clock: {mode} {corner}: reading {sdc}", flush=True)
    tcl(f"cd {{{PROJECT}}}; read_sdc {{{sdc}}}")

    # Annotate parasitics
    spef = dict(item.split("=", 1) for item in args.spef).get(corner)
    if spef:
        print(f"check_clock: {mode} {corner}: reading {spef}", flush=True)
        tcl(f"read_spef {{{spef}}}")
        parasitics = f"SPEF {spef}"
    else:
        tcl(f"source {{{os.path.expandvars('$FLOW_HOME/platforms/sky130hd/setRC.tcl')}}}")
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from placement (setRC.tcl)"
    tcl("set_propagated_clock [all_clocks]")

    print(f"check_clock: {mode} {corner}: measuring", flush=True)
    table = out + ".tsv"
    tcl(f"measure {args.clock} {{{table}}}")
    time_unit = float(tcl("sta::time_ui_sta 1.0"))
    records = {"mode": mode, "corner": corner, "sdc": sdc, "parasitics": parasitics, "limits": [],
               "time_unit": time_unit, "tree": [], "sinks": [], "stops": []}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "tree":
                records["tree"].append((fields[1], fields[2], float(fields[3]) * 1e9))
            elif fields[0] == "limit":
                records["limits"].append((fields[1], fields[2].split()))
            elif fields[0] == "stop":
                records["stops"].append((fields[1], fields[2]))
            else:
                late = float(fields[4]) * 1e9 if fields[4] else None
                early = float(fields[5]) * 1e9 if fields[5] else None
                records["sinks"].append((fields[1], fields[2], fields[3], late, early,
                                         float(fields[6]), float(fields[7]), float(fields[8]) * 1e9))
    with open(out, "w") as handle:
        json.dump(records, handle)


def extract(spef):
    from openroad import Design, Tech
    import openroad

    tech = Tech()
    design = Design(tech)
    openroad.set_thread_count(args.threads)
    design.evalTclString(CHECKED)
    rules = os.path.expandvars("$FLOW_HOME/platforms/sky130hd/rcx_patterns.rules")
    for script in (f"read_db {{{args.odb}}}", "define_process_corner -ext_model_index 0 X",
                   f"extract_parasitics -ext_model_file {{{rules}}}", f"write_spef {{{spef}}}"):
        result = design.evalTclString(f"checked {{{script}}}")
        if result.startswith("check_clock error: "):
            sys.exit(f"check_clock: extraction: {result}")


if args.session:
    mode, corner, out = args.session
    if mode == "extract":
        extract(out)
    else:
        session(mode, dict(item.split("=", 1) for item in args.modes)[mode], corner, out)
    sys.exit(0)

# Run one session for each mode and corner
work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="check_clock."))
os.makedirs(work, exist_ok=True)
openroad = os.environ.get("OPENROAD_EXE") or shutil.which("openroad")
if openroad is None:
    sys.exit("check_clock: openroad not found")


def run(mode, corner, out):
    log = os.path.join(work, f"{mode}_{corner}.log")
    print(f"check_clock: {mode} session at {corner}, log {log}", flush=True)
    command = [openroad, "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
               "--odb", args.odb, "--macro-lib", args.macro_lib, "--clock", args.clock,
               "--threads", str(args.threads), "--session", mode, corner, out,
               "--modes", *args.modes, "--spef", *args.spef]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=PROJECT).returncode
    if status != 0 or not os.path.isfile(out):
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        sys.exit(f"check_clock: the {mode} session at {corner} failed (log {log})")


database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
routed = any(net.getWire() is not None for net in database.getChip().getBlock().getNets()
             if net.getSigType() == "SIGNAL")
database = None
spefs = dict(item.split("=", 1) for item in args.spef)
if routed and not spefs:
    spef = os.path.join(work, "extracted.spef")
    print(f"check_clock: extracting parasitics of the routed database into {spef}", flush=True)
    run("extract", "-", spef)
    args.spef = [f"{corner}={spef}" for corner in args.corners]
missing = [corner for corner in args.corners if spefs and corner not in spefs]
if missing:
    sys.exit(f"check_clock: no SPEF given for {', '.join(missing)}")

results = []
for mode in dict(item.split("=", 1) for item in args.modes):
    for corner in args.corners:
        out = os.path.join(work, f"{mode}_{corner}.json")
        run(mode, corner, out)
        with open(out) as handle:
            results.append(json.load(handle))

# Judge and print a table for each mode and corner
lines = [f"Core clock {args.clock} on {os.path.abspath(args.odb)}",
         f"Limits: insertion {args.max_insertion:.2f} ns, skew {args.max_skew:.2f} ns. Latency is from the "
         f"port of {args.clock} to each active edge (of its checks and clock-to-output arcs) at every register and "
         f"macro clock pin, late with the SDC's late "
         f"derate and early with its early derate, and skew is the latest late minus the earliest early latency."]
failures = []
for result in results:
    mode, corner = result["mode"], result["corner"]
    sinks = [s for s in result["sinks"] if s[0] == args.clock]
    lines += ["", f"Mode {mode} ({result['sdc']}), corner {corner}, parasitics {result['parasitics']}"]
    if not sinks:
        failures.append(f"{mode} {corner}: no sink of {args.clock} found")
        lines.append("  no register or macro clock pin reached")
        continue
    unmeasured = [s[1] for s in sinks if s[3] is None or s[4] is None]
    if unmeasured:
        failures.append(f"{mode} {corner}: {len(unmeasured)} sinks without a clock arrival")
        lines.append(f"  sinks without a clock arrival: {len(unmeasured)} ({', '.join(unmeasured[:5])})")
        sinks = [s for s in sinks if s not in unmeasured]
    latest = max(sinks, key=lambda s: s[3])
    earliest = min(sinks, key=lambda s: s[4])
    farthest = max(sinks, key=lambda s: (s[5] + s[6], s[3]))
    rising = max((s for s in sinks if s[2] == "rise"), key=lambda s: s[3], default=None)
    insertion = latest[3]
    skew = latest[3] - earliest[4]
    spread = latest[3] - min(s[3] for s in sinks)
    buffers = len({pin.rsplit("/", 1)[0] for clock, pin, _ in result["tree"] if clock == args.clock})

    def where(sink):
        return f"{sink[1]} ({sink[2]}) at x + y = {sink[5] + sink[6]:.1f} um"

    rows = [
        ("sinks (register and macro clock pins)", f"{len({s[1] for s in sinks})}", ""),
        ("tree cells (buffers, inverters, gates, muxes)", f"{buffers}", ""),
        ("insertion delay, latest sink, late", f"{insertion:.3f} ns", where(latest)),
        ("earliest sink, early", f"{earliest[4]:.3f} ns", where(earliest)),
        ("skew, derated", f"{skew:.3f} ns", ""),
        ("skew, late latencies only", f"{spread:.3f} ns", ""),
        ("farthest sink (largest x + y), late", f"{farthest[3]:.3f} ns", where(farthest)),
    ]
    if rising is not None and any(s[2] != "rise" for s in sinks):
        rows.append(("latest rising edge, late", f"{rising[3]:.3f} ns", where(rising)))
        early_rising = min((s for s in sinks if s[2] == "rise"), key=lambda s: s[4])
        rows.append(("skew of rising edges, derated", f"{rising[3] - early_rising[4]:.3f} ns", ""))
    width = max(len(row[0]) for row in rows)
    for label, value, where in rows:
        lines.append(f"  {label:<{width}}  {value:>10}  {where}")
    verdict = []
    if insertion > args.max_insertion:
        verdict.append(f"insertion {insertion:.3f} ns over {args.max_insertion:.2f} ns")
    if skew > args.max_skew:
        verdict.append(f"skew {skew:.3f} ns over {args.max_skew:.2f} ns")
    if buffers == 0:
        verdict.append("no clock tree built (no buffer between the port and the sinks)")
    stops = [pin for clock, pin in result["stops"] if clock == args.clock]
    if stops:
        lines.append(f"  clock reaches {len(stops)} pins that are neither tree nor sink: {', '.join(stops[:5])}")

    # Clock-path slew, judged only where the SDC limits it
    worst_at = {}
    for clock, pin, slew in result["tree"] + [(s[0], s[1], s[7]) for s in result["sinks"]]:
        worst_at[pin] = max(worst_at.get(pin, (0.0,))[0], slew), pin, clock
    slews = list(worst_at.values())
    worst = max(slews) if slews else None
    if worst:
        lines.append(f"  worst clock-tree slew: {worst[0]:.3f} ns at {worst[1]} ({worst[2]})")
    if result["limits"]:
        for value, objects in result["limits"]:
            limit = float(value) * result["time_unit"] * 1e9
            clocks = [name for name in objects if name in {s[2] for s in slews}] or sorted({s[2] for s in slews})
            over = [s for s in slews if s[2] in clocks and s[0] > limit]
            lines.append(f"  clock-path slew limit {limit:.3f} ns on {', '.join(clocks)}: "
                         f"{len(slews)} pins read, {len(over)} over")
            lines += [f"    {slew:.3f} ns at {pin}" for slew, pin, _ in sorted(over, reverse=True)[:10]]
            if over:
                verdict.append(f"{len(over)} clock-tree pins over the {limit:.3f} ns slew limit")
    else:
        lines.append("  the SDC sets no clock-path slew limit (set_max_transition -clock_path), "
                     "so clock slews are not judged")
    lines.append(f"  result: {'FAIL, ' + '; '.join(verdict) if verdict else 'PASS'}")
    failures += [f"{mode} {corner}: {text}" for text in verdict]

lines += ["", f"check_clock: {'FAIL' if failures else 'PASS'}"]
lines += [f"  {text}" for text in failures]
print("\n".join(lines), flush=True)
if args.report:
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
