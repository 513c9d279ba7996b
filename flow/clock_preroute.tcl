# Clock pre-route

# Route the nets above the gates before all others, with met3 as the lowest
# routing layer. The detailed router then reaches each li1 pin through a via
# stack at its access point, inside the cell, and joins the pins on met3 and
# met4 only. With the flow's layers it joins neighbouring pins on met1 and
# met2 whatever the guides or the placement, since it keeps to the guides
# only by routing cell and not by layer (runs/rule1_trials.rst).
proc clock_preroute {drc_report} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_double_spacing]
  if {$rule eq "NULL"} {
    utl::error FLW 30 "Clock pre-route: no net has the rule clock_double_spacing"
  }

  # Set the other nets aside for the clock nets' own route
  set clock_nets {}
  set aside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getNonDefaultRule] eq $rule} {
      lappend clock_nets $net
      continue
    }
    lappend aside $net
    $net setSpecial
    $net clearGuides
  }
  puts "Clock pre-route: [llength $clock_nets] nets above the gates, [llength $aside] nets set aside"

  # Drop the access points that the global route step stored. With them
  # in place the router crashed writing its own back while the other nets
  # were set aside (SIGSEGV in dbITerm::setAccessPoint).
  clock_preroute_clear_access

  # Route the clock nets on met3 and met4, with via access up to met3
  file delete -force $drc_report
  set_routing_layers -signal met3-met4
  detailed_route -droute_end_iter 20 -via_access_layer met3 -verbose 1 -output_drc $drc_report
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # Find the nets that the router left with violations
  set unresolved {}
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach source [regexp -all -inline {net:\S+} $line] {
          dict set unresolved [string range $source 4 end] 1
        }
      }
    }
    close $handle
  }

  # Freeze the clean clock nets as special wiring, which the main route
  # leaves in place. The copies on met3 and met4 are widened by the extra
  # spacing of the clock rule, since the router keeps only the default
  # spacing to another net's special wiring. The nets' own wires are
  # detached meanwhile, because the router clears the wires of a special
  # net.
  set tech [[ord::get_db] getTech]
  set extra [expr {[[$rule getLayerRule [$tech findLayer met3]] getSpacing] \
    - [[$tech findLayer met3] getSpacing]}]
  set frozen 0
  set rerouted {}
  set ::clock_preroute_wires {}
  foreach net $clock_nets {
    if {[dict exists $unresolved [$net getName]]} {
      lappend rerouted [$net getName]
      odb::dbWire_destroy [$net getWire]
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend rerouted [$net getName]
      continue
    }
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
    $net setSpecial
    $wire detach
    lappend ::clock_preroute_wires [list $net $wire]
    incr frozen
  }

  # Bring the other nets back and route them globally again around the
  # frozen clock wiring. Guides saved before the pre-route and written back
  # left the nets that the repairs before it had changed without guides to
  # some of their pins (DRT-0215, DRT-0218), so the global route is redone.
  foreach net $aside {
    $net clearSpecial
  }
  foreach net $clock_nets {
    if {[$net isSpecial]} {
      $net clearGuides
    }
  }
  # Drop the access points of the pre-route, which reach no signal pin, so
  # that the global route works out its own for the main route (DRT-0218)
  clock_preroute_clear_access
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_iterations 30 -allow_congestion -verbose

  puts "Clock pre-route: $frozen nets frozen, [llength $rerouted] left to the main route: [join $rerouted {, }]"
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

# Return the frozen clock nets to ordinary nets with their routed wires
proc clock_preroute_release {} {
  if {![info exists ::clock_preroute_wires]} {
    utl::error FLW 31 "Clock pre-route: no frozen clock nets in this session"
  }
  foreach entry $::clock_preroute_wires {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  puts "Clock pre-route: [llength $::clock_preroute_wires] frozen clock nets released"
}
