# Bank input drivers

# Give a bank input a buffer of its own in front of the pin when its driver
# is farther than BGS_BANK_PIN_REACH (um) and lies behind the pin's edge, or
# the pin is on a side edge. Such a wire runs past the bank on met4 in a
# channel, and the pin's 0.06 um2 of gate takes only the length that a
# driver's diffusion close by allows. Inputs driven from the band that their
# edge faces are reached on met3 with a short met4 drop and keep their
# drivers, since buffering them as well left the global route with overflow
# at the banks' read edges.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(BGS_BANK_PIN_REACH) * $units}]
set buffer_cell $::env(BGS_BANK_PIN_BUFFER)

# Keep the buffers out of the routing cell row that a bank edge cuts, and
# stagger them over three rows so that neighbouring pins' buffers do not
# crowd one row
set edge_offsets {14.0 24.0 34.0}
set side_offset 8.0

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_centre $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

# Collect the far inputs by bank and edge
set far_pins [dict create]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # Leave the banks' clock pins to the tree
    set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      continue
    }
    set driver [driver_centre $net]
    if {$driver eq ""} {
      continue
    }
    lassign [pin_centre $iterm] x y
    lassign $driver driver_x driver_y
    set pin_box [$iterm getBBox]
    if {[$pin_box yMax] >= [$box yMax]} {
      set edge north
      set behind [expr {$driver_y < [$box yMax]}]
    } elseif {[$pin_box yMin] <= [$box yMin]} {
      set edge south
      set behind [expr {$driver_y > [$box yMin]}]
    } elseif {[$pin_box xMin] <= [$box xMin]} {
      set edge west
      set behind 1
    } else {
      set edge east
      set behind 1
    }
    if {!$behind || abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      incr kept
      continue
    }
    dict lappend far_pins [list [$inst getName] $edge] [list $x $y $iterm]
  }
}

# Place one buffer in front of each far pin
set count 0
dict for {key pins} $far_pins {
  lassign $key bank edge
  set box [[$block findInst $bank] getBBox]
  set index 0
  foreach pin [lsort -integer -index [expr {$edge in {north south} ? 0 : 1}] $pins] {
    lassign $pin x y iterm
    set offset [expr {round([lindex $edge_offsets [expr {$index % 3}]] * $units)}]
    switch $edge {
      north {set y [expr {[$box yMax] + $offset}]}
      south {set y [expr {[$box yMin] - $offset}]}
      west {set x [expr {[$box xMin] - round($side_offset * $units)}]}
      east {set x [expr {[$box xMax] + round($side_offset * $units)}]}
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($units)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($units)}]
    set load [get_pins "$bank/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $buffer_cell -load_pins $load -location [list $x $y] -buffer_name bank_input
    incr index
    incr count
  }
}
puts "Bank inputs: $count buffered, $kept left on their drivers"
