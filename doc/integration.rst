Gelnhausen-BGS integration notes
================================

``bgs`` is one flat hard block in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, placed once on the chip between
the TDC array readout and the peak detector. Its outline is a 3:2 rectangle,
long east-west, and its size is in the abstract LEF. Two rows of four macros
divide it into a north channel, a middle band with most of the logic and the
clock spine, and a south band with the control and the APB logic. The ports
and registers are specified in the Gelnhausen-BGS interface.

Hand-off views
--------------

``make handoff`` writes the views below under ``build/handoff/`` from the
routed database. The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and
``ff_n40C_1v95``, and the modes are ``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - GDS
     - ``bgs.gds``
     - full layout with metal fill on met1 to met3, with the SRAM macros
       merged in
   * - abstract LEF
     - ``bgs.lef``
     - outline, signal pins, the met5 supply straps as pins ``VDD`` and
       ``VSS``, and obstructions (see below)
   * - Liberty
     - ``bgs_<corner>.lib``
     - timing model of the ports, one file a corner, with the clock
       insertion delay inside the arcs
   * - netlist
     - ``bgs.v``
     - routed gate-level Verilog with the scan chains stitched and the macros
       as instances
   * - netlist with supplies
     - ``bgs_pg.v``
     - the same netlist with supply pins and the physical cells (taps,
       fill and antenna diodes), for LVS
   * - SPEF
     - ``bgs_<corner>.spef``
     - extracted parasitics, one file a corner, with the kit's maximum,
       nominal and minimum rules at ss, tt and ff
   * - SDC
     - ``bgs_func.sdc``, ``bgs_shift.sdc``
     - the block's constraints and port budgets, one file a mode
   * - rule-check report
     - ``bgs_rules.rpt``
     - the count of each manufacturability rule on the routed database, and
       the met4 stubs in the macro pin-access bands, by pin

The abstract obstructs met1 to met3 over the whole core and met4 over the
whole outline, except the open spans of the reserved tracks (see Reserved met4
tracks). Each open span is 0.9 um wide, centred on its track, which leaves a
minimum-width route the minimum spacing on both sides. Where the block's own
metal lies on a reserved track, that metal stays obstructed, and the rule-check
report lists it under rule 3. met5 has no obstruction outside the supply pins,
so your routes can cross the block on met5 between the straps.

The Liberty views are written by ``write_timing_model`` from the functional
constraints without the input drivers, one corner a session, so that no view
carries another corner's delays. The SRAM has only a typical Liberty view, so
every arc of the Liberty views and every figure that passes through a macro
is an estimate at the slow and fast corners. The header of each Liberty file
says so and gives the mean clock arrival at the block's registers at its
corner. The macro's own views come from ``sky130_sram_macros`` in the PDK.

The SDC files are written by ``write_sdc`` from the block's constraints, so
they need no other file. Their port budgets count from the mean clock arrival
at the block's registers, and each ``-reference_pin`` names the register clock
pin in ``bgs.v`` nearest that mean at ``ss_100C_1v60``. When you time the block
by its Liberty view, that pin does not exist, and the clock arrival in the
Liberty header takes its place.

Pins
----

The pin positions are in the abstract LEF. Every signal pin is below met5.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Pins
   * - north
     - ``ev_valid``, ``ev_pixel``, ``ev_bin``, ``ev_gate``, ``ev_row_end``,
       ``ev_row``, ``ev_ready``, above the channels between the histogram
       banks
   * - east
     - ``hist_valid``, ``hist_ready``, ``hist_data``, ``hist_row``,
       ``hist_last``, beside the middle band
   * - south
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``
   * - southwest corner
     - ``clk``, ``rst_n``
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's met5 straps, which run
east-west across the block. Connect the chip's grid to every strap at its east
and west ends. The block's drop analysis uses those ends as the sources,
so its result holds for that connection. Inside the block, met5
carries only the power grid. The block's met4 straps sit between the reserved
tracks.

The specification's limit on static IR drop is 2% of the supply on each rail,
with 6 mW for each macro, and the block meets it from the strap ends to every
cell. In the chip the drop of the chip's grid up to the strap ends adds to the
block's own, so your budget for the supply at the block's edges must leave
the block its 2% on each rail. The block's current is estimated in the
specification, section Power grid.

Reserved met4 tracks
--------------------

