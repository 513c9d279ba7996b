# Repairs and clock pre-route

# The Makefile runs this step in rounds, each in a session of its own, from
# the global route step's database. The first round repairs the global
# routes. Each round then routes the nets above the gates alone and freezes
# those that come out clean. A net that the router leaves with a violation,
# or with an input over the antenna ratio, is routed again in the next
# round, after its cell is moved off the grid's via pad or the input gets a
# diode. A second call of the detailed router in one session would reuse the
# first call's model (runs/rule1_preroute.rst), hence the rounds. The last
# round routes the other nets globally around the frozen wiring and repairs
# their antennas on those guides, which the main route then uses.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(BGS_PREROUTE_ROUND)
set last_round $::env(BGS_PREROUTE_ROUNDS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
if {$round == 1} {
  load_design 5_1_grt_global.odb 5_1_grt.sdc
} else {
  load_design 5_1_preroute.odb 5_1_grt.sdc
}
set_thread_count $::env(BGS_ROUTE_THREADS)
set block [ord::get_db_block]
source flow/padding.tcl
source flow/antenna_repair.tcl
source flow/clock_preroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Route every net above the gates again from a later round on, so that no
# net is routed beside another's frozen wiring at a shared cell
if {$round > 1} {
  foreach net [$block getNets] {
    if {[odb::dbStringProperty_find $net clock_preroute_wire] ne "NULL"} {
      clock_preroute_thaw $net
    }
  }
}

# Repair the global routes
if {$round == 1} {
  repair_signal_antennas
  repair_global_design
  repair_global_hold
  clock_upper_diodes
  clock_upper_rule
}

# Ring with blocked met3 the inputs that an earlier round found over the
# ratio with a diode already in place
set hop_property [odb::dbStringProperty_find $block clock_preroute_hop_pins]
set hop_pins [expr {$hop_property eq "NULL" ? {} : [$hop_property getValue]}]
set rings {}
foreach pin $hop_pins {
  lappend rings {*}[clock_preroute_hop_ring [$block findITerm $pin]]
}
set ::clock_preroute_watch $hop_pins

# Block met3 over the pin-access bands of every bank's north and south edges
# and their double spacing with BGS_CLOCK_BAND_BLOCK = 1 (the default). A
# level net routed along a bank's edge there leaves the bank's met4 pins no
# met3 to drop to, and the main route then ends with violations at those pins.
set bands {}
if {$::env(BGS_CLOCK_BAND_BLOCK)} {
  set met3 [[ord::get_db_tech] findLayer met3]
  set reach [expr {round(2.6 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend bands [odb::dbObstruction_create $block $met3 [$box xMin] [expr {[$box yMin] - $reach}] \
                       [$box xMax] [$box yMin]]
      lappend bands [odb::dbObstruction_create $block $met3 [$box xMin] [$box yMax] \
                       [$box xMax] [expr {[$box yMax] + $reach}]]
    }
  }
  puts "Clock pre-route round $round: met3 blocked over [llength $bands] pin-access bands"
}

# Route the nets above the gates globally on their own in the first round.
# On the global route step's guides, which share the channels with every
# signal net, a level net took a channel 600 um out of its way.
if {$round == 1} {
  set rule [$block findNonDefaultRule clock_double_spacing]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      $net clearGuides
    }
  }
}

# Route and freeze the nets above the gates
set outcome [clock_preroute $reports/5_1_preroute_drc_$round.rpt 1]
set unresolved [dict get $outcome unresolved]
set over_inputs [dict get $outcome over_inputs]
set over_layers [dict get $outcome over_layers]
foreach ring $rings {
  odb::dbObstruction_destroy $ring
}
foreach band $bands {
  odb::dbObstruction_destroy $band
}

# Give each input over the ratio a diode beside it. A diode_2 lifts the
# met3 limit from 400 to about 2,770, and each further one by only about
# 170, so an input that is still over with a diode in place gets the met3
# ring in the next round instead, and joins the net on met4.
set moved {}
set hops 0
set ringed {}
foreach iterm $over_inputs {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set met3 [expr {[dict exists $over_layers $pin met3] ? [dict get $over_layers $pin met3] : {0 0}}]
  if {[lindex $met3 1] > 400 && $pin ni $hop_pins} {
    lappend hop_pins $pin
    incr hops
    lappend ringed [[$iterm getNet] getName]
    puts "Clock pre-route round $round: $pin at [lindex $met3 0] of [lindex $met3 1] on met3 with its diodes,\
      ringed in the next round"
    continue
  }
  set diode [clock_input_diode $iterm]
  puts "Clock pre-route round $round: [$diode getName] beside $pin"
  lappend moved $diode
}
if {$hop_property eq "NULL"} {
  odb::dbStringProperty_create $block clock_preroute_hop_pins $hop_pins
} else {
  $hop_property setValue $hop_pins
}

