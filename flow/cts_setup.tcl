# Clock tree stage setup

# Pad the flip-flops and large cells before this step's legalization
source flow/padding.tcl

# Estimate clock wires on met3 across and met4 up and down, where they are
# routed. The platform's met3 alone, or met4 alone as in release 1.0, put
# the tree 0.5 ns earlier than its global routes (runs/clock_tree.rst).
set_wire_rc -clock -layers {met3 met4}

# Build both clock trees by script from the legal placement
source flow/clock_tree.tcl

# Keep the flow's tree builder off the built trees. It would buffer the
# port nets and the gated nets again, and the trees would lose the stage
# structure that balances them.
if {[info commands ::clock_tree_synthesis_stock] eq ""} {
  rename ::clock_tree_synthesis ::clock_tree_synthesis_stock
  proc ::clock_tree_synthesis {args} {
    puts "Clock trees built by flow/clock_tree.tcl; the tree builder is not run"
  }
}

# Keep the flow's inverter cloning off too. It would copy each of the tree's
# inverters next to each of its loads and remove the tree's levels.
if {[info commands ::repair_clock_inverters_stock] eq ""} {
  rename ::repair_clock_inverters ::repair_clock_inverters_stock
  proc ::repair_clock_inverters {args} {
    puts "Clock trees built by flow/clock_tree.tcl; the inverters are not cloned"
  }
}
