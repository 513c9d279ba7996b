Data-flow placement
===================

This run changed the power grid, the bank rows and the placement of the
second pass's flow (commit 1e2ad09), and judged each change on its own
stage: rule 3 on the floorplan database, overflow at global routing, and
timing, pin distances and the layout picture at placement. It used the
synthesized netlist of that pass, so the clock gates are the eight of the
plan. Every timing figure is at the slow corner with ideal clocks, and the
SRAM has a typical view only, so the figures through a bank are estimates.

Straps beside the bank rows
---------------------------

``scripts/check_rules.py`` counted 359 shapes on reserved tracks in the
floorplan database, all on two met4 straps::

    track x = 15.18 um: supply VDD, 2 wires and 194 vias or pins, y 388.72 to 1896.08 um
    track x = 2918.70 um: supply VSS, 2 wires and 161 vias or pins, y 391.44 to 1893.36 um

The end rows beside the bank rows are 16.4 um wide inside the halo, less than
the strap pitch of 29.44 um, so the periodic straps put only VSS into the
west end row and only VDD into the east one. pdngen's channel repair then
added the missing net's strap in the middle of each end row, where it is
off the grid of free positions (the east one also narrowed to 0.8 um).
``flow/pdn.tcl`` now finds the end rows from the banks and adds the missing
net itself, on the nearest free position between reserved tracks::

    met4 end-row strap: VDD at x = 13.34 um in the west end row
    met4 end-row strap: VSS at x = 2913.18 um in the east end row

Both straps run the full height and connect to met1 and met5 like the
others, so channel repair has nothing left to add. Rule 3 on the floorplan
database now counts 0. The grid was not analysed for drop in this run.

Overflow at the histogram banks' write pins
-------------------------------------------

Global routing of the old placement, with the allowance of
``flow/global_route_setup.tcl`` removed, stopped with overflow::

    Total          2003655        297838           14.86%             0 /  2 / 30
    [ERROR GRT-0116] Global routing finished with congestion.

Without the SDC the same placement gave 54. Every reported overflow was at
y = 1883.7 um, the routing cell that the histogram row's north edge cuts.
The bank's met4 pins reach 1.06 um into the bank, and that edge sat 0.8 um
above a boundary of the 6.9 um routing grid, so the inner 0.26 um of each
write pin lay in the cell below, which is wholly inside the bank and has no
capacity across its edge. The ambient row's read pins sat the same way
and overflowed once in the first pass, though not in this placement. Moved
0.30 um or 0.47 um north on the same placement, the histogram row routed
without overflow. Moved 1.70 um north, which puts its south edge's read
pins across a boundary, it gave 24 overflows, 23 of them on met3 at places
that the report does not list.

A bank is 60 routing cells and 2.54 um tall, so ``flow/floorplan.py`` now
places both rows with 1.27 um of bank on each side of the cells they span:
each edge overhangs its boundary by 1.27 um, 0.21 um more than the pins
reach. The rows moved 0.47 um north (histogram top edge 1,884.97 um,
ambient 815.47 um) and the row cut shrank to 5.63 um. The floorplan check
replaces its 0.8 um top-edge rule with this one, and it fails the old
floorplan::

    FAIL histogram row edges: top 1884.500 um, 0.800 um above a 6.9 um routing cell boundary; bottom 1467.960 um, 1.740 um below one; pins reach 1.06 um in, so each needs 1.16 um

With the allowance gone, both placements of the new floorplan that were
routed globally ended with no overflow.

Placement along the data flow
-----------------------------

The old placement packed nearly all logic in one mass in the middle of the
middle band at the target density of 0.60, with the south band almost
empty. Lowering the density to 0.35 spread the mass but kept it in the
middle, so the density stays at 0.60 and regions place the units instead.

``flow/placement_regions.tcl`` finds the banks, the ports and the units by
query and puts each unit in a region: each lane under its histogram bank,
the map's read cells (forward from dout1 and back from addr1 and csb1 to the
registers) against the ambient row's north edge, its write cells along the
south edge, the registers that drive the ``hist_`` outputs at the east end
of the middle band, the filter, p, the generators and the drain between
them, and the bridge, the register file and the APB reset by the APB pins.
Global placement honours odb regions with groups (GPL-0032 initialises each
one), and INCLUSIVE and EXCLUSIVE regions behaved alike. SUGGESTED regions,
voltage domains and placement clusters were not tried. Three behaviours
shaped the script:

- Every region is charged the same fixed area, 123,704 um2, whatever its
  size. A region of 63,390 um2 for a lane stopped with GPL-0304 (a uniform
  density of -0.38) and one of 140,000 um2 with GPL-0301 (141% utilization),
  so each region is sized for that charge plus its cells at 40% density.
- A region keeps every other cell out. The timing-driven placer's buffers
  belong to no region and were pushed to the region edges, and a seed-unit
  path came to -14.39 ns. Its repair also stopped on ``core_rst_n`` with the
  regions in place (RSZ-2008, wire step options empty).
- With its repair undone (``-keep_resize_below_overflow 0``) the
  timing-driven placement took 20 minutes and still ended at -1.85 ns.

