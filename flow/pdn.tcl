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
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Bank grid: the met5 straps cross each bank and drop onto its met4 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}