# Move the cell whose pin is nearest each violation along its row, and route
# its nets again. The violations seen were the met3 landing of a pin's via
# stack against the grid's via pad under a met4 strap, and a spacing fault
# within one net. Against a pad the cell moves until the pin is 1 um clear of
# the pad's edge, otherwise by at least four sites. The cell goes to the
# nearest free place in its row at that distance or more, with an empty site
# on each side, because the legalizer would otherwise put it back.
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clearance [expr {1 * $dbu}]
proc free_shift {inst shift site_width} {
  set block [$inst getBlock]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set reach [expr {abs($shift) + 60 * $site_width}]
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin]
        || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
      continue
    }
    lappend taken [list [$other_box xMin] [$other_box xMax]]
  }
  set direction [expr {$shift < 0 ? -1 : 1}]
  for {set step [expr {abs($shift)}]} {$step <= $reach} {incr step $site_width} {
    set x0 [expr {[$box xMin] + $direction * $step - $site_width}]
    set x1 [expr {$x0 + $width + 2 * $site_width}]
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        set free 0
        break
      }
    }
    if {$free} {
      return [expr {$direction * $step}]
    }
  }
  return ""
}
dict for {name box} $unresolved {
  if {$box eq ""} {
    puts "Clock pre-route round $round: $name has no wire and no violation"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set nearest ""
  set best ""
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $iterm
      set pin_x $px
    }
  }

  # Find the grid's shapes on the violation's layer within 1 um of it
  set pad_x0 ""
  set pad_x1 ""
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox yMax] < $y - $clearance || [$sbox yMin] > $y + $clearance
            || [$sbox xMax] < $x - $clearance || [$sbox xMin] > $x + $clearance} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set on_layer [expr {$layer in [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]}]
        } else {
          set on_layer [expr {[[$sbox getTechLayer] getName] eq $layer}]
        }
        if {$on_layer} {
          set pad_x0 [expr {$pad_x0 eq "" ? [$sbox xMin] : min($pad_x0, [$sbox xMin])}]
          set pad_x1 [expr {$pad_x1 eq "" ? [$sbox xMax] : max($pad_x1, [$sbox xMax])}]
        }
      }
    }
  }
  if {$pad_x0 ne ""} {
    set left [expr {$pad_x0 - $clearance - $pin_x}]
    set right [expr {$pad_x1 + $clearance - $pin_x}]
    set step [expr {abs($left) < abs($right) ? $left : $right}]
    set step [expr {($step < 0 ? -1 : 1) * int(ceil(abs($step) / double($site_width))) * $site_width}]
    set cause "pad from [format %.2f [expr {$pad_x0 / double($dbu)}]] to [format %.2f [expr {$pad_x1 / double($dbu)}]] um"
  } else {
    set step [expr {($pin_x <= $x ? -4 : 4) * $site_width}]
    set cause "no pad"
  }
  set inst [$nearest getInst]
  set wanted $step
  set step [free_shift $inst $wanted $site_width]
  if {$step eq ""} {
    set step [free_shift $inst [expr {-$wanted}] $site_width]
  }
  if {$step eq ""} {
    puts "Clock pre-route round $round: no free place for [$inst getName] in its row"
    continue
  }
  lassign [$inst getLocation] ix iy
  $inst setLocation [expr {$ix + $step}] $iy
  puts [format "Clock pre-route round %d: %s at (%.2f, %.2f) um on %s, %s, %s moved by %.2f um" \
    $round $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $layer $cause [$inst getName] \
    [expr {$step / double($dbu)}]]
  lappend moved $inst
}

# Give the nets whose pins changed new guides in the next round, and
# legalize the new and moved cells with every other cell in place
set clock_rule [$block findNonDefaultRule clock_double_spacing]
set changed {}
foreach name [concat [dict keys $unresolved] $ringed] {
  dict set changed $name 1
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] eq $clock_rule} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  [$block findNet $name] clearGuides
}
puts "Clock pre-route round $round: [dict size $changed] nets to route globally again: [join [dict keys $changed] {, }]"
clock_preroute_restore
if {[llength $moved]} {
  clock_legalize $moved
  check_placement -verbose
}

# Run another round while nets are left and rounds remain
if {[llength $moved] + $hops && $round < $last_round} {
  orfs_write_db $results/5_1_preroute.odb
  set handle [open $results/5_1_preroute.next w]
  puts $handle [expr {$round + 1}]
  close $handle
  puts "Clock pre-route round $round: [llength $moved] cells changed and $hops inputs ringed, another round follows"
  exit
}
file delete -force $results/5_1_preroute.next
if {[llength $moved] + $hops} {
  utl::warn FLW 33 "Clock pre-route: [dict size $unresolved] nets with violations and [llength $over_inputs]\
    inputs over the antenna ratio after the last round, left to the main route"
}

# Route the other nets around the frozen wiring and give their antennas
# jumpers on those guides. The repairs of slews, loads and hold stay with the
# first round. With the frozen nets' wires out of the timer's view, it read
# -3.36 ns of setup and -0.71 ns of hold here, against -0.28 ns and +0.05 ns
# on the same cells before the pre-route. The antenna repair gives jumpers
# only. Its diode placement crashed here (SIGSEGV in
# RepairAntennas::setDiodeLoc) before the repair renamed the diodes of
# earlier sessions, and this step has not run with diodes since, so the
# first round's diodes stay and the antenna step after the main route adds
# the rest.
clock_preroute_global_route
repair_antennas -iterations 5 -ratio_margin 30 -jumper_only
check_placement -verbose
orfs_write_db $results/5_1_grt.odb
