# Hand-off views of one corner

# Read the kit's Liberty of the corner, so that no view mixes two corners
set corner $::env(BGS_CORNER)
set handoff $::env(BGS_HANDOFF_DIR)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_rules [dict create slow max fast min]
puts "Hand-off views at the $corner corner in $handoff"
read_liberty $kit_lib/[dict get $corner_libs $corner]
read_liberty $::env(BGS_MACRO_LIB)
read_db $::env(BGS_FINAL_ODB)

# Write the abstract once, with the slow corner. Its obstructions are the
# shapes themselves, since the default bloat covers all of met4 and would
# close the tracks that are reserved for the chip's routes.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $handoff/bgs.lef
  puts "Wrote $handoff/bgs.lef"
}

# Extract with the kit's rules of the corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $handoff/bgs_$corner.spef
read_spef $handoff/bgs_$corner.spef
puts "Wrote $handoff/bgs_$corner.spef"

# Read the functional constraints on the built tree. The model leaves the
# input drivers out, since the chip top gives its own, and a driver on the
# clock port would be counted into every arc.
set ::clock_tree_built 1
read_sdc flow/bgs_func.sdc
set_drive 0 [all_inputs]
write_timing_model -library_name bgs_$corner -cell_name bgs $handoff/bgs_$corner.lib
puts "Wrote $handoff/bgs_$corner.lib"
