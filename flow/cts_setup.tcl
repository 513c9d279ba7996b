# Clock tree stage setup

# Pad the flip-flops and large cells before this step's legalization
source flow/padding.tcl

# Estimate clock wires on met4, where they are routed, rather than on the
# platform's met5
set_wire_rc -clock -layer met4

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
