# Clock pre-route trial

# Run with the flow's settings from the project's root, for example
#   make orfs-run RUN_SCRIPT=scripts/preroute_trial.tcl WORK_HOME=... NUM_CORES=4
# PREROUTE_TRIAL picks the step: full (repairs, pre-route and the main route
# of the whole design in one session), window (the main route of a window from
# the saved pre-route) or main (the main route of the whole design from the
# saved pre-route, then the frozen nets' release). PREROUTE_SCRIPT names the
# pre-route to source.
source $::env(SCRIPTS_DIR)/load.tcl
set step [expr {[info exists ::env(PREROUTE_TRIAL)] ? $::env(PREROUTE_TRIAL) : "full"}]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set trial_start [clock seconds]
proc trial_note {text} {
  puts "Pre-route trial ([expr {[clock seconds] - $::trial_start}] s): $text"
}

# Load the global routes, or the saved pre-route for a window
if {$step eq "full"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  load_design 5_1_preroute.odb 5_1_grt.sdc
}
set block [ord::get_db_block]

if {$step eq "full"} {
  # Repair as the flow does ahead of detailed routing
  source flow/antenna_repair.tcl
  orfs_write_db $results/5_1_repaired.odb
  trial_note "repairs done"

  # Pre-route and freeze the clock nets
  source $::env(PREROUTE_SCRIPT)
  clock_preroute $reports/5_route_clock_drc.rpt
  orfs_write_db $results/5_1_preroute.odb
  trial_note "pre-route done"
} elseif {$step eq "window"} {
  # Set every net that leaves the window aside
  lassign $::env(PREROUTE_WINDOW) x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set kept 0
  set aside 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set inside [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[$box xMin] < $x0 * $dbu || [$box yMin] < $y0 * $dbu || [$box xMax] > $x1 * $dbu || [$box yMax] > $y1 * $dbu} {
        set inside 0
        break
      }
    }
    if {$inside} {
      incr kept
    } else {
      $net setSpecial
      $net clearGuides
      incr aside
    }
  }
  trial_note "window $x0 $y0 $x1 $y1 um: $kept nets routed, $aside set aside"
}

# Run the main route with the flow's arguments
set end_iteration [expr {[info exists ::env(PREROUTE_END_ITER)] ? $::env(PREROUTE_END_ITER) : 1}]
set status [catch {
  detailed_route -output_drc $reports/5_route_drc_$step.rpt \
    -output_maze $results/maze_$step.log \
    -droute_end_iter $end_iteration -verbose 1 -drc_report_iter_step 5
} message]
if {$status} {
  trial_note "main route stopped: $message"
} else {
  trial_note "main route ended"
}

# Give the frozen nets their pre-routed wires back
set release [expr {$step eq "main" || [info exists ::env(PREROUTE_RELEASE)]}]
if {$release && !$status} {
  source $::env(PREROUTE_SCRIPT)
  clock_preroute_release
}

# Route again in the same session, as the antenna repair after detailed
# routing does, and count the clock nets that keep their wires
if {[info exists ::env(PREROUTE_RELEASE)] && !$status} {
  set clock_rule [$block findNonDefaultRule clock_double_spacing]
  proc wired_clock_nets {rule} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] eq $rule && [$net getWire] ne "NULL"} {
        incr count
      }
    }
    return $count
  }
  trial_note "[wired_clock_nets $clock_rule] clock nets with wires before the second route"
  detailed_route -droute_end_iter 1 -verbose 1
  trial_note "[wired_clock_nets $clock_rule] clock nets with wires after the second route"
}
orfs_write_db $results/5_2_$step.odb
