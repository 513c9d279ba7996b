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
set ::clock_preroute_watch {}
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
  set over_layers {}
  foreach net $clock_nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$pin in $::clock_preroute_watch} {
        puts "Clock pre-route: $pin on its routed wire at [clock_layer_text [clock_pin_layers $net $pin]]"
      }
    }
    if {[dict exists $unresolved [$net getName]]} {
      continue
    }
    dict for {pin share} [clock_pin_ratios $net] {
      set iterm [$block findITerm $pin]
      if {$share > $::env(BGS_PREROUTE_ANTENNA_SHARE) && $iterm ne "NULL"
          && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        set layers [clock_pin_layers $net $pin]
        puts [format "Clock pre-route: %s on %s at %.2f of its antenna limit (%s)" $pin [$net getName] $share \
          [clock_layer_text $layers]]
        lappend over_inputs $iterm
        dict set over_layers $pin $layers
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
  return [dict create unresolved $unresolved over_inputs $over_inputs over_layers $over_layers]
}

# Side-area ratio and limit by layer as text for the log
proc clock_layer_text {layers} {
  set parts {}
  dict for {layer values} $layers {
    lappend parts "[lindex $values 0] of [lindex $values 1] on $layer"
  }
  return [join $parts ", "]
}

# Block met3 in a ring around an input's cell and the diodes of its net
# nearby, so that the router leaves them on met4 and only the met3 inside
# the ring is joined to the gate. The ring keeps 1.5 um clear of every cell
# with a clock pin, since with the ring against the cells the router left
# met3 spacing faults to it. Return the blockages, which the caller removes
# after the route.
proc clock_preroute_hop_ring {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set met3 [[[ord::get_db] getTech] findLayer met3]
  set reach [expr {10 * $dbu}]
  set gap [expr {round(1.5 * $dbu)}]
  set width [expr {2 * $dbu}]
  set box [[$iterm getInst] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach other [[$iterm getNet] getITerms] {
    set cell [$other getInst]
    set cell_box [$cell getBBox]
    if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"
        && [$cell_box xMax] > $x0 - $reach && [$cell_box xMin] < $x1 + $reach
        && [$cell_box yMax] > $y0 - $reach && [$cell_box yMin] < $y1 + $reach} {
      set x0 [expr {min($x0, [$cell_box xMin])}]
      set y0 [expr {min($y0, [$cell_box yMin])}]
      set x1 [expr {max($x1, [$cell_box xMax])}]
      set y1 [expr {max($y1, [$cell_box yMax])}]
    }
  }
  set x0 [expr {$x0 - $gap}]
  set y0 [expr {$y0 - $gap}]
  set x1 [expr {$x1 + $gap}]
  set y1 [expr {$y1 + $gap}]

  # Take in every cell with a pin on a net above the gates that the ring
  # would cover, since that pin's via stack lands on met3
  set rule [[$iterm getNet] getNonDefaultRule]
  set cells {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      foreach other [$net getITerms] {
        dict set cells [[$other getInst] getName] [$other getInst]
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach cell [dict values $cells] {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] <= $x0 - $width - $gap || [$cell_box xMin] >= $x1 + $width + $gap
          || [$cell_box yMax] <= $y0 - $width - $gap || [$cell_box yMin] >= $y1 + $width + $gap
          || ([$cell_box xMin] >= $x0 + $gap && [$cell_box xMax] <= $x1 - $gap
              && [$cell_box yMin] >= $y0 + $gap && [$cell_box yMax] <= $y1 - $gap)} {
        continue
      }
      set x0 [expr {min($x0, [$cell_box xMin] - $gap)}]
      set y0 [expr {min($y0, [$cell_box yMin] - $gap)}]
      set x1 [expr {max($x1, [$cell_box xMax] + $gap)}]
      set y1 [expr {max($y1, [$cell_box yMax] + $gap)}]
      set grown 1
    }
  }
  set ring {}
  foreach bar [list \
      [list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] $y0] \
      [list [expr {$x0 - $width}] $y1 [expr {$x1 + $width}] [expr {$y1 + $width}]] \
      [list [expr {$x0 - $width}] $y0 $x0 $y1] \
      [list $x1 $y0 [expr {$x1 + $width}] $y1]] {
    lappend ring [odb::dbObstruction_create $block $met3 {*}$bar]
  }
  puts [format "Clock pre-route: met3 ring around %s/%s, inside (%.2f, %.2f) to (%.2f, %.2f) um" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  return $ring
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
  set codes [clock_preroute_save $wire]
  set stored [clock_preroute_stored $wire]
  odb::dbWire_destroy $wire

  # Copy the patches too, which the path iterator leaves out. The router
  # writes each one after a point of its own.
  foreach code $codes {
    set values [lassign $code kind]
    switch $kind {
      path {
        set layer [$tech findLayer [lindex $values 0]]
      }
      junction {
        set layer [$tech findLayer [lindex $values 3]]
      }
      point {
        lassign $values x y
      }
      rect {
        lassign $values x0 y0 x1 y1
        set grow [expr {[$layer getName] in {met3 met4} ? $extra : 0}]
        odb::dbSBox_create $swire $layer [expr {$x + $x0 - $grow}] [expr {$y + $y0 - $grow}] \
          [expr {$x + $x1 + $grow}] [expr {$y + $y1 + $grow}] NONE
      }
    }
  }

  # Rebuild the wire once to check the round trip, then keep only its codes
  clock_preroute_rebuild $net $codes $stored
  odb::dbWire_destroy [$net getWire]
  odb::dbStringProperty_create $net clock_preroute_wire $codes
  odb::dbStringProperty_create $net clock_preroute_stored $stored
  $net setSpecial
}

# Return a wire's stored codes and data, which fix the layer and box of
# every segment, via and patch
proc clock_preroute_stored {wire} {
  set stored {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend stored [$wire getOpcode $index] [$wire getData $index]
  }
  return $stored
}

# Rebuild a net's wire from its codes, and stop unless the new wire stores
# exactly the codes and data of the routed one. The patches that the router
# adds for minimum area were once lost here.
proc clock_preroute_rebuild {net codes stored} {
  clock_preroute_load $net $codes
  if {[clock_preroute_stored [$net getWire]] ne $stored} {
    utl::error FLW 36 "Clock pre-route: the rebuilt wire of [$net getName] differs from its routed wire"
  }
}

# Return a frozen net to an unrouted ordinary net, for another round
proc clock_preroute_thaw {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach name {clock_preroute_wire clock_preroute_stored} {
    set property [odb::dbStringProperty_find $net $name]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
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
        # Read a patch's four offsets from the wire's data at its own code,
        # since the decoder gives them only through reference arguments
        set index [$decoder getJunctionId]
        lappend codes [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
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
    set stored [odb::dbStringProperty_find $net clock_preroute_stored]
    if {$stored eq "NULL"} {
      utl::error FLW 37 "Clock pre-route: [$net getName] has no stored wire to check"
    }
    clock_preroute_rebuild $net [$property getValue] [$stored getValue]
    odb::dbProperty_destroy $property
    odb::dbProperty_destroy $stored
    incr released
  }
  if {$released == 0} {
    utl::error FLW 31 "Clock pre-route: no frozen clock nets in the design"
  }
  puts "Clock pre-route: $released frozen clock nets released"
}
