# Core clock trunk

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Find the bands and the lane slices from the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set top_of_south_row [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set bottom_of_north_row [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set band_y [expr {($top_of_south_row + $bottom_of_north_row) / 2}]
set slice_x {}
foreach bank $banks {
  if {[[$bank getBBox] yMin] == $bottom_of_north_row} {
    lappend slice_x [expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2}]
  }
}
set slice_x [lsort -integer $slice_x]
set core [$block getCoreArea]
set port_box [[$block findBTerm clk] getBBox]
set port_net [[$block findBTerm clk] getNet]
puts "Clock trunk: middle band at y [expr {$band_y / $units}] um, slices at\
  [lmap x $slice_x {expr {$x / $units}}] um"

# Place a stage of parallel clkbuf_16 that drives a new net
proc trunk_stage {block master name x y count input} {
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setLocation [expr {$x + $index * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
  }
  return $output
}

# Collect the core clock's sinks before the trunk joins the port net
set sinks [$port_net getITerms]

# Build the trunk: a pair at the port, a pair at the west end of the middle
# band, four in parallel at its centre, and a tap in each lane's slice. The
# south band has its own tap, fed from the west stage so that it starts with
# the taps of the middle band rather than a stage ahead of them.
set margin [expr {15 * $units}]
set root [trunk_stage $block $trunk_buffer clock_trunk_root \
  [expr {[$port_box xMax] + $margin}] [$port_box yMin] 2 $port_net]
set west [trunk_stage $block $trunk_buffer clock_trunk_west \
  [expr {[$core xMin] + $margin}] $band_y 2 $root]
set centre_x [expr {([lindex $slice_x 0] + [lindex $slice_x end]) / 2}]
set centre [trunk_stage $block $trunk_buffer clock_trunk_centre $centre_x $band_y 4 $west]
set taps {}
foreach x $slice_x {
  lappend taps [trunk_stage $block $trunk_buffer clock_tap_[llength $taps] $x $band_y 1 $centre]
}
set south_y [expr {([$core yMin] + [lindex [lsort -integer [lmap bank $banks {[$bank getBBox] yMin}]] 0]) / 2}]
set south [trunk_stage $block $trunk_buffer clock_tap_south [lindex $slice_x 0] $south_y 1 $west]

# Move each sink to the tap of its slice, or to the south tap below the
# middle band. The clock gates of the middle band hang on the centre stage
# with the taps, since the trees below them are a stage deeper than a tap's.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[$inst findITerm GCLK] ne "NULL" && $y >= $top_of_south_row} {
    $inst swapMaster $gate_master
    set tap $centre
  } elseif {$y < $top_of_south_row} {
    set tap $south
  } else {
    set nearest 0
    for {set index 1} {$index < [llength $slice_x]} {incr index} {
      if {abs($x - [lindex $slice_x $index]) < abs($x - [lindex $slice_x $nearest])} {
        set nearest $index
      }
    }
    set tap [lindex $taps $nearest]
  }
  $iterm disconnect
  $iterm connect $tap
}
foreach tap [concat $taps $south] {
  puts "Clock tap [$tap getName]: [expr {[llength [$tap getITerms]] - 1}] sinks"
}

# Give the gated clocks fixed names, under which the tree builder is told
# to build below them, as it is below the taps
set gates 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    [$gated getNet] rename clock_gated_$gates
    incr gates
  }
}
puts "Clock gates: $gates"
if {$gates != $::env(BGS_CLOCK_GATE_COUNT)} {
  error "The flow expects $::env(BGS_CLOCK_GATE_COUNT) clock gates, and the netlist has $gates"
}

# Give the trunk nets double spacing on met3 and met4
create_ndr -name clock_trunk -spacing {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6}
foreach net [list $root $west $centre] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
