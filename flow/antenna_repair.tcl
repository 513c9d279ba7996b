# Repairs before detailed routing

# Procedures of the pre-route step (flow/clock_preroute_step.tcl) and the
# antenna step after routing (flow/antenna_eco.tcl). The repairs on global
# routes leave a margin for the step from their estimate to extracted wire
# (runs/long_nets.rst).

source flow/clock_diodes.tcl

# Take the non-default rules off every net, and return them as a list of
# nets and rules for rules_on
proc ::rules_off {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $rules
}

proc ::rules_on {rules} {
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# Write the guides of each net that has a congested one again without the
# mark, and return the count of such nets
proc ::clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set saved {}
    set congested 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isJumper] [$guide isConnectedToTerm]]
      if {[$guide isCongested]} {
        set congested 1
      }
    }
    if {!$congested} {
      continue
    }
    $net clearGuides
    foreach entry $saved {
      lassign $entry layer via_layer x0 y0 x1 y1 jumper to_term
      set rect [odb::new_Rect $x0 $y0 $x1 $y1]
      set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
      odb::delete_Rect $rect
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    incr cleared
  }
  return $cleared
}

# Each routed wire of the nets with a rule, by net name: its identity,
# count of wire codes and length
proc ::clock_wire_signatures {rules} {
  set signatures {}
  foreach {net rule} $rules {
    set wire [$net getWire]
    set signature none
    if {$wire ne "NULL"} {
      set signature [list [$wire getId] [$wire count] [$wire length]]
    }
    dict set signatures [$net getName] $signature
  }
  return $signatures
}

# Keep the repair's diodes off the clock nets. The repair cannot skip a net
# (it stops on a dont_touch net and crashes on a special one), so every call,
# the flow's own after detailed routing included, removes the diodes that it
# put on a clock net. Those nets keep the jumpers that the repair gives them
# first, and the diodes that flow/clock_diodes.tcl placed.
#
# After detailed routing the call also takes the non-default rules off every
# net and puts them back when it returns. With the clock nets' double
# spacing in place, the repair's incremental global route stops with a heap
# underflow (GRT-0183). The detailed route of the repaired nets that follows
# gets the rules back, so the rewired clock nets keep their spacing.
#
# Note that the repair names its diodes ANTENNA_1 on from a count that the
# session keeps. In a later session it meets the names of the diodes placed
# in an earlier one and crashes while placing its first (SIGSEGV in
# RepairAntennas::setDiodeLoc), so each call first renames the diodes of
# that name after their database id. Within one session the detailed
# router keeps the names it has read, and stops with DRT-0297 on a renamed
# diode, so a session that routes more than once sets
# ::antenna_repair_keep_names and keeps the names.
if {[info commands ::repair_antennas_stock] eq ""} {
  rename ::repair_antennas ::repair_antennas_stock
  proc ::repair_antennas {args} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
      if {![info exists ::antenna_repair_keep_names] && [string match ANTENNA_* [$inst getName]]} {
        $inst rename antenna_diode_[$inst getId]
        incr renamed
      }
    }
    puts "Antenna repair: $renamed diodes of earlier calls renamed"
    set routed [grt::have_detailed_routes]
    set rules {}
    set old_diodes {}
    if {$routed} {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          dict set old_diodes [$inst getName] 1
        }
      }
      set rules [rules_off]
      puts "Antenna repair: non-default rules off [expr {[llength $rules] / 2}] nets"
    }
    set wires_before [clock_wire_signatures $rules]
    try {
      set result [::repair_antennas_stock {*}$args]
    } finally {
      rules_on $rules
    }
    set clock_net_ids {}
    foreach net [sta::find_all_clk_nets] {
      dict set clock_net_ids [$net getId] [$net getName]
    }
    set removed {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $clock_net_ids [$net getId]]
            && ![string match clock_diode_* [$inst getName]]} {
          lappend removed [$net getName]
          $iterm disconnect
          odb::dbInst_destroy $inst
          break
        }
      }
    }
    puts "Antenna repair: removed [llength $removed] diodes from\
      [llength [lsort -unique $removed]] clock nets"
    foreach name [lsort -unique $removed] {
      puts "  $name: [llength [lsearch -all -exact $removed $name]]"
    }

    # Legalize the new diodes with every other cell held in place. After
    # detailed routing the repair puts some of them against a padded cell,
    # and only the repaired nets, whose wires it removed, are routed again.
    if {$routed} {
      set held {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ([[$inst getMaster] getType] ne "CORE_ANTENNACELL"
            || [dict exists $old_diodes [$inst getName]])} {
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
      detailed_placement
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }
      check_placement -verbose

      # Clear the congestion mark of the guides, which the detailed route
      # otherwise refuses (DRT-0352) after the repair's incremental route
      set cleared [clear_congested_guides]
      puts "Antenna repair: congestion mark cleared on the guides of $cleared nets"

      # The nets above the gates carry their own diodes and must come
      # through with the wires they had, so that their rule 1 count stays
      set rewired {}
      dict for {name signature} [clock_wire_signatures $rules] {
        if {[dict get $wires_before $name] ne $signature} {
          lappend rewired $name
        }
      }
      puts "Antenna repair: [llength $rewired] of [dict size $wires_before] nets above the gates\
        rewired[expr {[llength $rewired] ? ": [join $rewired {, }]" : ""}]"
    }
    return $result
  }
}

