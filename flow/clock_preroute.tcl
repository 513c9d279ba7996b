# Clock pre-route

# Route the nets above the gates before all others, with met3 as the lowest
# routing layer. The detailed router then reaches each li1 pin through a via
# stack at its access point, inside the cell, and joins the pins on met3 and
# met4 only. With the flow's layers it joins neighbouring pins on met1 and
# met2 whatever the guides or the placement, since it keeps to the guides
# only by routing cell and not by layer (runs/rule1_trials.rst).
#
# The main route must run in a later session. The detailed router keeps its
# model of the design from one call to the next in a session, so a main
# route after the pre-route would use the pre-route's pin access, in which
# the other nets were set aside, and stop with DRT-0218. A later call would
# also remove the wires of nets that were special at the session's first
# call (runs/rule1_preroute.rst).
proc clock_preroute {drc_report {new_guides 0}} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_double_spacing]
  if {$rule eq "NULL"} {
    utl::error FLW 30 "Clock pre-route: no net has the rule clock_double_spacing"
  }

  # Set the other nets aside for the clock nets' own route. Nets frozen in
  # an earlier round are special already and stay in place.
  set clock_nets {}
  set ::clock_preroute_aside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getNonDefaultRule] eq $rule} {
      lappend clock_nets $net
      continue
    }
    lappend ::clock_preroute_aside $net
    $net setSpecial
    $net clearGuides
  }
  puts "Clock pre-route: [llength $clock_nets] nets above the gates to route,\
    [llength $::clock_preroute_aside] nets set aside"

  # Route the clock nets that lost their guides globally again, with the
  # others set aside as well, so that the rest keep the global route step's
  # guides
  if {$new_guides} {
    set kept {}
    foreach net $clock_nets {
      if {[llength [$net getGuides]]} {
        $net setSpecial
        lappend kept $net
      }
    }
    puts "Clock pre-route: [expr {[llength $clock_nets] - [llength $kept]}] nets routed globally again"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -congestion_iterations 30 -verbose
    foreach net $kept {
      $net clearSpecial
    }
  }

  # Drop the access points that the global route step stored. With them
  # in place the router crashed writing its own back while the other nets
  # were set aside (SIGSEGV in dbITerm::setAccessPoint).
  clock_preroute_clear_access

  # Route the clock nets on met3 and met4, with via access up to met3
  file delete -force $drc_report
  set_routing_layers -signal met3-met4
  detailed_route -droute_end_iter 20 -via_access_layer met3 -verbose 1 -output_drc $drc_report
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # Find the nets that the router left with violations, with the box of
  # each net's first violation against the grid, or else of its first
  set unresolved {}
  set grid_faults {}
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set sources {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*srcs:} $line]} {
        set sources [regexp -all -inline {net:\S+} $line]
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x0 y0 x1 y1 layer]} {
        # Keep a net's first violation, or its first against the grid
        set against_grid [expr {"net:VDD" in $sources || "net:VSS" in $sources}]
        foreach source $sources {
          set name [string range $source 4 end]
          if {[$block findNet $name] eq "NULL" || [[$block findNet $name] getNonDefaultRule] ne $rule} {
            continue
          }
          if {![dict exists $unresolved $name] || ($against_grid && ![dict exists $grid_faults $name])} {
            dict set unresolved $name [list $x0 $y0 $x1 $y1 $layer]
          }
          if {$against_grid} {
            dict set grid_faults $name 1
          }
        }
        set sources {}
      }
    }
    close $handle
  }

  # Find the inputs that the routed wires leave over the antenna ratio, with
  # a margin, since these wires stay as they are
  set over_inputs {}
  foreach net $clock_nets {
    if {[dict exists $unresolved [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    dict for {pin share} [clock_pin_ratios $net] {
      set iterm [$block findITerm $pin]
      if {$share > $::env(BGS_PREROUTE_ANTENNA_SHARE) && $iterm ne "NULL"
          && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        puts [format "Clock pre-route: %s on %s at %.2f of its antenna limit" $pin [$net getName] $share]
        lappend over_inputs $iterm
      }
    }
  }
  set over_nets {}
  foreach iterm $over_inputs {
    dict set over_nets [[$iterm getNet] getName] 1
  }

  # Freeze the clean clock nets as special wiring, which the main route
  # leaves in place
  set frozen 0
  foreach net $clock_nets {
    if {[dict exists $unresolved [$net getName]] || [dict exists $over_nets [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    if {[$net getWire] eq "NULL"} {
      dict set unresolved [$net getName] {}
      continue
    }
    clock_preroute_freeze $net
    incr frozen
  }
  puts "Clock pre-route: $frozen nets frozen, [dict size $unresolved] with violations:\
    [join [dict keys $unresolved] {, }]; [dict size $over_nets] over the antenna ratio:\
    [join [dict keys $over_nets] {, }]"
  return [dict create unresolved $unresolved over_inputs $over_inputs]
}

# Freeze a routed net as special wiring. The copies on met3 and met4 are
# widened by the extra spacing of the clock rule, since the router keeps only
# the default spacing to another net's special wiring. The net's own wire is
# kept as a property of the net and removed, because the router clears the
# wires of a special net, and the main route runs in a later session.
proc clock_preroute_freeze {net} {
  set tech [[ord::get_db] getTech]
  set rule [$net getNonDefaultRule]
  set extra [expr {[[$rule getLayerRule [$tech findLayer met3]] getSpacing] \
    - [[$tech findLayer met3] getSpacing]}]
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net FIXED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getName] in {met3 met4}} {
            odb::dbSBox_create $swire $layer [expr {$x + [$box xMin] - $extra}] [expr {$y + [$box yMin] - $extra}] \
              [expr {$x + [$box xMax] + $extra}] [expr {$y + [$box yMax] + $extra}] NONE
          }
        }
        continue
      }
      set layer [$shape getTechLayer]
      set grow [expr {[$layer getName] in {met3 met4} ? $extra : 0}]
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
  }
  odb::dbStringProperty_create $net clock_preroute_wire [clock_preroute_save $wire]
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Return a frozen net to an unrouted ordinary net, for another round
proc clock_preroute_thaw {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set property [odb::dbStringProperty_find $net clock_preroute_wire]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  $net clearSpecial
}

# Bring the nets that the pre-route set aside back
proc clock_preroute_restore {} {
  foreach net $::clock_preroute_aside {
    $net clearSpecial
  }
  set ::clock_preroute_aside {}
}

# Route the other nets globally around the frozen clock wiring, with the
# global route step's settings. The pre-route's access points, worked out
# with via access to met3, are dropped first, so that the main route works
# out its own.
proc clock_preroute_global_route {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbStringProperty_find $net clock_preroute_wire] ne "NULL"} {
      $net clearGuides
    }
  }
  clock_preroute_clear_access
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_iterations 30 -verbose
}

