# Antenna repair after routing

# The Makefile runs this step in rounds after the main route, each in a
# session of its own, while nets are over the antenna ratio or miss a slew
# or load limit. Each round repairs the signal nets on the routed database
# with the clock nets above the gates in place, buffers the bank inputs that
# diodes cannot cover, or repairs slews and loads,
# freezes the clock nets by the same round trip of their wires as the
# pre-route, routes the changed nets and gives the clock wires back. The
# detailed router runs once a session, since a second call would clear the
# wires of the nets that were frozen at its first (runs/rule1_preroute.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_thread_count $::env(BGS_ROUTE_THREADS)
set round $::env(BGS_ECO_ROUND)
set last_round $::env(BGS_ECO_ROUNDS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
source flow/padding.tcl
source flow/antenna_repair.tcl
source flow/clock_preroute.tcl
source flow/bank_input_eco.tcl
source flow/routed_slew.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
file delete -force $results/5_2_eco.next

# List the nets over the ratio, clock nets apart
proc antenna_nets {report} {
  check_antennas -report_file $report
  set nets {}
  set name ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
    } elseif {[string match *VIOLATED* $line] && $name ne ""} {
      dict set nets $name 1
    }
  }
  close $handle
  return [dict keys $nets]
}
set clock_rule [$block findNonDefaultRule clock_double_spacing]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $clock_rule} {
    lappend clock_nets $net
  }
}
# Clear the guides of the clock nets, which this step freezes and which
# the router would otherwise reject (DRT-0218 on a net that the pre-route
# had left to the main route). This comes before any global route of the
# session. Cleared after one, the session crashed at its exit
# (munmap_chunk: invalid pointer), most likely for that reason.
foreach net $clock_nets {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    puts "Antenna step round $round: guides of [$net getName] cleared"
  }
}
set over [antenna_nets $reports/5_2_eco_antennas_before_$round.log]
set clock_over [lmap name $over {expr {[[$block findNet $name] getNonDefaultRule] eq $clock_rule ? $name : [continue]}}]
puts "Antenna step round $round: [llength $over] nets over the ratio, [llength $clock_over] of them clock nets\
  above the gates[expr {[llength $clock_over] ? ": [join $clock_over {, }]" : ""}]"

# With no net over the ratio, count the slew and load misses on the extracted
# wires, which the repairs before the pre-route's second global route could
# not see, and end the step when there are none
set electrical 0
if {[llength $over] == 0} {
  # Extract in a session of its own, since the extraction rewrites the
  # wires it reads (SHORT and pin codes), and read its SPEF here. The kit's
  # max rules and resistance per cut give the sign-off's reading at ss.
  # The platform's rules read a third less resistance, and its setRC.tcl,
  # which load_design sources, leaves its via figures in kilohm on the
  # cut layers, so that vias came out a thousand times too small
  # (runs/release_1_6.rst).
  set spef $results/5_2_eco_$round.spef
  set extract_script $results/5_2_eco_extract.tcl
  set handle [open $extract_script w]
  puts $handle "source \$::env(SCRIPTS_DIR)/load.tcl"
  puts $handle "load_design 5_2_route.odb 5_1_grt.sdc"
  puts $handle "dict for {layer ohms} {$::env(BGS_CUT_RESISTANCES)} {"
  puts $handle "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
  puts $handle "}"
  puts $handle "define_process_corner -ext_model_index 0 max"
  puts $handle "extract_parasitics -ext_model_file $::env(BGS_RCX_RULES_MAX)"
  puts $handle "write_spef $spef"
  close $handle
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(BGS_ROUTE_THREADS) $extract_script >@ stdout 2>@ stderr
  # Estimate every net first, so that the repair sizes the buffers that it
  # adds for their wire. The SPEF holds no new net, and with it alone the
  # repair put a clkbuf_1 on 0.131 pF of wire (load_slew13197, 2.39 ns in a
  # trial of release 1.6).
  estimate_parasitics -placement
  read_spef $spef
  # Count against the limits less the repair's margins. Release 1.5's first
  # build with the pre-route ended here with no miss at the limits on the
  # platform's extraction and then failed the sign-off on 15 pins at ss
  # (1.052 ns against 1 ns).
  set slews [llength [pins_over_margin max_slew $::env(BGS_ECO_SLEW_MARGIN)]]
  set loads [llength [pins_over_margin max_capacitance $::env(BGS_ECO_CAP_MARGIN)]]
  puts "Antenna step round $round: $slews slew and $loads capacitance pins over the limits less the margins\
    on the extracted wires ([sta::max_slew_violation_count] and [sta::max_capacitance_violation_count] over the limits)"
  # End the step when nothing is left, or when the repair changed nothing in
  # an earlier round. A last detailed route with the clock nets free, tried
  # on release 1.4 to mend met3 shapes under the minimum area on their
  # rebuilt wires, rerouted all 219 of them and raised rule 1 from 37 to 648
  # counts (runs/release_1_4.rst).
  if {$slews + $loads == 0 || [file exists $results/5_2_eco_electrical.done]} {
    exit
  }
  set electrical 1
}

