# Clock tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tree sizes, in um where a length
set ::clock_columns 8
set ::clock_leaf_sinks 8
set ::clock_leaf_span 80
set ::clock_tap_gates 10
set ::clock_tap_span 300
set ::clock_column_taps 8
set ::clock_column_span 900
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

proc clock_column {x} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $::clock_columns}]
  return [expr {min($::clock_columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
}

# Drive the sinks of a gate from copies of it, each with at most eight
# sinks within 80 um, so that the gates are the tree's leaves. Return the
# copies as {inst x y column}. The first copy is the original gate. A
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
    lappend copies [list $inst $x $y [clock_column $x]]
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

# Place a stage of parallel clkbuf_16 that drives a new net
proc clock_stage {name x y count input} {
  set output [clock_net $name]
  set width [[clock_master clkbuf_16] getWidth]
  for {set index 0} {$index < $count} {incr index} {
    clock_cell clkbuf_16 ${name}_$index [expr {$x + $index * $width}] $y [list A $input X $output]
  }
  return $output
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

# Build the core clock's branches, then the trunk: two clkbuf_16 at the
# port, eight at the centre of the middle band, four for each column on the
# band, and taps with at most ten gates within
# 300 um each
set port_net [[$block findBTerm clk] getNet]
set copies [clock_branches $port_net]
set by_column [dict create]
foreach copy $copies {
  dict lappend by_column [lindex $copy 3] $copy
}
set port_box [[$block findBTerm clk] getBBox]
set root [clock_stage clock_trunk_root [expr {[$port_box xMax] + $margin}] [$port_box yMin] 2 $port_net]
set centre [clock_stage clock_trunk_centre [expr {([$core xMin] + [$core xMax]) / 2}] $band_y 8 $root]
set taps {}
set drivers 0
dict for {column column_copies} $by_column {
  set column_taps {}
  foreach group [clock_split $column_copies $::clock_tap_gates [expr {$::clock_tap_span * $units}]] {
    set index [llength $taps]
    set tap_net [clock_net clock_tap_$index]
    set tap [clock_cell clkbuf_16 clock_tap_buffer_$index [clock_mean $group 1] [clock_mean $group 2] [list X $tap_net]]
    foreach copy $group {
      [[lindex $copy 0] findITerm CLK] connect $tap_net
    }
    lappend taps [list $tap [clock_mean $group 1] [clock_mean $group 2]]
    lappend column_taps [list $tap [clock_mean $group 1] [clock_mean $group 2]]
  }
  foreach group [clock_split $column_taps $::clock_column_taps [expr {$::clock_column_span * $units}]] {
    set driver_net [clock_stage clock_column_$drivers [clock_mean $group 1] $band_y 2 $centre]
    foreach tap $group {
      [[lindex $tap 0] findITerm A] connect $driver_net
    }
    incr drivers
  }
}
puts "Clock clk: [llength $taps] taps"

# Build the APB clock's branches on one tap, fed from the port through a
# chain of delay cells that flow/clock_balance.tcl sizes
set port_net [[$block findBTerm pclk] getNet]
set copies [clock_branches $port_net]
set port_box [[$block findBTerm pclk] getBBox]
set root [clock_stage pclk_trunk_root [$port_box xMin] [expr {[$port_box yMax] + $margin}] 1 $port_net]
set tap [clock_stage pclk_tap [clock_mean $copies 1] [clock_mean $copies 2] 1 $root]
foreach copy $copies {
  [[lindex $copy 0] findITerm CLK] connect $tap
}