Every fourth met4 track is reserved for the chip's own routes. These are the
tracks of index 0 mod 4 on the met4 grid (pitch 0.92 um, offset 0.46 um from
the block's origin), at x = 0.46 + 3.68n um. Place the block with its origin
on a multiple of 0.92 um, so that its met4 grid falls on the chip's.

The reservation holds everywhere in the outline outside the macro
footprints and a 2 um pin-access band along the north and south edges of each
macro. The band is this block's proposal, and you must accept it for the
chip: no macro offset keeps all of a macro's used met4 pins off the reserved
tracks. A macro obstructs met4 over its whole footprint, so a chip route on a
reserved track ends at the macro's edge in any case. Inside a band the block
reaches some macro pins with met4 stubs on reserved tracks, which drop to met3
there. The rule-check report lists these stubs by pin. Only a reserved track
that misses every macro crosses the block from the north edge to the south
edge.

Timing
------

The block is constrained with the port budgets below. The external delays
are counted from the mean arrival of the clock at the block's registers, not
from the clock pin. Every port is assumed to be driven by a
``sky130_fd_sc_hd__buf_2`` and to drive 20 fF. The minimum external delay of
every port is 0. The derivation of the internal paths is in the
specification, section Timing budget.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ev_`` (``ev_ready`` is the output)
     - ``clk``
     - 5.3 ns
     - 5.3 ns
   * - ``hist_`` (``hist_ready`` is the input)
     - ``clk``
     - 6.0 ns
     - 6.0 ns
   * - ``apb_``
     - ``pclk``
     - 20 ns
     - 20 ns

The specification allows the ``clk`` tree an insertion delay of at most
3.5 ns from the ``clk`` pin to every register and macro clock pin, judged at
ss, and a tree skew of at most 0.7 ns at every corner. Release 1.8
measures, with extracted parasitics
(scripts/check_clock.py, both modes alike):

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest arrival, late derate
     - Tree skew, no derate
     - Skew with derates less CRPR (for information)
   * - ``ss_100C_1v60``
     - 3.521 ns (over the limit)
     - 0.590 ns
     - 0.799 ns
   * - ``tt_025C_1v80``
     - 2.024 ns
     - 0.353 ns
     - 0.472 ns
   * - ``ff_n40C_1v95``
     - 1.363 ns
     - 0.230 ns
     - 0.310 ns

The mean arrival at the registers of each corner is in the header of its
Liberty view. Your chip clock tree must balance this insertion delay against
the registers of the readout and the peak detector, so that the budgets
above hold at the block's registers. The block is timed with an uncertainty
of 0.4 ns for setup and 50 ps for hold, and hold is also checked at the fast
corner.

Programming
-----------

The block is configured over APB3 on ``pclk``, at the offsets and with the
fields given in the Gelnhausen-BGS interface, section Registers. An access
takes about six ``pclk`` cycles, since it is passed into the core clock
domain and back. After both resets are released, program the block in this
order:

1. Read ``ID`` and check 0x4247 in bits 31:16 and the generator count in
   bits 7:0.
2. Poll ``STATUS`` until ``CLEAR_DONE`` is 1. The block writes zero into its
   eight SRAMs in the 512 cycles after ``rst_n``, and accepts no event
   before that.
3. Write ``RECIP`` with 1 / (9 x shots x out-of-gate bins) as an unsigned
   fraction with 32 fraction bits (specification, section Per-bin
   probability).
4. Write ``SHOTS`` with the shot count N of the expected background.
5. Write 1 to ``CTRL.ENABLE``. After the clear, ``ev_ready`` rises one
   ``clk`` cycle after the core performs the write.

A drain samples ``RECIP`` and ``SHOTS`` at its start, so a new value takes
effect from the next row end. ``ROW_COUNT`` counts finished drains. An
access to an unmapped offset, or any access while the core is in reset, ends
with ``apb_pslverr``.

Reset, clocking and test
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 22 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 13.333 ns
     - 40 ns, asynchronous to ``clk``
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns, from the same source as ``clk``

In functional mode ``pclk`` can run at any rate up to 25 MHz and at any
phase against ``clk``, locked to it or not. ``rst_n`` and ``presetn`` are
active low and can be asserted at any time, alone or together. Each is
released through the block's own synchronizer, so you can drive them from
any domain. Each must stay low for at least the minimum length given in the
Gelnhausen-BGS interface, section Resets. After ``rst_n`` the block accepts
no events until the host has written 1 to ``CTRL.ENABLE``, which resets
to 0.

In shift mode the tester drives both clock ports at 40 ns from one source,
and the two trees are timed together. The block has eight scan chains, from
``scan_in[i]`` to ``scan_out[i]``, balanced within one flip-flop. The chain
lengths are in the flow's scan report. The chain that passes between ``pclk``
and ``clk`` flip-flops has a lockup latch there. ``scan_en`` holds every clock
gate open. ``test_mode`` bypasses the reset synchronizers, so you must keep
``rst_n`` and ``presetn`` high while shifting to avoid resetting the chains.

Open items
----------

Release 1.8 passes the sign-off command and its release bars, with all
four manufacturability rules at zero, and the clock figures above are its
own. It misses the clock insertion delay at ss by 21 ps (3.521 ns), which
stands with its figure and cause in the repository's pending list.

The clock nets above the gates carry 197 antenna diodes (``diode_2``)
beside their inputs. They load the tree like any other pin and are part of
the hand-off netlist.

Every figure that passes through an SRAM rests on its typical-only Liberty
view, and is an estimate at the slow and fast corners. That includes the
macros' clock pins in the insertion delay, the read paths, and the macros'
share of power and drop.

