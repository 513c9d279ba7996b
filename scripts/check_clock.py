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

parser = argparse.ArgumentParser(
    description="Measure the core clock on a layout at each mode and corner: the insertion delay (latest "
                "arrival at a register or macro clock pin, with the SDC's late derate), the tree skew (latest "
                "minus earliest late arrival at those pins, without derates) and the clock-path slew. The derated "
                "skew with clock reconvergence pessimism removed is reported beside them and not judged. "
                "The script fails where a limit is missed or a figure cannot be measured.")
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE",
                    help="parasitics for each corner; a routed database is extracted, a placed one estimated")
parser.add_argument("--modes", nargs="*", default=["func=flow/bgs_func.sdc", "shift=flow/bgs_shift.sdc"],
                    metavar="MODE=SDC")
parser.add_argument("--corners", nargs="*", default=list(CORNERS), choices=list(CORNERS))
parser.add_argument("--macro-lib", default="build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib")
parser.add_argument("--clock", default="clk")
parser.add_argument("--max-insertion", type=float, default=3.5,
                    help="ns, latest arrival with the late derate, judged at every corner (the target is the "
                         "slow corner's)")
parser.add_argument("--max-skew", type=float, default=0.7,
                    help="ns, tree skew: latest minus earliest late arrival without derates, judged at every corner")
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

# Worst path of a clock at a pin for one edge and side, as latency in seconds, clock edge and pins
proc clock_path {pin clock_name edge side} {
    set vertex [lindex [$pin vertices] 0]
    set clock [sta::find_clock $clock_name]
    set best {"" "" {}}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark]} continue
        if {$name ne $clock_name} continue
        set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        set value [lindex $best 0]
        if {$value eq "" || ($side eq "max" ? $time > $value : $time < $value)} {
            set names {}
            foreach step [lreverse [$path pins]] {
                set step_name [get_full_name $step]
                dict set ::path_pins $step_name $step
                lappend names $step_name
            }
            set best [list $time $mark $names]
        }
    }
    $paths finish
    return $best
}

# Late and early latency at a pin for each clock edge that reaches it
proc pin_latencies {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set clock [sta::find_clock $clock_name]
    set found {}
    foreach edge {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark]} continue
                if {$name ne $clock_name} continue
                set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
                set key [list $mark $edge $side]
                if {![dict exists $found $key]
                    || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
                    dict set found $key $time
                }
            }
            $paths finish
        }
    }
    set result {}
    foreach mark {^ v} {
        foreach edge {rise fall} {
            if {[dict exists $found [list $mark $edge max]] && [dict exists $found [list $mark $edge min]]} {
                lappend result [list $mark $edge [dict get $found [list $mark $edge max]] \
                    [dict get $found [list $mark $edge min]]]
            }
        }
    }
    return $result
}

proc place_of {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Write the tree, the sinks with their derated latencies and the clock paths to them
proc measure {clock_name out} {
    sta::worst_slack_cmd max
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set handle [open $out w]
    foreach limit $::clock_path_limits {
        puts $handle [join [list limit [lindex $limit 0] [join [lindex $limit 1] " "]] "\t"]
    }
    set ::sink_edges {}
    set ::path_pins {}
    set nodes {}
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
                    lassign [clock_path $pin $name $edge max] late late_mark late_pins
                    lassign [clock_path $pin $name $edge min] early early_mark early_pins
                    set slew [[lindex [$pin vertices] 0] slew $edge max]
                    puts $handle [join [list sink $name [get_full_name $pin] $edge $late $early \
                        [expr {double($x) / $units}] [expr {double($y) / $units}] $slew] "\t"]
                    if {$name ne $clock_name} continue
                    lappend ::sink_edges [list $pin $edge]
                    foreach side {late early} time [list $late $early] mark [list $late_mark $early_mark] \
                            pins [list $late_pins $early_pins] {
                        if {$mark eq ""} continue
                        puts $handle [join [list path $side [get_full_name $pin] $edge $mark $time {*}$pins] "\t"]
                        foreach step [lrange $pins 0 end-1] {
                            dict set nodes $step 1
                        }
                    }
                }
            }
        }
    }

    # Late and early latency at every pin on those paths
    foreach step [dict keys $nodes] {
        foreach entry [pin_latencies [dict get $::path_pins $step] $clock_name] {
            puts $handle [join [list node $step {*}$entry] "\t"]
        }
    }
    close $handle
}

