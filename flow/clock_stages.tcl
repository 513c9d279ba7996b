# Core clock stages

# Report each stage of the core clock's tree at the first corner loaded,
# which is the slow one in the flow: cells, the longest net of the stage
# (half-perimeter of its pins), the largest load, and the ranges of delay
# and output slew of the clock's rising edge. An inverter's output carries
# the falling edge then. The current parasitics are used, so the caller
# estimates or reads them first.
proc clock_stage_table {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set scene_name [lindex [sta::scenes] 0]
  set scene [sta::find_scene $scene_name]
  set stages {}
  set inverted 0
  set cells [list [get_cells clock_feed_port_buffer]]
  while {[llength $cells]} {
    set delays {}
    set slews {}
    set wires {}
    set loads {}
    set next {}
    set masters {}
    foreach cell $cells {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock"] 0]
      if {$input eq ""} {
        set input [lindex [get_pins -of_objects $cell -filter "lib_pin_name == A || lib_pin_name == CLK"] 0]
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set in_edge [expr {$inverted ? "fall" : "rise"}]
      set is_inverter [string match *inv* [get_property $cell ref_name]]
      set out_edge [expr {($inverted ^ $is_inverter) ? "fall" : "rise"}]
      lappend delays [expr {[get_property $output arrival_max_$out_edge] - [get_property $input arrival_max_$in_edge]}]
      lappend slews [get_property $output slew_max_$out_edge]
      set net [get_nets -of_objects $output]
      set db_net [sta::sta_to_db_net $net]
      set box [$db_net getTermBBox]
      lappend wires [expr {double([$box dx] + [$box dy]) / $units}]
      lappend loads [$net capacitance $scene max]
      dict incr masters [string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set load [get_cells -of_objects $pin]
        if {[regexp {clkinv|clkbuf|clkdlybuf|sdlclkp} [get_property $load ref_name]]} {
          lappend next $load
        }
      }
    }
    set stage [format "%-30s %5d  %7.0f um  %6.3f pF  %.3f to %.3f ns  %.3f to %.3f ns" \
      [join [lmap {master count} $masters {expr {"$count $master"}}] {, }] [llength $cells] \
      [tcl::mathfunc::max {*}$wires] [expr {[tcl::mathfunc::max {*}$loads] * 1e12}] \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
      [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
    lappend stages $stage
    if {[string match *inv* [get_property [lindex $cells 0] ref_name]]} {
      set inverted [expr {!$inverted}]
    }
    set cells $next
  }
  puts "Clock stages of clk at $scene_name: cells, count, longest net, largest load, delay, output slew"
  foreach stage $stages {
    puts "  $stage"
  }
}

# Report the core clock's sinks: earliest and latest rising arrival at the
# register and SRAM clock pins without derate (the tree skew) and the latest
# with the 5% late derate (the insertion delay), at the first corner loaded
proc clock_sink_summary {} {
  set pins [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"]
  foreach cell [get_cells -filter "ref_name =~ *sram*"] {
    lappend pins [get_pins [get_full_name $cell]/clk0] [get_pins [get_full_name $cell]/clk1]
  }
  foreach late {1.0 1.05} {
    set_timing_derate -late $late
    set_timing_derate -early 1.0
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set figures($late) [list [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals end 1]]
  }
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
  lassign $figures(1.0) earliest latest
  lassign $figures(1.05) - insertion pin
  puts [format "Clock clk sinks: %d, tree skew %.3f ns (%.3f to %.3f), insertion %.3f ns derated at %s" \
    [llength $pins] [expr {$latest - $earliest}] $earliest $latest $insertion $pin]
}
