# Hand-off views of one corner

# Read the kit's Liberty of this corner alone. With several corners in one
# session the fast model gets the slow clock-to-output.
set corner $::env(BGS_CORNER)
set handoff $::env(BGS_HANDOFF_DIR)
set work $::env(BGS_HANDOFF_WORK)
set extraction_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
puts "handoff: $corner views in $handoff"
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(BGS_MACRO_LIB)
read_db $::env(BGS_FINAL_ODB)

# Extract with the kit's rules of the corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $extraction_rules $corner].calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $handoff/bgs_$corner.spef
read_spef $handoff/bgs_$corner.spef
puts "handoff: wrote $handoff/bgs_$corner.spef with [file tail $rules]"

# Drop the input drivers from the functional constraints. The model would
# otherwise count the driver of the clock port into every arc, and the chip
# top gives its own drivers.
set source [open flow/bgs_func.sdc]
set constraints [read $source]
close $source
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
if {$dropped == 0} {
  error "flow/bgs_func.sdc has no set_driving_cell to drop"
}
set model_sdc $work/bgs_func_$corner.sdc
set sink [open $model_sdc w]
puts -nonewline $sink $constraints
close $sink
set ::clock_tree_built 1
read_sdc $model_sdc

# Write the model
write_timing_model -library_name bgs_$corner -cell_name bgs $work/bgs_$corner.lib
set clk_arrival [format %.3f [mean_clock_arrival clk]]

# Report the core clock's stages on the extracted wires of the slow corner
if {$corner eq "ss_100C_1v60"} {
  source flow/clock_stages.tcl
  clock_stage_table
}
set pclk_arrival [format %.3f [mean_clock_arrival pclk]]
puts "handoff: mean clock arrival at the registers, clk $clk_arrival ns, pclk $pclk_arrival ns"

# Declare the supplies as power pins and add the caveats of the model.
# write_timing_model leaves the cell's area without its semicolon, which
# stricter readers than OpenSTA reject.
set source [open $work/bgs_$corner.lib]
set model [read $source]
close $source
regsub {(\n\s*area\s*:\s*[0-9.]+)[ \t]*\n} $model "\\1;\n" model
set supplies 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern [string map [list NET $net] {pin\("NET"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
  set declaration "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
  incr supplies [regsub $pattern $model $declaration model]
}
if {$supplies != 2} {
  error "the model of $corner has no plain VDD and VSS pins to declare as supplies"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> volts]} {
  error "the model of $corner has no nom_voltage"
}
regsub {nom_voltage\s*:\s*[0-9.]+;} $model "&\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" model
if {$corner eq "tt_025C_1v80"} {
  set macro_note "The SRAM macro's own Liberty view is typical, as this corner is."
} else {
  set macro_note "The SRAM macro has a typical Liberty view only, so every arc through a
macro is an estimate at this corner."
}
set header "/*
Gelnhausen-BGS timing model at $corner

Written by write_timing_model from the functional constraints without input
drivers (scan_en and test_mode held at 0), on parasitics extracted with
[file tail $rules]. The clock insertion delay is inside the arcs.
$macro_note The macro's arcs carry the 10% derate
of the constraints.

The port budgets count from the mean clock arrival at the block's registers,
which is $clk_arrival ns for clk and $pclk_arrival ns for pclk at this corner.
*/
"
set sink [open $handoff/bgs_$corner.lib w]
puts -nonewline $sink $header$model
close $sink
puts "handoff: wrote $handoff/bgs_$corner.lib"
