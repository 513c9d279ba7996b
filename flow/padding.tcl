# Placement padding

# Find the flip-flops and the cells with five or more signal pins
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set flip_flop 0
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$lib_cell ne ""} {
      foreach arc_set [lindex [get_timing_edges -of_objects $lib_cell] 0] {
        if {[$arc_set role] eq "Reg Clk to Q"} {
          set flip_flop 1
        }
      }
    }
    if {$flip_flop || $signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}

# Pad one site on each side
puts "Padding [llength $padded_masters] masters by one site on each side"
set_placement_padding -masters $padded_masters -left 1 -right 1

# Pad the tie cell, which breaks npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
