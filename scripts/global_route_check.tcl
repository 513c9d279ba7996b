# Global route check of a placed database
#
# Run as: ODB=X.odb REPORT=X.rpt openroad -exit scripts/global_route_check.tcl
# The placed database is routed globally with the flow's settings and no
# overflow allowance, with ideal clocks at the slow corner. Where overflow
# stops the route, a second route with the allowance gives the wires for the
# timing and bank pin figures, and the check fails.

# Read the placed design
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(ODB)
read_sdc [file rootname $::env(ODB)].sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Report the slack on the placement estimate
estimate_parasitics -placement
puts "global_route_check: placement estimate"
report_worst_slack -max
report_tns -max

# Route as the flow does, without the allowance
set_routing_layers -clock met3-met4
set_routing_layers -signal met1-met4
source flow/global_route_setup.tcl
pin_access
set failed [catch {global_route -congestion_report_file $::env(REPORT) -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose} message]
if {$failed} {
  puts "global_route_check: FAIL, global route stopped: $message"
  global_route -allow_congestion -congestion_iterations 30 -verbose
} else {
  puts "global_route_check: global route finished with no overflow"
}

# Report the slack on the global routes
estimate_parasitics -global_routing
puts "global_route_check: global route estimate"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Report the worst slew and net load at the bank pins
foreach pattern {dout1* din0* addr0* addr1*} {
  set worst_slew {0 -}
  set worst_load {0 -}
  foreach pin [get_pins -hierarchical */u_macro/$pattern] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*[0-9.]+-?([0-9.]*)} $text -> load] || $load eq ""} {
      regexp {Total capacitance:\s*([0-9.]+)} $text -> load
    }
    if {$load > [lindex $worst_load 0]} {
      set worst_load [list $load [get_full_name $pin]]
    }
  }
  puts [format "global_route_check: %-7s worst slew %.3f ns at %s, worst net load %.1f fF at %s" \
    [string trimright $pattern *] [lindex $worst_slew 0] [lindex $worst_slew 1] \
    [expr {1000 * [lindex $worst_load 0]}] [lindex $worst_load 1]]
}
puts "global_route_check: [sta::max_slew_violation_count] pins over slew, [sta::max_capacitance_violation_count] over capacitance"

if {$failed} {
  exit 1
}
