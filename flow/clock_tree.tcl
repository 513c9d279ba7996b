# Clock tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tree sizes, in um where a length. Every net has one driver. The four
# levels of halves, the root and the feed's second cell are inverters, so
# that each path from the port to a gate has six inversions.
set ::clock_leaf_sinks 8
set ::clock_leaf_span 80
set ::clock_tap_gates 10
set ::clock_tap_span 250
set ::clock_tree_fanouts {2 2 2 2}
set ::clock_tree_master clkinv_16
set ::clock_root_master clkinv_16
set ::clock_feed_master clkinv_16
set ::clock_margin 15

proc clock_master {name} {
  return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_pin {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [clock_centre [$iterm getInst]]
  }
  return [list $x $y]
}

proc clock_is_gate {inst} {
  return [string match *sdlclkp* [[$inst getMaster] getName]]
}

# Place a cell at a point and join its pins to nets
proc clock_cell {master name x y pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [clock_master $master] $name]
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Split points {object x y} in halves across their longer side until each
# part has at most count points and a half-perimeter of at most span
proc clock_split {items count span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width + $height <= $span} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [clock_split [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [clock_split [lrange $sorted $half end] $count $span]]
}

proc clock_mean {items index} {
  set sum 0
  foreach item $items {
    set sum [expr {$sum + [lindex $item $index]}]
  }
  return [expr {$sum / [llength $items]}]
}

# Drive the sinks of a gate from copies of it, each with at most eight
# sinks within 80 um, so that the gates are the tree's leaves. Return the
# copies as {inst x y}. The first copy is the original gate. A
# balance gate, for sinks without an enable, is a copy with its enable tied
# high, so that its delay matches the enabled gates at every corner.
proc clock_gate_copies {gate sinks} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {$gate ne "NULL"} {
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    [$gate findITerm GCLK] disconnect
    [$gate findITerm CLK] disconnect
  }
  set copies {}
  foreach group [clock_split $sinks $::clock_leaf_sinks [expr {$::clock_leaf_span * $units}]] {
    set index $::clock_gate_count
    incr ::clock_gate_count
    set output [clock_net clock_gated_$index]
    set x [clock_mean $group 1]
    set y [clock_mean $group 2]
    set size sdlclkp_4
    if {$gate eq "NULL"} {
      set tie [clock_cell conb_1 clock_balance_tie_$index [expr {$x + 4000}] $y {}]
      set high [odb::dbNet_create [ord::get_db_block] clock_balance_high_$index]
      set low [odb::dbNet_create [ord::get_db_block] clock_balance_low_$index]
      [$tie findITerm HI] connect $high
      [$tie findITerm LO] connect $low
      set inst [clock_cell $size clock_balance_gate_$index $x $y [list GATE $high SCE $low GCLK $output]]
    } elseif {[llength $copies] == 0} {
      set inst $gate
      $inst swapMaster [clock_master $size]
      [$inst findITerm GCLK] connect $output
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
    } else {
      set inst [clock_cell $size clock_gate_$index $x $y [list GATE $enable SCE $test_enable GCLK $output]]
    }
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
    lappend copies [list $inst $x $y]
  }
  return $copies
}

# Build the gate level below one clock root, and return the gates
proc clock_branches {root} {
  set gates {}
  set ungated {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } else {
      lappend ungated [list $iterm {*}[clock_pin $iterm]]
    }
  }
  set copies {}
  foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [list $iterm {*}[clock_pin $iterm]]
      }
    }
    set old [[$gate findITerm GCLK] getNet]
    if {[llength $sinks] == 0} {
      puts "Clock gate [$gate getName] drives only gates that now sit beside it, and is removed"
      odb::dbInst_destroy $gate
      if {$old ne "NULL"} {
        odb::dbNet_destroy $old
      }
      continue
    }
    set old [[$gate findITerm GCLK] getNet]
    set copies [concat $copies [clock_gate_copies $gate $sinks]]
    odb::dbNet_destroy $old
  }
  if {[llength $ungated] > 0} {
    set copies [concat $copies [clock_gate_copies NULL $ungated]]
  }
  puts "Clock [$root getName]: [llength $gates] gates, [llength $ungated] ungated sinks,\
    [llength $copies] gates and balance gates after copying"
  return $copies
}

# Place a clkbuf_16 that drives a new net
proc clock_stage {name x y input} {
  set output [clock_net $name]
  clock_cell clkbuf_16 ${name}_0 $x $y [list A $input X $output]
  return $output
}

