# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the met4 straps midway between reserved tracks
# Reserved tracks lie at 0.46 um + k * 3.68 um from the die origin, while
# stripe offsets count from the core origin. With a pitch of eight reserved
# pitches, VSS lands half a pitch from VDD on the same phase.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($units)}]
set reserved_pitch 3.68
set met4_width 1.6
set met4_pitch [expr {8 * $reserved_pitch}]
set met4_centre [expr {0.46 + $reserved_pitch / 2}]
set met4_offset [expr {fmod($met4_centre - $core_x + 4 * $reserved_pitch, $reserved_pitch) + $reserved_pitch}]
puts "met4 straps: pitch $met4_pitch um, offset $met4_offset um from the core at x = $core_x um"

# Core grid, with the block's supply pins on met5
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary

# Give each end row beside the bank rows the net that the straps miss there
# An end row is narrower than the strap pitch, so the periodic straps leave
# one net out of it, and pdngen's channel repair then adds that net's strap
# centred in the row, on a reserved track. The missing strap is added here
# instead, on the nearest free position between reserved tracks.
set bank_halo 2.0
set bank_x0 {}
set bank_x1 {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_x0 [expr {[[$inst getBBox] xMin] / double($units)}]
    lappend bank_x1 [expr {[[$inst getBBox] xMax] / double($units)}]
  }
}
set core_x1 [expr {[[[ord::get_db_block] getCoreArea] xMax] / double($units)}]
set end_rows [list \
  west $core_x [expr {[tcl::mathfunc::min {*}$bank_x0] - $bank_halo}] \
  east [expr {[tcl::mathfunc::max {*}$bank_x1] + $bank_halo}] $core_x1]
set half [expr {$met4_width / 2}]
foreach {side x0 x1} $end_rows {
  set slots {}
  for {set k [expr {int(ceil(($x0 + $half - $met4_centre) / $reserved_pitch))}]} \
      {$met4_centre + $k * $reserved_pitch + $half <= $x1} {incr k} {
    lappend slots [expr {$met4_centre + $k * $reserved_pitch}]
  }
  set taken {}
  foreach net {VSS VDD} shift [list 0 [expr {$met4_pitch / 2}]] {
    foreach x $slots {
      set phase [expr {fmod($x - $core_x - $met4_offset - $shift + 100 * $met4_pitch, $met4_pitch)}]
      if {abs($phase) < 0.01 || abs($phase - $met4_pitch) < 0.01} {
        dict set taken $net $x
      }
    }
  }
  foreach net {VSS VDD} {
    if {[dict exists $taken $net]} {
      continue
    }
    set best {}
    foreach x $slots {
      set clear 1
      dict for {other used} $taken {
        if {abs($x - $used) < $reserved_pitch - 0.01} {
          set clear 0
        }
      }
      if {$clear} {
        set best $x
        break
      }
    }
    if {$best eq ""} {
      error "no free met4 strap position for $net in the $side end row ($x0 to $x1 um)"
    }
    dict set taken $net $best
    puts "met4 end-row strap: $net at x = [format %.2f $best] um in the $side end row"
    add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch \
      -offset [expr {$best - $core_x}] -number_of_straps 1 -nets $net
  }
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Bank grid: the met5 straps cross each bank and drop onto its met4 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}
