# Core clock balance

# The tree's branches carry different loads and wire, so the clock reaches
# some gates early. Level by level from the root, each cell whose gates the
# clock reaches early gets a smaller size, as long as its gates stay behind
# the latest one and the slews hold. A new size changes the wire estimate of
# its nets, so each size is tried on all the cells of a level at once,
# timed once, and taken back where it overshoots.

# A gate keeps a size that drives its leaf net within 135 ps at tt, with
# the load taken at 1.85 times the placement estimate. On release 1.2 the
# routed leaf nets carried 1.02 times their estimate on average and 1.83
# times at most (g_lane[2].u_lane/_2693_, whose two registers reached
# 152.9 ps behind an sdlclkp_2). Balancing by the slew at ss alone let 64
# register clock pins reach 193 ps at tt on release 1.1, over the
# sign-off's 150 ps. The loads (pF) come from the tt Liberty tables at an
# input slew of 53 ps.
set ::clock_leaf_load_factor 1.85
set ::clock_gate_max_load {sdlclkp_4 0.041 sdlclkp_2 0.024 sdlclkp_1 0.0125}
set ::clock_margin 0.03
set ::clock_register_slew_limit 0.22
set ::clock_pin_slew_limit 0.22
set ::clock_node_slew_limit 0.40
set clock_sizes {
  inverter {clkinv_16 clkinv_8 clkinv_4 clkinv_2 clkinv_1}
  buffer {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
  gate {sdlclkp_4 sdlclkp_2 sdlclkp_1}
}

proc gate_arrival {gates} {
  set latest 0.0
  foreach gate $gates {
    set latest [expr {max($latest, [get_property [get_pins $gate/GCLK] arrival_max_rise])}]
  }
  return $latest
}

proc cell_family {cell} {
  set master [get_property [get_cells $cell] ref_name]
  foreach {family pattern} {gate *sdlclkp* inverter *clkinv* buffer *clk*buf*} {
    if {[string match $pattern $master]} {
      return $family
    }
  }
  return other
}

proc output_pin {cell} {
  return [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
}

# The slew at the cell's loads, against the limit of register clock pins
# behind a gate, of gate clock pins behind a tap, or of the tree inside
proc slew_holds {cell} {
  set output [output_pin $cell]
  set limit [dict get [list gate $::clock_register_slew_limit buffer $::clock_pin_slew_limit \
    inverter $::clock_node_slew_limit] [cell_family $cell]]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
      return 0
    }
  }
  return 1
}

# Whether a gate of the given size drives its leaf net within the tt limit
proc gate_size_holds {cell size} {
  set net [get_nets -of_objects [output_pin $cell]]
  set load [expr {[$net capacitance [sta::find_scene [lindex [sta::scenes] 0]] max] * 1e12}]
  return [expr {$::clock_leaf_load_factor * $load <= [dict get $::clock_gate_max_load $size]}]
}

proc swap_master {cell master} {
  [sta::sta_to_db_inst [get_cells $cell]] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
}

# Walk the tree from the root, and list each cell with its depth and the
# gates below it
proc tree_cells {cell depth} {
  if {[cell_family $cell] eq "gate"} {
    return [list [list $cell $depth [list $cell]]]
  }
  set result {}
  set gates {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [output_pin $cell]] -filter "direction == input"] {
    set load [get_full_name [get_cells -of_objects $pin]]
    if {[cell_family $load] eq "other"} {
      continue
    }
    foreach entry [tree_cells $load [expr {$depth + 1}]] {
      lappend result $entry
      if {[lindex $entry 1] == $depth + 1} {
        set gates [concat $gates [lindex $entry 2]]
      }
    }
  }
  return [linsert $result 0 [list $cell $depth $gates]]
}

estimate_parasitics -placement
set entries [tree_cells clock_root_buffer 0]
set all_gates [lindex $entries 0 2]
set latest [gate_arrival $all_gates]
set depths [lsort -integer -unique [lmap entry $entries {lindex $entry 1}]]
puts [format "Clock balance: %d cells above %d gates, latest gate output %.3f ns" \
  [expr {[llength $entries] - [llength $all_gates]}] [llength $all_gates] $latest]

foreach depth [lrange $depths 1 end] {
  set level [lsearch -all -inline -index 1 $entries $depth]
  for {set step 1} {$step < 7} {incr step} {
    set tried {}
    foreach entry $level {
      lassign $entry cell - gates
      set sizes [dict get $clock_sizes [cell_family $cell]]
      set size [string range [get_property [get_cells $cell] ref_name] 17 end]
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
      if {$next ne "" && [cell_family $cell] eq "gate" && ![gate_size_holds $cell $next]} {
        continue
      }
      if {$next ne "" && [gate_arrival $gates] < $latest - 2 * $::clock_margin} {
        lappend tried [list $cell $gates $size]
        swap_master $cell $next
      }
    }
    if {[llength $tried] == 0} {
      break
    }
    # Taking a size back loads the parent net again, which delays the
    # siblings that kept theirs, so the check repeats until nothing changes
    set kept $tried
    while {[llength $kept]} {
      estimate_parasitics -placement
      set passed {}
      foreach trial $kept {
        lassign $trial cell gates size
        if {[gate_arrival $gates] > $latest - $::clock_margin || ![slew_holds $cell]} {
          swap_master $cell $size
        } else {
          lappend passed $trial
        }
      }
      if {[llength $passed] == [llength $kept]} {
        break
      }
      set kept $passed
    }

    # Take the whole round back if it delayed the latest gate. The wire
    # estimate moves with the cells' pin positions, by a few ps.
    set moved [gate_arrival $all_gates]
    if {$moved > $latest + 0.02} {
      set late {}
      foreach gate $all_gates {
        if {[get_property [get_pins $gate/GCLK] arrival_max_rise] > $latest + 0.02} {
          lappend late $gate
        }
      }
      puts [format "Clock balance: depth %d, latest gate output %.3f ns on %d gates (%s)" $depth $moved [llength $late] [lrange $late 0 2]]
      foreach trial $kept {
        swap_master [lindex $trial 0] [lindex $trial 2]
      }
      estimate_parasitics -placement
      puts "Clock balance: depth $depth, round taken back"
      continue
    }
    puts "Clock balance: depth $depth, [llength $kept] of [llength $tried] cells one size smaller"
  }
}
set arrivals [lmap gate $all_gates {get_property [get_pins $gate/GCLK] arrival_max_rise}]
puts [format "Clock balance: gate outputs %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Stop the flow if the balance delayed the latest gate
if {[tcl::mathfunc::max {*}$arrivals] > $latest + 0.02} {
  error [format "Clock balance delayed the latest gate output from %.3f ns" $latest]
}