# Clock input of a tree cell: CLK of a gate, A of a buffer
proc clock_input {inst} {
  if {[clock_is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Output pin of a buffer or an inverter
proc clock_output {master} {
  return [expr {[string match *inv* $master] ? "Y" : "X"}]
}

# Drive each group of cells {inst x y} from a new cell at the group's
# centre, and return the new cells in the same form
proc clock_level {items count span name master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers {}
  foreach group [clock_split $items $count [expr {$span * $units}]] {
    set index [llength $buffers]
    set x [clock_mean $group 1]
    set y [clock_mean $group 2]
    set net [clock_net ${name}_$index]
    set inst [clock_cell $master ${name}_buffer_$index $x $y [list [clock_output $master] $net]]
    foreach item $group {
      [clock_input [lindex $item 0]] connect $net
    }
    lappend buffers [list $inst $x $y]
  }
  return $buffers
}

set ::clock_gate_count 0

# Join chained gates: a gate clocked by another gate's output takes the
# other's clock and the AND of both enables, which gates the same cycles,
# so that every gate sits one level above its leaves
set joined 0
foreach inst [$block getInsts] {
  if {![clock_is_gate $inst]} {
    continue
  }
  while {1} {
    set driver [clock_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![clock_is_gate [$driver getInst]]} {
      break
    }
    set upper [$driver getInst]
    set enable [[$inst findITerm GATE] getNet]
    set both [odb::dbNet_create $block clock_enable_$joined]
    lassign [clock_centre $inst] x y
    clock_cell and2_1 clock_enable_and_$joined $x $y \
      [list A [[$upper findITerm GATE] getNet] B $enable X $both]
    [$inst findITerm GATE] disconnect
    [$inst findITerm GATE] connect $both
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$upper findITerm CLK] getNet]
    incr joined
  }
}
puts "Clock gates joined to the gate above them: $joined"

# Find the bands from the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set top_of_south_row [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set bottom_of_north_row [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set band_y [expr {($top_of_south_row + $bottom_of_north_row) / 2}]
set margin [expr {$::clock_margin * $units}]

# Band of a point: south of the ambient banks, between the rows, or north
# of the histogram banks
proc clock_band {y} {
  if {$y < $::clock_south_row_top} {
    return south
  }
  if {$y > $::clock_north_row_bottom} {
    return north
  }
  return middle
}
set ::clock_south_row_top $top_of_south_row
set ::clock_north_row_bottom $bottom_of_north_row

# Split cells {inst x y} into parts of equal count, halving across the
# longer side of each part in turn
proc clock_parts {items count} {
  set parts [list $items]
  while {[llength $parts] < $count} {
    set next {}
    foreach part $parts {
      if {[llength $part] < 2} {
        lappend next $part
        continue
      }
      set xs [lmap item $part {lindex $item 1}]
      set ys [lmap item $part {lindex $item 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $part]
      set half [expr {[llength $sorted] / 2}]
      lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    if {[llength $next] == [llength $parts]} {
      break
    }
    set parts $next
  }
  return $parts
}

# Build the levels of the tree above the taps, from the top, each cell
# driving the given number of cells of the level below. Each new cell sits
# at the centre of the cells that it drives. Return the top level's cells.
proc clock_levels {items fanouts name} {
  if {[llength $fanouts] == 0} {
    return $items
  }
  set parts [clock_parts $items [lindex $fanouts 0]]

  # Give the taps of each band a cell of their own at the lowest level, so
  # that no net crosses a row of banks to its taps
  if {[llength $fanouts] == 1} {
    set by_band [dict create]
    foreach part $parts {
      foreach item $part {
        dict lappend by_band [list $part [clock_band [lindex $item 2]]] $item
      }
    }
    set parts [dict values $by_band]
  }
  set cells {}
  foreach part $parts {
    set below [clock_levels $part [lrange $fanouts 1 end] ${name}_[llength $cells]]
    set x [clock_mean $below 1]
    set y [clock_mean $below 2]
    set net [clock_net ${name}_[llength $cells]]
    set inst [clock_cell $::clock_tree_master ${name}_[llength $cells]_cell $x $y [list Y $net]]
    foreach item $below {
      [clock_input [lindex $item 0]] connect $net
    }
    lappend cells [list $inst $x $y]
  }
  return $cells
}

# Build the core clock's gates, taps of at most ten gates within 250 um,
# and a tree of halves above the taps, each level an inverter a net
set port_net [[$block findBTerm clk] getNet]
set copies [clock_branches $port_net]
set gates $copies
set taps [clock_level $gates $::clock_tap_gates $::clock_tap_span clock_tap clkbuf_16]
set top [clock_levels $taps $::clock_tree_fanouts clock_tree]

# Place the root at the west end of the band, above the centre of the
# westmost ambient bank. The clock then travels east on the first level's
# nets instead of on a trunk to the gates' centre and back out, which put
# the latest gate 0.26 ns later on the placement estimate.
set south_row {}
foreach bank $banks {
  if {[[$bank getBBox] yMax] == $top_of_south_row} {
    lappend south_row [list $bank [[$bank getBBox] xMin]]
  }
}
set west_bank [lindex [lsort -integer -index 1 $south_row] 0 0]
set west_box [$west_bank getBBox]
set root_x [expr {([$west_box xMin] + [$west_box xMax]) / 2}]
set root_net [clock_net clock_root]
set root_inst [clock_cell $::clock_root_master clock_root_buffer $root_x $band_y [list [clock_output $::clock_root_master] $root_net]]
foreach item $top {
  [clock_input [lindex $item 0]] connect $root_net
}

set counts [list [llength $gates] [llength $taps]]

# Feed the root from the port along the core's west edge, with one
# clkbuf_16 at the port and one beside the westmost ambient bank
set root_input [clock_net clock_feed_south]
[$root_inst findITerm A] connect $root_input
set feed_input [clock_net clock_feed_port]
clock_cell $::clock_feed_master clock_feed_south_buffer [expr {[$core xMin] + $margin}] [$west_box yMin] \
  [list A $feed_input [clock_output $::clock_feed_master] $root_input]
set port_box [[$block findBTerm clk] getBBox]
clock_cell clkbuf_16 clock_feed_port_buffer [expr {[$port_box xMax] + $margin}] [$port_box yMin] \
  [list A $port_net X $feed_input]
puts "Clock clk: [join $counts { / }] cells a level from the gates up"

# Build the APB clock's branches on one tap, fed from the port through a
# chain of delay cells that flow/clock_balance.tcl sizes
set port_net [[$block findBTerm pclk] getNet]
set copies [clock_branches $port_net]
set port_box [[$block findBTerm pclk] getBBox]
set root [clock_stage pclk_trunk_root [$port_box xMin] [expr {[$port_box yMax] + $margin}] $port_net]
set tap [clock_stage pclk_tap [clock_mean $copies 1] [clock_mean $copies 2] $root]
foreach copy $copies {
  [[lindex $copy 0] findITerm CLK] connect $tap
}
