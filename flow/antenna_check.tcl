# Antenna count after global routing

# Count the antennas of the global routes, before their repair
set antenna_report $::env(REPORTS_DIR)/grt_antennas_before_repair.log
check_antennas -report_file $antenna_report

# List the clock nets over the ratio. The repair gives them jumpers only, so
# each of these needs a shorter net or a layer change near its loads.
set clock_net_names {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_net_names [string map {\\ {}} [$net getName]] 1
}
set clock_violations {}
set report [open $antenna_report]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> name]} {
    set name [string map {\\ {}} $name]
    if {[dict exists $clock_net_names $name]} {
      lappend clock_violations $name
    }
  }
}
close $report
puts "Antenna check: [llength $clock_violations] clock nets over the ratio on the global routes"
foreach name $clock_violations {
  puts "  $name"
}

# Report the core clock's stages on the global routes
estimate_parasitics -global_routing
source flow/clock_stages.tcl
clock_stage_table
clock_sink_summary
