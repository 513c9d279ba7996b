# Synthesis with clock gating

# Gate each group of flip-flops that shares a clock and an enable, ahead of
# the flip-flop mapping of the flow's synthesis script. The gate's test
# enable is tied low here and joined to scan_en after the floorplan. Groups
# under four flip-flops keep their enable multiplexers, since a gate and its
# leaf buffer would cost more than the multiplexers save.
yosys -import
rename dfflibmap dfflibmap_stock
proc dfflibmap {args} {
  clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
  dfflibmap_stock {*}$args
}

# Run the flow's own synthesis
source $::env(SCRIPTS_DIR)/synth.tcl