# Repair the signal nets' antennas with a margin of 30% on the ratio, so
# that detailed routing, which moves wires, leaves few. Where the repair
# stacks many diodes around one pin it can still leave one against a padded
# cell, so the diodes are legalized once more.
proc repair_signal_antennas {} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  check_placement -verbose
}

# Repair slews and loads with the diodes in place. Each incremental route
# can move other nets, so the repair runs again until a pass changes
# nothing. The clock nets' misses are left to the tree's own repair.
proc repair_global_design {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
  set misses -1
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -global_routing
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts "Design repair pass $pass: $slews slew and $loads capacitance misses on the global routes"
    if {$slews + $loads == $misses} {
      break
    }
    set misses [expr {$slews + $loads}]
    global_route -start_incremental
    repair_design -slew_margin $::env(BGS_ROUTED_SLEW_MARGIN) \
      -cap_margin $::env(BGS_ROUTED_CAP_MARGIN) -verbose
    detailed_placement
    global_route -end_incremental -allow_congestion
  }
}

# Repair hold in both modes on the global routes. The flow's constraints free
# scan_en, so shift paths are timed with them, and the clock crossings, which
# only the shift mode times for hold, get their check back for the repair.
# The margin covers up to 0.155 ns at tt and 0.111 ns at ff on release 1.0's
# shift endpoints, where the flow times only ss and ff.
proc repair_global_hold {} {
  unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
  estimate_parasitics -global_routing
  puts "Hold in both modes before the repair:"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(BGS_ROUTED_HOLD_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "Hold in both modes after the repair:"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# Give a diode to each input on the nets above the gates that is over half
# its antenna limit on the final global routes, and route the new pins
proc clock_upper_diodes {} {
  set clock_inputs [clock_upper_inputs 0.5]
  global_route -start_incremental
  clock_legalize [lmap iterm $clock_inputs {clock_input_diode $iterm}]
  global_route -end_incremental -allow_congestion
  check_placement -verbose
}

# Give the nets above the gates their double spacing for detailed routing
proc clock_upper_rule {} {
  set clock_rule [[ord::get_db_block] findNonDefaultRule clock_double_spacing]
  set upper_clock_nets [clock_upper_nets]
  foreach net $upper_clock_nets {
    $net setNonDefaultRule $clock_rule
  }
  puts "Clock routing: rule [$clock_rule getName] on [llength $upper_clock_nets] nets"
}

# Report what is left on the global routes
proc report_global_routes {} {
  estimate_parasitics -global_routing
  puts "Electrical misses on the global routes:"
  report_check_types -max_slew -max_capacitance -violators -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
