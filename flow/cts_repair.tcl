# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port
# budgets count from the propagated mean clock arrival. The flow has dropped
# SDC_FILE by this stage, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(BGS_SDC_FILE)
estimate_parasitics -placement

# Report the tree before repair
source flow/clock_report.tcl

# Repair setup and hold at both corners
repair_timing_helper

# Legalize with the padding
source flow/padding.tcl
detailed_placement
check_placement -verbose
global_connect

# Give the trunk nets double spacing on met3 and met4. A trunk net is one
# that drives another cell of the tree (buffer or clock gate); the leaf nets
# that reach only registers and macros keep the default rule.
create_ndr -name clock_trunk -spacing {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"
        || [regexp {clkbuf|clkinv} [[[$iterm getInst] getMaster] getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
      break
    }
  }
}
puts "Clock trunk nets with double spacing: $trunk_nets"

# Report the slack after repair
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Set the capacities for global routing. They stay in the database, and are
# set here rather than at the floorplan so that the placer never reads them.
# The lower capacity on met1 and met2 keeps pin access open near the padded
# flip-flops and the banks' channels.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