# Measure the sinks again without derates
proc measure_without_derates {clock_name out} {
    unset_timing_derate
    sta::worst_slack_cmd max
    set handle [open $out a]
    foreach sink $::sink_edges {
        lassign $sink pin edge
        set late [lindex [clock_path $pin $clock_name $edge max] 0]
        set early [lindex [clock_path $pin $clock_name $edge min] 0]
        puts $handle [join [list nominal $clock_name [get_full_name $pin] $edge $late $early] "\t"]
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

    print(f"check_clock: {mode} {corner}: measuring with the SDC's derates", flush=True)
    table = out + ".tsv"
    tcl(f"measure {args.clock} {{{table}}}")
    print(f"check_clock: {mode} {corner}: measuring without derates", flush=True)
    tcl(f"measure_without_derates {args.clock} {{{table}}}")
    time_unit = float(tcl("sta::time_ui_sta 1.0"))
    records = {"mode": mode, "corner": corner, "sdc": sdc, "parasitics": parasitics, "limits": [],
               "time_unit": time_unit, "tree": [], "sinks": [], "stops": [], "nominal": []}
    paths = []
    nodes = []

    def nanoseconds(field):
        return float(field) * 1e9 if field else None

    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "tree" and len(fields) == 4:
                records["tree"].append((fields[1], fields[2], float(fields[3]) * 1e9))
            elif fields[0] == "limit" and len(fields) == 3:
                records["limits"].append((fields[1], fields[2].split()))
            elif fields[0] == "stop" and len(fields) == 3:
                records["stops"].append((fields[1], fields[2]))
            elif fields[0] == "sink" and len(fields) == 9:
                records["sinks"].append((fields[1], fields[2], fields[3], nanoseconds(fields[4]),
                                         nanoseconds(fields[5]), float(fields[6]), float(fields[7]),
                                         float(fields[8]) * 1e9))
            elif fields[0] == "nominal" and len(fields) == 6:
                records["nominal"].append((fields[2], fields[3], nanoseconds(fields[4]), nanoseconds(fields[5])))
            elif fields[0] == "path" and len(fields) > 7:
                paths.append((fields[1], fields[2], fields[3], fields[4], float(fields[5]) * 1e9, fields[6:]))
            elif fields[0] == "node" and len(fields) == 6:
                nodes.append((fields[1], fields[2], fields[3], float(fields[4]) * 1e9, float(fields[5]) * 1e9))
            else:
                sys.exit(f"check_clock: {mode} {corner}: line {number} of {table} not understood: {line.strip()}")
    print(f"check_clock: {mode} {corner}: derated skew with CRPR", flush=True)
    records["crpr"] = crpr_skew(paths, nodes)
    with open(out, "w") as handle:
        json.dump(records, handle)


def crpr_skew(paths, nodes):
    """Worst late minus early latency of two sink pins, less the credit at the deepest pin shared by the
    late path of one and the early path of the other (the smaller of its two edges' credits, as the timer
    takes it in same_pin mode)."""
    credits = {}
    for pin, mark, _, late, early in nodes:
        credits[(pin, mark)] = min(credits.get((pin, mark), late - early), late - early)

    # Group sinks by the path above them
    groups = {"late": {}, "early": {}}
    for side, sink, edge, mark, latency, pins in paths:
        groups[side].setdefault((mark, tuple(pins[:-1])), []).append((latency, sink, edge))

    def leaders(members, latest):
        members = sorted(members, reverse=latest)
        second = next((member for member in members if member[1] != members[0][1]), None)
        return [members[0]] + ([second] if second else [])

    late = sorted(((leaders(members, True), key) for key, members in groups["late"].items()),
                  key=lambda group: -group[0][0][0])
    early = sorted(((leaders(members, False), key) for key, members in groups["early"].items()),
                   key=lambda group: group[0][0][0])
    if not late or not early:
        return {"error": "no clock path found to the sinks"}

    # Pair the groups until the skew before credit cannot beat the best pair
    best = None
    for late_leaders, (late_mark, late_pins) in late:
        if best and late_leaders[0][0] - early[0][0][0][0] <= best["skew"]:
            break
        for early_leaders, (early_mark, early_pins) in early:
            if best and late_leaders[0][0] - early_leaders[0][0] <= best["skew"]:
                break
            shared = set(early_pins)
            common = next((pin for pin in reversed(late_pins) if pin in shared), None)
            if common is None:
                return {"error": f"no common pin on the paths to {late_leaders[0][1]} and {early_leaders[0][1]}"}
            if (common, late_mark) not in credits or (common, early_mark) not in credits:
                return {"error": f"no late and early arrival at {common}"}
            credit = min(credits[(common, late_mark)], credits[(common, early_mark)])
            for late_sink in late_leaders:
                for early_sink in early_leaders:
                    skew = late_sink[0] - early_sink[0] - credit
                    if late_sink[1] != early_sink[1] and (best is None or skew > best["skew"]):
                        best = {"skew": skew, "late": late_sink, "early": early_sink, "common": common,
                                "credit": credit}
    return best or {"error": "fewer than two sink pins"}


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
lines = [
    f"Core clock {args.clock} on {os.path.abspath(args.odb)}",
    f"Limits: insertion {args.max_insertion:.2f} ns, tree skew {args.max_skew:.2f} ns, both judged at every corner "
    f"(the insertion target is the slow corner's).",
    f"Latency runs from the port of {args.clock} to each active edge (of its checks and clock-to-output arcs) at "
    f"every register and macro clock pin.",
    "Insertion is the latest late latency with the SDC's late derate.",
    "Tree skew is the latest minus the earliest late latency with the derates removed.",
    "Not judged: the latest late minus the earliest early latency without derates (the skew of "
    "report_clock_latency, larger where parallel drivers share a net, because the timer takes the faster driver "
    "for the early arrival), and the derated skew with CRPR, which is the largest late latency at one sink minus "
    "the early latency at another, less the late minus early arrival at the deepest pin that the two clock paths "
    "share, as the timer credits it."]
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
    unmeasured += [f"{pin} (no derates)" for pin, _, late, early in result["nominal"]
                   if late is None or early is None]
    if unmeasured or len(result["nominal"]) != len(sinks):
        failures.append(f"{mode} {corner}: {len(unmeasured)} sinks without a clock arrival, "
                        f"{len(sinks)} sinks and {len(result['nominal'])} measured without derates")
        lines.append(f"  sinks without a clock arrival: {len(unmeasured)} ({', '.join(unmeasured[:5])})")
        continue
    latest = max(sinks, key=lambda s: s[3])
    farthest = max(sinks, key=lambda s: (s[5] + s[6], s[3]))
    insertion = latest[3]
    buffers = len({pin.rsplit("/", 1)[0] for clock, pin, _ in result["tree"] if clock == args.clock})

    # Tree skew from the latencies without derates
    place = {(s[1], s[2]): (s[5], s[6]) for s in sinks}
    nominal = [(args.clock, pin, edge, late, early, *place[(pin, edge)])
               for pin, edge, late, early in result["nominal"]]
    tree_latest = max(nominal, key=lambda s: s[3])
    tree_earliest = min(nominal, key=lambda s: s[3])
    skew = tree_latest[3] - tree_earliest[3]
    min_max_spread = tree_latest[3] - min(s[4] for s in nominal)

    def where(sink):
        return f"{sink[1]} ({sink[2]}) at x + y = {sink[5] + sink[6]:.1f} um"

    rows = [
        ("sinks (register and macro clock pins)", f"{len({s[1] for s in sinks})}", ""),
        ("tree cells (buffers, inverters, gates, muxes)", f"{buffers}", ""),
        ("insertion delay, latest sink, late derate", f"{insertion:.3f} ns", where(latest)),
        ("tree skew, no derates", f"{skew:.3f} ns", ""),
        ("  latest sink", f"{tree_latest[3]:.3f} ns", where(tree_latest)),
        ("  earliest sink", f"{tree_earliest[3]:.3f} ns", where(tree_earliest)),
    ]
    if any(s[2] == "rise" for s in sinks) and any(s[2] != "rise" for s in sinks):
        rising = max((s for s in sinks if s[2] == "rise"), key=lambda s: s[3])
        rows.append(("latest rising edge, late derate", f"{rising[3]:.3f} ns", where(rising)))
        rising = [s for s in nominal if s[2] == "rise"]
        spread = max(s[3] for s in rising) - min(s[3] for s in rising)
        rows.append(("tree skew of rising edges, no derates", f"{spread:.3f} ns", ""))
    rows.append(("latest late minus earliest early, no derates", f"{min_max_spread:.3f} ns", "not judged"))

    # Derated skew with CRPR, reported only
    crpr = result["crpr"]
    if "error" in crpr:
        failures.append(f"{mode} {corner}: derated skew with CRPR not measured: {crpr['error']}")
        rows.append(("skew with derates and CRPR (not judged)", "none", crpr["error"]))
    else:
        rows += [
            ("skew with derates and CRPR (not judged)", f"{crpr['skew']:.3f} ns", ""),
            ("  late sink, late derate", f"{crpr['late'][0]:.3f} ns", f"{crpr['late'][1]} ({crpr['late'][2]})"),
            ("  early sink, early derate", f"{crpr['early'][0]:.3f} ns",
             f"{crpr['early'][1]} ({crpr['early'][2]})"),
            ("  CRPR credit at the common pin", f"{crpr['credit']:.3f} ns", crpr["common"]),
        ]
    rows.append(("farthest sink (largest x + y), late derate", f"{farthest[3]:.3f} ns", where(farthest)))
    width = max(len(row[0]) for row in rows)
    for label, value, place_text in rows:
        lines.append(f"  {label:<{width}}  {value:>10}  {place_text}".rstrip())
    verdict = []
    if insertion > args.max_insertion:
        verdict.append(f"insertion {insertion:.3f} ns over {args.max_insertion:.2f} ns")
    if skew > args.max_skew:
        verdict.append(f"tree skew {skew:.3f} ns over {args.max_skew:.2f} ns")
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
