# Antenna diodes on the clock nets above the gates

# These nets run on met3 and met4 only, so a long met3 run into a small
# clock input breaks the antenna ratio (400 on met3 without diffusion), and
# the flow's repair gives them jumpers only. A diode_2 beside the input
# adds 0.43 um2 of diffusion and lifts the limit to about 2,770. It is a pin
# of the net, so the router reaches it through a via stack from met3 like
# the input itself.
source flow/clock_nets.tcl
set ::clock_diode_count 0

# Place a diode against the side of an input's cell nearer the pin, and
# join it to the input's net
proc clock_input_diode {iterm} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  while {[$block findInst clock_diode_$::clock_diode_count] ne "NULL"} {
    incr ::clock_diode_count
  }
  set diode [odb::dbInst_create $block $master clock_diode_$::clock_diode_count]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {$found && 2 * $x < [$box xMin] + [$box xMax]} {
    $diode setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
  } else {
    $diode setLocation [$box xMax] [$box yMin]
  }
  $diode setOrient [$inst getOrient]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$iterm getNet]
  return $diode
}

# Give a diode to the input of every tap and tree cell other than a
# clkinv_8 or clkinv_16, whose inputs have 2.3 and 4.6 um2 of gate area,
# after the balance has sized them. The global routes do not
# foretell these pins' met3 runs: on releases 1.1 and 1.2 two tree inputs
# at 0.07 and 0.10 of the limit on the guides went over it after detailed
# routing, where the router joined them to a longer met3 run. No clkinv_8
# or clkinv_16 input came within 0.6 of its limit, and a diode on each
# input of the tree added 0.06 ns to the insertion delay at ss on the
# placement estimate.
proc clock_tree_diodes {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([string match clock_tap_buffer_* $name] || [string match clock_tree_*_cell $name]
          || [string match clock_root_buffer* $name] || $name eq "clock_feed_south_buffer")} {
      continue
    }
    if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}} {
      clock_input_diode [$inst findITerm A]
      incr count
    }
  }
  puts "Clock diodes: $count tree and tap inputs"
}

# Side-area ratios and limits on met3 and met4 of each input pin of a net
# on its present routes, as a dictionary of pin to layer to a list of
# {ratio limit} pairs in the order of the report
proc clock_pin_antenna {net} {
  utl::redirectStringBegin
  check_antennas -net [$net getName] -verbose
  set report [utl::redirectStringEnd]
  set pins {}
  set pin ""
  set layer ""
  set ratio ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Side area\)} $line -> required]
              && $layer in {met3 met4}} {
      dict update pins $pin layers {
        dict lappend layers $layer [list $ratio $required]
      }
    }
  }
  return $pins
}

# Worst ratio on met3 and met4, as a share of the limit, of each input pin
# of a net
proc clock_pin_ratios {net} {
  set shares {}
  dict for {pin layers} [clock_pin_antenna $net] {
    dict for {layer pairs} $layers {
      foreach pair $pairs {
        lassign $pair ratio required
        if {$required <= 0} {
          continue
        }
        set share [expr {$ratio / $required}]
        if {![dict exists $shares $pin] || [dict get $shares $pin] < $share} {
          dict set shares $pin $share
        }
      }
    }
  }
  return $shares
}

# Side-area ratio and limit of one input on met3 and met4, as a dictionary
# of layer to ratio and limit, the last the report gives for each layer
proc clock_pin_layers {net pin} {
  set layers {}
  set pins [clock_pin_antenna $net]
  if {[dict exists $pins $pin]} {
    dict for {layer pairs} [dict get $pins $pin] {
      dict set layers $layer [lindex $pairs end]
    }
  }
  return $layers
}

# Find each input on the nets above the gates whose ratio on the global
# routes is over the given share of its limit, its diodes counted. On
# releases 1.1 and 1.2 no gate input on a tap net over a fifth of its limit
# grew by more than 1.24 times from the guides to the detailed route, so
# half the limit leaves room. A tap input that has a diode gets another
# one here where its met3 run is that long (clock_tap_buffer_117 of
# release 1.2, a clkbuf_8 at 6.8 times the limit without a diode).
proc clock_upper_inputs {share} {
  set block [ord::get_db_block]
  set inputs {}
  foreach net [clock_upper_nets] {
    dict for {pin value} [clock_pin_ratios $net] {
      set iterm [$block findITerm $pin]
      if {$value <= $share || $iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      puts [format "Clock diodes: %s on %s at %.2f of the limit" $pin [$net getName] $value]
      lappend inputs $iterm
    }
  }
  puts "Clock diodes: [llength $inputs] inputs on the nets above the gates"
  return $inputs
}

# Legalize new cells with every other cell held in place
proc clock_legalize {insts} {
  set block [ord::get_db_block]
  set new {}
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
