# Clock routing rules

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

# Walk each clock from its port and keep the nets that feed a further
# buffer or gate, which leaves out the last level's output nets
set block [ord::get_db_block]
set upper_clock_nets {}
set mixed_nets {}
array unset visited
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
puts "Clock routing: [llength $upper_clock_nets] nets from the clock ports to the last buffer level"

# Double the spacing on met3 and met4. The value is twice the spacing beside
# wide metal (0.4 um), because the rule counts from the spacing that the
# neighbour's width requires, and the macros' obstructions are wide.
set clock_rule [$block findNonDefaultRule clock_double_spacing]
if {$clock_rule eq "NULL"} {
  create_ndr -name clock_double_spacing -spacing {met3 0.8 met4 0.8}
  set clock_rule [$block findNonDefaultRule clock_double_spacing]
}

# Assign the rule and mark the nets as clock nets. Note that the global
# router drops the rule from its own model of a net that still crosses an
# overflowed routing cell after its extra iterations (GRT-0273) and runs them
# again. The overflow at the banks' edges never clears, so each such net
# costs a round, but the net keeps the rule for detailed routing.
foreach net $upper_clock_nets {
  $net setSigType CLOCK
  $net setNonDefaultRule $clock_rule
}

# Route clock nets on met3 and met4. The global router applies this range to
# every clock net without a register clock pin among its loads, which is
# exactly the set above when no net feeds both a buffer and a register.
set_routing_layers -clock met3-met4

# Name the nets that feed both a buffer and a register. The router takes
# them for leaf nets and routes them on the signal layers.
if {[llength $mixed_nets]} {
  utl::warn FLW 1 "Clock routing: [llength $mixed_nets] nets feed both a clock buffer and other loads\
    and get the signal layers: [join $mixed_nets {, }]"
}
