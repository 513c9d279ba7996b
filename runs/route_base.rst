First pass to GDS
=================

The first full pass took the design with stitched scan chains and the built
clock trunk (``cts_base.rst``) through global and detailed routing, fill and
the final stage. Global routing stopped four times before it passed, as
described below. The figures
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
at the histogram banks' write pins on their north edge. Global routes on
copies of the database showed that neither the reserved met4 tracks nor the
layer adjustments cause the overflow, and that with the histogram row moved
0.47 um north (its top edge 1.27 um above the 6.9 um grid) the banks' pins
no longer overflow. The floorplan check holds the top edges at 0.8 um, so
the row was not moved. Instead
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
-ratio_margin 30``) inserted 2,646 diodes and 296 jumpers at the end of the
global route step and then stopped in its own incremental route on the same
overflow (GRT-0232), with congestion allowed or not. The first GDS was made
without it (758 violations at global routing, 528 nets and 597 pins after
detailed routing). In a session of its own, from the saved global routes,
the same repair passed in 25 s, so it now runs at the start of detailed
routing (``PRE_DETAIL_ROUTE_TCL``). It inserted 3,572 diodes and 346
jumpers and left no violation on the global routes. After detailed routing
65 nets and 75 pins are still over the ratio; the flow's repair after
detailed routing is off, since each round costs another routing pass.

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
     - -1.52 / -128.9 (endpoints)
     -
     -
   * - global route, after repair
     - +0.00 / 0
     - +0.15
     - 255 for slew and capacitance, 126 for setup, 12 hold
   * - routed, extracted
     - +0.46 / 0
     - +0.10
     - 3,572 diodes

The routed figures come from an extraction with the kit's calibre rules,
max at the slow corner and min at the fast one, one corner a session, with
the functional SDC and with the flow SDC alike. The setup slack grew by
0.4 ns from the global route's estimate.

Detailed routing and finish
---------------------------

Detailed routing converged in nine of the 20 iterations that the flow
allows, without the antenna repair and with it::

    iteration           0      1      2      3     4    5    6   7   8   9
    without diodes      15493  8693   8309   1442  196  25   3   2   2   0
    with diodes         22325  14305  13130  3073  543  156  56  35  35  0

Fill went on met1 to met3 only (3,396, 282,347 and 241,830 shapes), since
met4 keeps every fourth track free and met5 carries only the grid. The stock
stream setup wrote the fill to layers 5/28 to 13/28 and the channel
blockages to 14/0. A run-time copy of the setup now maps the fill to the
kit's fill layers (36/28, 41/28, 34/28) and leaves the blockages out, and
the GDS was streamed again with it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min:s)
   * - global placement
     - 3:01
   * - resizing and detailed placement
     - 0:16
   * - clock tree and repair
     - 0:32
   * - global route, repair and antenna count
     - 6:32
   * - antenna repair and detailed route
     - 20:27 (13:43 without the repair)
   * - fill and final report
     - 1:47
   * - stream to GDS
     - 0:09

The routed design has 38,882 cells and 332,583 um2 of cell area (fill, taps
and macros aside).

Clock tree at the slow corner after routing::

       2.67   4.41 latency
              1.75 skew

What failed or was not checked
------------------------------

- 65 nets and 75 pins are over the antenna ratio after detailed routing.
- In the shift mode, where clk and pclk are timed together, hold fails at
  both corners (-2.30 ns, TNS -127.4 ns at the slow corner, -0.95 ns, TNS
  -58.7 ns at the fast one). The worst endpoint is ``u_regs/recip[29]`` on
  its D pin, from the bridge's pclk registers, whose tree is 3 ns shorter
  than clk's.
  The flow repairs hold with the flow SDC only, where the two clocks are
  asynchronous, so it never sees these paths.
- The insertion delay and skew miss the specification (``cts_base.rst``).
- Manufacturability rule 1 holds on the trunk's own nets only, and no rule
  was checked on the routed database.
- The floorplan check (``scripts/check_floorplan.py``, run by ``make
  place``) now fails its padding-hook item, since the global route step's
  hook is ``flow/global_route_setup.tcl``, which sources ``flow/padding.tcl``
  rather than being it.
- Sign-off was not run.
