# Slew repair along routed wires

# Return the point at half the routed length from a net's driver to its
# farthest load, with that length, in database units
proc routed_midpoint {net} {
  # Graph of the wire's points, with the Manhattan length of each segment
  set edges {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {![dict exists $edges $point]} {
        dict set edges $point {}
      }
      if {$previous ne "" && $previous ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict lappend edges $point [list $previous $length]
        dict lappend edges $previous [list $point $length]
      }
      set previous $point
    }
  }

  # Join points within 1.5 um, since the router can join two pieces of a
  # net through a pin's own shape rather than at a shared point
  set points [dict keys $edges]
  set join_length [expr {round(1.5 * [[$net getBlock] getDbUnitsPerMicron])}]
  for {set first 0} {$first < [llength $points]} {incr first} {
    lassign [lindex $points $first] x0 y0
    for {set second [expr {$first + 1}]} {$second < [llength $points]} {incr second} {
      lassign [lindex $points $second] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length <= $join_length} {
        dict lappend edges [lindex $points $first] [list [lindex $points $second] $length]
        dict lappend edges [lindex $points $second] [list [lindex $points $first] $length]
      }
    }
  }

  # Map each pin to the nearest point of the wire. An input port drives
  # the nets that no cell drives.
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins [expr {[$iterm isOutputSignal] ? "driver" : "load"}] $x $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set source ""
  set loads {}
  foreach {kind x y} $pins {
    set nearest ""
    set best ""
    foreach point [dict keys $edges] {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $point
      }
    }
    if {$kind eq "driver"} {
      set source $nearest
    } else {
      lappend loads $nearest
    }
  }
  if {$source eq ""} {
    return ""
  }

  # Routed distance from the driver to every point
  set distance [dict create $source 0]
  set parent {}
  set open [list $source]
  while {[llength $open]} {
    set node [lindex $open 0]
    foreach candidate $open {
      if {[dict get $distance $candidate] < [dict get $distance $node]} {
        set node $candidate
      }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set reach [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $reach < [dict get $distance $next]} {
        dict set distance $next $reach
        dict set parent $next $node
        lappend open $next
      }
    }
  }

  # Walk back from the farthest load to the segment that holds the midpoint
  set far ""
  set far_length -1
  foreach load $loads {
    if {[dict exists $distance $load] && [dict get $distance $load] > $far_length} {
      set far_length [dict get $distance $load]
      set far $load
    }
  }
  set half [expr {$far_length / 2.0}]
  set node $far
  while {[dict exists $parent $node]} {
    set back [dict get $parent $node]
    if {[dict get $distance $back] <= $half} {
      set share [expr {($half - [dict get $distance $back]) / double([dict get $distance $node] - [dict get $distance $back])}]
      lassign $back x0 y0
      lassign $node x1 y1
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}] $far_length]
    }
    set node $back
  }
  return ""
}

# Return the pins whose slew or load (check max_slew or max_capacitance) is
# over the limit less the margin (%)
proc pins_over_margin {check margin} {
  utl::redirectStringBegin
  report_check_types -$check -max_count 100000 -digits 4
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]
        && $value > $limit * (1 - $margin / 100.0)} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffer at the middle of its routed wire each signal net whose extracted
# slew is still over the limit less the margin after repair_design, and
# return the count of buffers. repair_design finds such a net on the
# extracted wires but sizes and buffers it on a Steiner tree of its pins,
# which can run straight over a bank that the wire goes around. Release 1.4's
# u_prob/net9962 has 1,630 um of wire and a Steiner length of 514 um.
proc buffer_routed_slews {margin} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set nets {}
  foreach pin [pins_over_margin max_slew $margin] {
    set slash [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  dict for {name net} $nets {
    set middle [routed_midpoint $net]
    if {$middle eq ""} {
      puts "Routed slew repair: no driver or load on the wire of $name"
      continue
    }
    incr buffered
    lassign $middle x y length
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [string map {\\ {}} $name]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_buffer -net_name slew_net
    puts [format "Routed slew repair: %s, %.1f um routed to its farthest load, buffer at (%.1f, %.1f) um" \
      $name [expr {$length / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $buffered
}
