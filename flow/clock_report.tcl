# Clock tree report

# Write insertion delay and skew of both clocks at the slow corner
set clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
puts "Clock tree report: $clock_report"
report_clock_latency -scenes slow > $clock_report
report_clock_skew -setup -scenes slow >> $clock_report

# Name the farthest register of clk (largest x + y) and the latest one
set farthest ""
set farthest_reach -1
set latest ""
set latest_arrival -1
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  if {$x + $y > $farthest_reach} {
    set farthest_reach [expr {$x + $y}]
    set farthest $pin
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest $pin
  }
}
set file [open $clock_report a]
set units [[ord::get_db_block] getDbUnitsPerMicron]
puts $file "Farthest clk register (largest x + y, [expr {$farthest_reach / $units}] um):\
  [get_full_name $farthest], arrival [get_property $farthest arrival_max_rise] ns at the slow corner"
puts $file "Latest clk register: [get_full_name $latest], arrival $latest_arrival ns at the slow corner"
close $file
exec cat $clock_report

# Report the core clock's stages on the placement's estimate
source flow/clock_stages.tcl
clock_stage_table
clock_sink_summary
