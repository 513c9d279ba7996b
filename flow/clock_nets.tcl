# Clock nets above the gates

# Find the masters that carry a clock on: buffers, inverters, and clock gates,
# which pass a clock input combinationally to their output
proc clock_role {master_name} {
  global clock_roles
  if {![info exists clock_roles($master_name)]} {
    set role none
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$lib_cell ne ""} {
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set role buffer
      } else {
        foreach arc_set [lindex [get_timing_edges -of_objects $lib_cell] 0] {
          if {[$arc_set role] eq "combinational" && [get_property [$arc_set from] is_clock]} {
            set role gate
          }
        }
      }
    }
    set clock_roles($master_name) $role
  }
  return $clock_roles($master_name)
}

proc passes_clock {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  switch [clock_role [$master getName]] {
    buffer {
      return 1
    }
    gate {
      set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
      return [expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}]
    }
  }
  return 0
}

# Walk each clock from its port and return the nets that feed a further
# buffer or gate, which leaves out the last level's output nets, in the
# order of the walk (a net comes after the net of its driver's input). The
# nets that also feed other loads go into the variable named by mixed.
proc clock_upper_nets {{mixed ""}} {
  if {$mixed ne ""} {
    upvar 1 $mixed mixed_nets
  }
  set block [ord::get_db_block]
  set upper_clock_nets {}
  set mixed_nets {}
  array set visited {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set queue [list [$bterm getNet]]
      set visited([[$bterm getNet] getId]) 1
      while {[llength $queue]} {
        set queue [lassign $queue net]
        set onward {}
        set other_loads 0
        foreach iterm [$net getITerms] {
          if {[passes_clock $iterm]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend onward [$output getNet]
              }
            }
          } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ni {CORE_ANTENNACELL}} {
            incr other_loads
          }
        }
        if {[llength $onward] == 0} {
          continue
        }
        lappend upper_clock_nets $net
        if {$other_loads} {
          lappend mixed_nets [$net getName]
        }
        foreach next $onward {
          if {![info exists visited([$next getId])]} {
            set visited([$next getId]) 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $upper_clock_nets
}
