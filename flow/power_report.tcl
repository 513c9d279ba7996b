# Gelnhausen-BGS power from the workload
set out $::env(BGS_POWER_OUT)

# Read the routed database and the typical views
read_db $::env(BGS_POWER_ODB)
foreach library $::env(BGS_POWER_LIBS) {
  read_liberty $library
}

# Extract at the typical corner
define_process_corner -ext_model_index 0 tt
extract_parasitics -ext_model_file $::env(BGS_POWER_RCX_RULES)
write_spef $out/6_final_tt.spef

# Apply the functional constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(BGS_POWER_SDC)
read_spef $out/6_final_tt.spef

# Annotate the activity of the window
# The activity is read as VCD because read_saif cannot parse the '/' in the
# flat netlist's instance names, escaped or not.
read_vcd -scope $::env(BGS_POWER_SCOPE) $::env(BGS_POWER_VCD)
report_activity_annotation > $out/annotation.rpt
report_activity_annotation -report_unannotated > $out/unannotated.rpt

# Report the design and every instance
report_power -digits 6 > $out/power.rpt
report_power -digits 6 -format json -instances [get_cells *] > $out/instances.json

# List every instance with its master and kind
set handle [open $out/instances.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $handle "[$inst getName]\t[$master getName]\t[$master getType]"
}
close $handle

# List the instances that drive only clock nets
# These are the clock buffers, inverters and gates, which report_power counts
# as its clock group, so their switching power holds the clock nets.
set outputs {}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  dict lappend outputs [get_full_name [get_cells -of_objects $pin]] [sta::is_clock $pin]
}
set handle [open $out/clock_cells.txt w]
set count 0
dict for {name flags} $outputs {
  if {0 ni $flags} {
    puts $handle $name
    incr count
  }
}
close $handle
puts "power_report: $count clock cells of [dict size $outputs] cells with outputs"
puts "power_report: reports written to $out"
