# Placed timing report

# Connect the supplies of the buffers that repair added
global_connect

# Write the slack of each corner with the placement's wire estimate
set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "Placed timing report: $report"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
}
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report

# Detail the worst setup path of each group at the slow corner
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 1 >> $report

# Electrical limits: counts, then the worst pin of each
# The fanout count is left out, because it crashes OpenSTA when the SDC
# sets no fanout limit.
set violations [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
set file [open $report a]
puts $file "Electrical limit violations: $violations"
close $file
report_check_types -max_slew -max_capacitance >> $report
