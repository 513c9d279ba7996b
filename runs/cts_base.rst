Clock tree of the first pass
============================

The first pass to layout built the core clock's tree three ways, each from
the placement with stitched scan chains, and kept the third. Every figure is
at the slow corner with the placement's wire estimate, read from
``4_cts_clock.rpt`` and the CTS log. The SRAM has a typical view only, so the
macros' clock pins are estimates. Sign-off has not been run on any of them.

Stock tree
----------

``clock_tree_synthesis`` with clkbuf_16 at the root and in the tree put its
root buffer in the middle of the sinks. The clock port's driver (the SDC's
buf_2) then carried 0.48 pF of wire alone::

     2    0.48    3.59    2.65    2.65 ^ clk (in)
     1    0.08    0.21    1.19    3.84 ^ delaybuf_49_clk/X (sky130_fd_sc_hd__clkbuf_16)

The builder also balanced the ungated registers and the SRAM clock pins
against the gated branches with chains of six to eight delay buffers, so the
nearest register was 6.36 ns from the port and the SRAMs 9.06 ns::

       6.36   9.06 latency
              2.70 skew

A clkbuf_16 inserted at the port after the tree took 2.2 ns off every sink
(4.13 to 6.60 ns, skew 2.47 ns), and the delay chains stayed.

Built trunk
-----------

``flow/clock_trunk.tcl`` now places the trunk of the floorplan after global
placement, so that legalization places its buffers: two clkbuf_16 at the
port, two at the west end of the middle band, four at its centre, and a
clkbuf_16 tap in each lane's slice, with a tap for the south band fed from
the west stage. Each sink of the port moves to the tap of its slice. The
clock gates of the middle band hang on the centre stage beside the taps, as
sdlclkp_4, since the trees below them are a stage deeper than a tap's. The
tree builder then builds below the taps, the eight gated clocks and pclk
only (``-clk_nets``). A second ``clock_tree_synthesis`` in one session stops
in characterization (CTS-0065), so the trunk must exist before the flow's
own call.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, min to max (ns)
     - Skew (ns)
     - Farthest register, arrival (ns)
     - Hold buffers
     - WNS / hold after repair (ns)
   * - stock
     - 6.36 to 9.06
     - 2.70
     - ``u_drain/hist_data[118]``, 7.21
     - 776
     - -0.01 / +0.15
   * - stock, buffer at the port
     - 4.13 to 6.60
     - 2.47
     - ``u_drain/hist_data[118]``, 4.75
     - 596
     - +0.05 / +0.15
   * - built trunk
     - 2.93 to 4.61
     - 1.68
     - ``u_drain/hist_data[117]``, 4.43
     - 397
     - +0.02 / +0.15

The farthest register is the one with the largest x + y (4,260 um). With
the trunk the latest register is ``u_regs/shots[11]`` at 4.61 ns, and the
earliest sinks are the SRAM clock pins (2.93 ns). Among the registers alone
the arrivals spread from 3.45 to 4.61 ns.

The trunk misses the specification's 3.5 ns and 0.7 ns. Its path to a gated
register of the drain is::

     2    0.26    0.20    0.36   13.81 ^ clock_trunk_root_1/X (sky130_fd_sc_hd__clkbuf_16)
     5    0.51    0.38    0.58   14.39 ^ clock_trunk_west_1/X (sky130_fd_sc_hd__clkbuf_16)
    11    0.90    0.33    0.74   15.13 ^ clock_trunk_centre_3/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.01    0.11    0.68   15.81 ^ u_drain/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     2    0.10    0.18    0.32   16.13 ^ clkbuf_0_u_drain/gated_clk/X (sky130_fd_sc_hd__clkbuf_16)
    14    0.54    0.81    0.78   16.91 ^ clkbuf_1_1_0_u_drain/gated_clk/X (sky130_fd_sc_hd__clkbuf_16)
    14    0.05    0.12    0.56   17.46 ^ clkbuf_leaf_24_u_drain/gated_clk/X (sky130_fd_sc_hd__clkbuf_16)

The trunk itself takes 1.8 ns to the gates, close to the plan's 1.5 ns. The
gated trees take another 1.7 ns in three levels where the plan allows
0.5 ns of leaf, and the ungated registers, on two levels below their tap,
arrive about 1.1 ns earlier. The next step is a shallower tree below each
gate (one level of leaf buffers driven from the gate, or the gate split per
slice) and a tap level for the ungated registers that matches the gates'
depth.

Non-default rule
----------------

The stock tree's 118 non-leaf nets were given double spacing on met3 and
met4 by ``create_ndr`` and ``assign_ndr``. Global routing then looped: after
each 30 iterations it dropped the rule from one more net and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_clk_regs

The rule now goes only to the trunk's own three nets (root, west, centre),
which run in the west end rows and the middle band clear of the banks. The
nets that the tree builder makes above its leaf level have the default rule,
so manufacturability rule 1 is not met by this pass.