# Clear the pin access points stored in the database. The detailed router
# works out its own again.
proc clock_preroute_clear_access {} {
  set block [ord::get_db_block]
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  foreach master [dict values $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}

# Write a wire as a list of its codes, which clock_preroute_load replays in
# the same order, so that the junction numbers stay valid. The pin codes
# come from the parasitics extraction, which orders the wires.
proc clock_preroute_save {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set codes {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        lappend codes [list path [[$decoder getLayer] getName] [$decoder getWireType] [clock_preroute_rule $decoder]]
      }
      1 {
        lappend codes [list junction [$decoder getJunctionValue] [$decoder getWireType] \
          [clock_preroute_rule $decoder] [[$decoder getLayer] getName]]
      }
      4 {
        lassign [$decoder getPoint] x y
        lappend codes [list point $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y extension
        lappend codes [list point $x $y $extension]
      }
      6 {
        lappend codes [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend codes [list tech_via [[$decoder getTechVia] getName]]
      }
      8 {
        # A patch is stored against the last point
        set shape [$wire getShape [$decoder getJunctionId]]
        lappend codes [list rect [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
          [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]]
      }
      9 {
        lappend codes [list iterm [[$decoder getITerm] getId]]
      }
      10 {
        lappend codes [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
      }
      12 {
        break
      }
      default {
        utl::error FLW 32 "Clock pre-route: wire code $op of [[$wire getNet] getName] not handled"
      }
    }
  }
  return $codes
}

# Tell whether the path that the decoder has just begun carries a rule
proc clock_preroute_rule {decoder} {
  return [expr {[$decoder peek] == 11}]
}

# Rebuild a net's wire from the codes of clock_preroute_save
proc clock_preroute_load {net codes} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach code $codes {
    set values [lassign $code kind]
    switch $kind {
      path {
        lassign $values layer_name type ruled
        set layer [$tech findLayer $layer_name]
        if {$ruled} {
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $values junction type ruled layer_name
        if {$ruled} {
          $encoder newPath $junction $type [$rule getLayerRule [$tech findLayer $layer_name]]
        } else {
          $encoder newPath $junction $type
        }
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        $encoder addVia [$block findVia [lindex $values 0]]
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $values 0]]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        $encoder addITerm [odb::dbITerm_getITerm $block [lindex $values 0]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
    }
  }
  $encoder end
}

# Return the frozen clock nets to ordinary nets with their routed wires
proc clock_preroute_release {} {
  set block [ord::get_db_block]
  set released 0
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net clock_preroute_wire]
    if {$property eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    clock_preroute_load $net [$property getValue]
    odb::dbProperty_destroy $property
    incr released
  }
  if {$released == 0} {
    utl::error FLW 31 "Clock pre-route: no frozen clock nets in the design"
  }
  puts "Clock pre-route: $released frozen clock nets released"
}
