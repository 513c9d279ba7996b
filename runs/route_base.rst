First pass to GDS
=================

The first full pass took the design with stitched scan chains and the built
clock trunk (``cts_base.rst``) through global and detailed routing, fill and
the final stage. Global routing stopped twice before it passed. The figures
are the flow's own, at the slow corner for setup and both corners for hold,
with the flow SDC (scan controls free). Sign-off has not been run.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches 3,697 scan flip-flops into eight chains
after global placement, ordered in 100 um strips west to east and back. The
86 pclk flip-flops open chain 0, and one lockup latch
(``scan_lockup_0``, dlxtn_1 on the last pclk flip-flop's clock) joins them
to the clk flip-flops. The six synchronizers keep their stages consecutive,
and no chain ends on a first stage. The order of every chain is written to
``build/results/sky130hd/bgs/base/scan_chains.tsv``.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1 to 7
   * - Flip-flops
     - 463
     - 462 each
   * - Lockup latches
     - 1
     - 0

Overflow at the banks' edges
----------------------------

The first global route finished with 193 overflows, and the flow's
incremental route after ``repair_design`` stopped on them::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Every overflow lay in a row of routing cells that a bank's edge cuts, at
y = 814.2 um (the ambient banks' top edge) and 1,883.7 um (the histogram
banks' top edge), with no vertical capacity::

    violation type: Vertical congestion
        srcs: net:u_map/net12929
        comment: capacity:0 usage:1 overflow:1
        bbox = (1897.5000, 814.2000) - (1904.4000, 821.1000) on Layer -

Above the ambient banks these were the nets of cells placed in that row.
The floorplan now cuts the rows 6.1 um above and below each bank, up to the
next routing cell (``tapcell -halo_width_y``), which left 62 overflows, all
at the histogram banks' write pins on their north edge. Tests on a copy of
the database showed that neither the reserved met4 tracks nor the layer
adjustments cause them, and that moving the histogram row 0.47 um north
(top edge 1.27 um above the 6.9 um grid) leaves 11. The floorplan check
holds the top edges at 0.8 um, so the row was not moved. Instead
``flow/global_route_setup.tcl`` lets every global route of the step finish
with overflow. The first route now ends with 43:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - met1
     - 20.1%
     - 0
   * - met2
     - 15.7%
     - 30
   * - met3
     - 13.6%
     - 11
   * - met4
     - 8.5%
     - 2

Antenna repair after global routing (``repair_antennas -iterations 5
-ratio_margin 30``) inserted 2,646 diodes and 296 jumpers and then stopped in
its own incremental route on the same overflow (GRT-0232). It is left out of
this pass, and the repair after detailed routing is off too, so the antennas
are only counted. At global routing ``check_antennas`` found 548 nets and
640 pins over the ratio.

Timing through the steps
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Buffers added
   * - placement
     - +0.14 / 0
     - +0.11
     -
   * - clock tree, after repair
     - +0.02 / 0
     - +0.15
     - 397 hold
   * - global route, before repair
     - -1.52 / -128.9
     -
     -
   * - global route, after repair
     - +0.00 / 0
     - +0.15
     - 255 for slew and capacitance, 126 for setup, 12 hold