# Repair slews and loads on the extracted wires, and route again every net
# whose pins changed or whose cells were resized or moved
proc electrical_repair {} {
  set block [ord::get_db_block]
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {[$iterm getId]}]]
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set rules [rules_off]
  global_route -start_incremental
  repair_design -slew_margin $::env(BGS_ECO_SLEW_MARGIN) -cap_margin $::env(BGS_ECO_CAP_MARGIN) -verbose
  puts "Electrical repair: [buffer_routed_slews $::env(BGS_ECO_SLEW_MARGIN)] nets buffered along their routed wires"

  # Buffer each bank output that is still over its load limit less the
  # margin just outside the bank, since the repair leaves nets that a macro
  # drives alone
  set buffers {}
  foreach pin [pins_over_margin max_capacitance $::env(BGS_ECO_CAP_MARGIN)] {
    set slash [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set bank [[$iterm getInst] getBBox]
    set y [expr {$y - [$bank yMin] < [$bank yMax] - $y ? [$bank yMin] - 3000 : [$bank yMax] + 3000}]
    set index 0
    while {[$block findInst bank_output_buffer_$index] ne "NULL"} {
      incr index
    }
    set net [$iterm getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [string map {\\ {}} [$net getName]]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name bank_output_buffer_$index -net_name bank_output_$index
    lappend buffers $pin
  }
  puts "Electrical repair: [llength $buffers] bank outputs buffered[expr {[llength $buffers] ? ": [join $buffers {, }]" : ""}]"
  detailed_placement
  set reroute {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {[$iterm getId]}]]} {
      dict set reroute $name $net
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [dict values $reroute] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  rules_on $rules
  puts "Electrical repair: $cells cells new, resized or moved, [dict size $reroute] nets routed again,\
    congestion mark cleared on the guides of [clear_congested_guides] nets"
  return [dict size $reroute]
}

# Keep the clock nets' cells in place and note their wires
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

# Buffer the bank inputs over the ratio, which no diode covers, in the first
# round and once only they are left, and repair the other signal nets in the
# rounds between. A round does one or the other, so that each starts from a
# fully routed database, since the repair crashed with nets without wires in
# the design (SIGSEGV in GlobalRouter::mergeSegments).
set bank_nets {}
foreach pin [bank_inputs_over $reports/5_2_eco_bank_inputs_$round.log] {
  dict set bank_nets [[[$block findITerm $pin] getNet] getName] 1
}
set other_nets [lmap name $over {expr {[dict exists $bank_nets $name] ? [continue] : $name}}]
puts "Antenna step round $round: [dict size $bank_nets] bank input nets and [llength $other_nets] other nets over the ratio"
if {$electrical} {
  # A repair that changes nothing is not tried again: the next round goes on
  # to the free route with the misses left
  if {[electrical_repair] == 0} {
    close [open $results/5_2_eco_electrical.done w]
  }
} elseif {[dict size $bank_nets] && ($round == 1 || [llength $other_nets] == 0)} {
  bank_input_buffers $reports/5_2_eco_bank_inputs_$round.log
} else {
  repair_antennas -ratio_margin 10
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets with the clock nets frozen, then give their wires
# back
set frozen 0
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    clock_preroute_freeze $net
    incr frozen
  }
}
puts "Antenna step round $round: $frozen clock nets frozen"

# Drop the stored pin access, so that the router works out its own. With
# the main route's access in place it crashed writing its own back (SIGSEGV
# in dbITerm::setAccessPoint), as the pre-route did.
clock_preroute_clear_access

# Route the nets that an earlier try of this round named in DRT-1231 from
# scratch. The router stopped on a register pin that this round did not
# touch, saying that it had no access point, which it then had in the pin
# access report. Such a try writes no database and the round starts again.
set retry_file $results/5_2_eco_retry_$round.txt
set retry_nets {}
if {[file exists $retry_file]} {
  set handle [open $retry_file]
  set retry_nets [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach name $retry_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "Antenna step round $round: $name routed again, named in DRT-1231 before"
  }
}
utl::redirectStringBegin
set status [catch {
  detailed_route -output_drc $reports/5_2_eco_drc_$round.rpt -output_maze $results/maze_eco.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
} message]
set output [utl::redirectStringEnd]
puts $output
if {$status} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]
      && [llength $retry_nets] < $::env(BGS_ECO_RETRIES)} {
    set net [[$block findITerm $pin] getNet]
    set handle [open $retry_file a]
    puts $handle [$net getName]
    close $handle
    set handle [open $results/5_2_eco.next w]
    puts $handle $round
    close $handle
    puts "Antenna step round $round: DRT-1231 at $pin on [$net getName], the round starts again"
    exit
  }
  error $message
}
if {$frozen} {
  clock_preroute_release
}

# Compare the clock nets' wires with those before the round
set codes_after [wire_codes $clock_nets]
set changed {}
dict for {name codes} $codes_before {
  if {[dict get $codes_after $name] ne $codes} {
    lappend changed $name
  }
}
puts "Antenna step round $round: [expr {[llength $clock_nets] - [llength $changed]}] of [llength $clock_nets]\
  clock nets above the gates have the same wire[expr {[llength $changed] ? ", changed: [join $changed {, }]" : ""}]"

# Count what is left and run another round while rounds remain
set left [antenna_nets $reports/5_2_eco_antennas_after_$round.log]
puts "Antenna step round $round: [llength $left] nets over the ratio after the round"
if {$round < $last_round} {
  set handle [open $results/5_2_eco.next w]
  puts $handle [expr {$round + 1}]
  close $handle
}
if {![design_is_routed]} {
  utl::error FLW 34 "Antenna step: the design has unrouted nets"
}
orfs_write_db $results/5_2_route.odb
