# Route repair trial of the router's last violations

# Run from the project root on a routed build, with BGS_REPAIR_NETS naming
# the list that scripts/route_repair_nets.py writes:
#   BGS_REPAIR_NETS=FILE make orfs-run RUN_SCRIPT=scripts/violation_trial.tcl RUN_LOG_NAME_STEM=5_2_violation
# Each listed net loses its wire and is routed again from its guides, with
# the clock nets above the gates frozen as in the antenna step. It is not
# part of the flow: on the release 1.7 build it left 23 violations where
# there were 18 (runs/release_1_7.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_thread_count $::env(BGS_ROUTE_THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
source flow/clock_preroute.tcl

# Find the clock nets above the gates and clear their guides, as the
# antenna step does before its route
set clock_rule [$block findNonDefaultRule clock_double_spacing]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $clock_rule} {
    lappend clock_nets $net
    if {[llength [$net getGuides]]} {
      $net clearGuides
    }
  }
}
set held {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
proc wire_codes {nets} {
  set codes {}
  foreach net $nets {
    dict set codes [$net getName] [expr {[$net getWire] eq "NULL" ? "none" : [clock_preroute_save [$net getWire]]}]
  }
  return $codes
}
set codes_before [wire_codes $clock_nets]

# Clear the wires of the listed nets
set handle [open $::env(BGS_REPAIR_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 39 "Violation step: no net $name"
  }
  if {[$net getNonDefaultRule] eq $clock_rule || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "Violation step: $cleared nets routed again: [join $names {, }]"

# Route with the clock nets frozen, then give their wires back
set frozen 0
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    clock_preroute_freeze $net
    incr frozen
  }
}
puts "Violation step: $frozen clock nets frozen"
clock_preroute_clear_access
detailed_route -output_drc $reports/5_2_violation_drc.rpt -output_maze $results/maze_violation.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {$frozen} {
  clock_preroute_release
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Compare the clock nets' wires with those before the step
set codes_after [wire_codes $clock_nets]
set changed {}
dict for {name codes} $codes_before {
  if {[dict get $codes_after $name] ne $codes} {
    lappend changed $name
  }
}
puts "Violation step: [expr {[llength $clock_nets] - [llength $changed]}] of [llength $clock_nets]\
  clock nets above the gates have the same wire[expr {[llength $changed] ? ", changed: [join $changed {, }]" : ""}]"
if {![design_is_routed]} {
  utl::error FLW 40 "Violation step: the design has unrouted nets"
}
orfs_write_db $results/5_2_route.odb
