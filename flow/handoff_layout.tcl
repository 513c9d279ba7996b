# Hand-off netlist and raw abstract

set handoff $::env(BGS_HANDOFF_DIR)
set work $::env(BGS_HANDOFF_WORK)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(BGS_MACRO_LIB)
read_db $::env(BGS_FINAL_ODB)

# Write the netlist with supply pins, physical cells included
write_verilog -include_pwr_gnd $handoff/bgs_pg.v
puts "handoff: wrote $handoff/bgs_pg.v"

# Write the abstract with one obstruction for each shape. flow/abstract_lef.py
# keeps its pins and replaces the obstructions.
write_abstract_lef -bloat_factor 0 $work/bgs_raw.lef
puts "handoff: wrote $work/bgs_raw.lef"