The script therefore places the cells within the regions without timing
repair, in the hook before global placement, and releases the regions. The
flow's own placement (``-incremental``) then only places the port buffers,
and ``flow/place_repair.tcl`` repairs setup after the design repair, in
place of the timing-driven placer's sizing. The regions of the final run::

    Region lane_0      2353 cells,  22168 um2, in (28.5, 1194.8) - (711.6, 1460.4)
    Region map_read     183 cells,   3308 um2, in (28.5, 823.5) - (2908.6, 870.1)
    Region output       136 cells,   4895 um2, in (2479.7, 878.1) - (2927.4, 1186.8)
    Region compute    23588 cells, 168558 um2, in (698.8, 878.1) - (2471.7, 1186.8)
    Region config       625 cells,   7797 um2, in (10.1, 10.9) - (711.6, 218.3)

.. image:: place_dataflow.png

The picture is written by ``scripts/layout_picture.py`` from the final
run's ``3_place.odb``: macros blue, cell density grey, clock and port
buffers orange, pins red.

``scripts/pin_distance.py`` traces every bank pin through buffers and
combinational cells to the registers that capture or drive it and gives the
Manhattan distances: worst and mean over all of them, and the mean of the
nearest one to each pin, which is the data register where control registers
also reach the pin (the clear and initialization controls at din0 and the
addresses). The write masks are tied, so their figure is the tie cell's.

Results
-------

Before is the old placement of the main build; after is the final run. The
global route figures come from ``scripts/global_route_check.tcl`` for both:
``pin_access``, ``global_route`` with the flow's arguments and no allowance,
and, where that fails, a second route with the allowance only to estimate
the wires. The slews and loads at the bank pins are read on those wires,
before the flow's repair after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - rule 3 on the floorplan database
     - 359
     - 0
   * - global route overflow, no allowance
     - 30
     - 0
   * - global route wire length
     - 2,672,183 um
     - 3,427,802 um
   * - placed setup WNS / TNS
     - +0.14 / 0 ns
     - -0.00 / -0.00 ns (one endpoint)
   * - placed hold WNS at ff
     - +0.11 ns
     - +0.11 ns
   * - placed pins over the slew limit
     - 0
     - 181 (worst 1.06 ns)
   * - setup WNS / TNS on the global routes
     - -1.34 / -101.30 ns
     - -1.67 / -305.93 ns
   * - pins over slew / capacitance on the global routes
     - 353 / 53
     - 2,469 / 27
   * - worst dout1 net load on the global routes
     - 178.8 fF (ambient bank 0)
     - 101.2 fF (ambient bank 2)
   * - worst din0 slew on the global routes
     - 3.09 ns (lane 2 bank)
     - 1.00 ns (lane 1 bank)
   * - histogram dout1, worst / mean distance
     - 227.5 / 50.2 um
     - 147.4 / 26.5 um
   * - ambient dout1, worst / mean distance
     - 1,190.0 / 578.8 um
     - 1,236.8 / 602.9 um
   * - histogram din0, nearest register (mean) / worst
     - 520.3 / 2,888.8 um
     - 560.1 / 2,959.1 um
   * - ambient din0, nearest register (mean) / worst
     - 754.6 / 1,815.3 um
     - 793.1 / 2,342.7 um
   * - histogram addr0/addr1, nearest (mean) / worst
     - 509.8 / 2,678.7 um
     - 561.5 / 2,994.4 um
   * - ambient addr0/addr1, nearest (mean) / worst
     - 1,074.7 / 2,409.1 um
     - 1,097.0 / 2,257.2 um
   * - placement steps in min:s (global, resize, detailed)
     - 4:22, 0:10, 0:13 (8 threads)
     - 0:51, 5:15, 0:08 (4 threads)

What failed or was not checked
------------------------------

- The placed setup slack is a few picoseconds short at one generator
  multiplier register, after legalization spent the repair's 0.1 ns margin.
  181 pins are over the 1.0 ns slew limit at placement (worst 1.06 ns),
  where the old placement had none.
- The regions cost wire: 28% more global route wire, seven times the slew
  violations on the global routes before the flow's repair there, and a
  worse setup estimate on them (-1.67 ns against -1.34 ns). The lanes, the
  map and the output registers now sit at their pins, but the mass of the
  generators and the drain still sits in the middle of the band.
- The ambient banks' dout1 nets still carry up to 101.2 fF on the global
  routes, against the 27.56 fF limit, before the repair after global
  routing. The histogram banks' din0 slew fell from 3.09 ns to 1.00 ns.
- The ambient banks' read data passes a four-way multiplexer before its
  register, so no placement brings one register near all four banks, and
  the ambient dout1 distances did not improve. The lane counters sit with
  their lanes under the histogram banks, so the ambient din0 pins are about
  800 um from the counters that feed them. The plan puts the ambient
  counters in the south band.
- The histogram write pins face the north channel and are fed from
  registers under the banks, so din0 and addr0 stay about 560 um from them.
- The output region must hold the fixed charge, so it is 446 um wide and the
  output registers sit at its west edge, not at the die's east edge.
- Cells of no region (``u_ctrl``, the synchronizers and the top level)
  gather in the 8 um gaps between regions.
- Nothing was routed in detail, and neither the clock tree nor the sign-off
  was run on this placement. The drop of the new grid was not analysed.
