Bank pin edges, bank input buffers and clock-net antennas
=========================================================

Release 1.1 (``release_1_1.rst``) ends detailed routing with 107 nets over
the antenna ratio. 27 of them end on a bank pin and 12 are clock nets above
the gates. The bank pins cannot be repaired with diodes, and the earlier
attempt to buffer them before global routing overflowed at the banks' pin
edges (``long_nets.rst``). This record reads the capacity at those edges on
release 1.1's global routes, judges a buffer in front of each bank input whose
wire has to pass its bank, and derives the met3 length that each clock cell
input accepts.

The trials copied release 1.1's build into a scratch folder and ran
``make orfs-do-5_1_grt`` from its ``4_cts.odb`` with the working tree's flow
files (the new step changes nothing before global routing), then
``make orfs-do-5_2_route SKIP_DETAILED_ROUTE=1`` for the repairs before
detailed routing. Capacities were read from the routing cell grid that the
global router stores in ``5_1_grt.odb``.

Capacity at the pin edges
-------------------------

A bank's read and write pins are met4 rectangles 0.38 um wide that reach
1.06 um into the bank. The floorplan centres each bank row on the 6.9 um
routing grid, so each pin edge lies 1.27 um inside a routing cell and the
pins stay in that cell. The bank's obstructions on met1 to met4 enter the
same cell, and the global router blocks every vertical track of a cell that
an obstruction enters. The row of cells that an edge cuts therefore has no
met2 or met4 capacity of its own. The router adds one access per pin, and
that is all that can cross the row.

.. list-table:: Release 1.1 global routes, 100 routing cells along each edge
   :header-rows: 1

   * - Edge
     - Pins (cells with pins)
     - Edge row, vertical tracks left (met2 / met4)
     - Edge row, horizontal left (met1 / met3)
     - Row outside, left (met1 / met2 / met3 / met4)
   * - H0 to H3 write (north channel)
     - 40 (33 to 34, up to 2 a cell)
     - 2 to 7 of 1,500 / 15 to 27 of 750
     - 425 to 709 of 2,100 / 110 to 445 of 1,000
     - 586 to 732 / 794 to 801 / 453 to 737 / 337 to 345
   * - H0 to H3 read (middle band)
     - 35 (35)
     - 0 to 1 / 0 to 2
     - 288 to 557 / 293 to 464
     - 185 to 252 / 724 to 757 / 204 to 449 / 349 to 371
   * - A0 to A3 read (middle band)
     - 35 (35)
     - 0 to 9 / 2 to 4
     - 755 to 899 of 2,000 / 550 to 687
     - 140 to 296 / 492 to 687 / 298 to 593 / 334 to 347
   * - A0 to A3 write (south band)
     - 40 (33 to 34, up to 2 a cell)
     - 0 to 3 / 0 to 2
     - 416 to 803 / 272 to 529 of 1,100
     - 185 to 572 / 757 to 797 / 208 to 829 / 355 to 369

Outside the edge row met4 has 7.5 tracks a cell. Every fourth track is
reserved (rule 3), and the VDD and VSS straps (1.6 um at 29.44 um) cover the
three tracks between two reserved ones, so 14 of every 32 met4 tracks are
blocked before any net, and about 4.2 tracks a cell remain. met1 and met2 are
derated to 55% and 65% by the flow's layer adjustments. In the rows beside
the read edges the lanes and the map's logic leave only 140 to 296 of 2,000
met1 tracks per edge.

The overflow that the trials left is all of one kind, on the A read edges:

::

   violation type: Vertical congestion
   srcs: net:u_map/bank_rd_data\[75\]
   comment: capacity:0 usage:1 overflow:1
   bbox = (1766.4000, 814.2000) - (1773.3000, 821.1000) on Layer -

Each of these nets leaves its pin's cell through the neighbouring cell of the
edge row, which has no track. Three of the pins (A1 ``dout1[16]`` and
``dout1[21]``, A2 ``dout1[6]``) lie 0.02 to 0.06 um from a cell boundary. The
same kind of overflow, three of these nets among it, appears in release
1.1's own congestion reports between rounds. It cleared there only after the
router had relaxed the rules of six clock nets (GRT-0273), each time with 30
more rounds. No
site offset of a bank keeps its 75 used met4 pins clear of the cell
boundaries. Every offset from -8 to +8 sites leaves 17 to 27 pins within
1 um of one, so the floorplan cannot remove this.

Antenna reach of a bank input
-----------------------------

The run-time view gives each bank input 0.06 um2 of gate. met3 and met4
allow a side-area ratio of 400 without diffusion, and 2,609 + 400 (D -
0.0225) with diffusion area D (um2) connected, up to 11,600. One um of
met3 or met4 wire has 1.6 um2 of side area.

.. list-table::
   :header-rows: 1

   * - Connected at the pin's layer
     - Ratio
     - met4 into a bank pin
   * - nothing (bare pin)
     - 400
     - 15 um
   * - buf_4 driver (0.891 um2)
     - 2,956
     - 111 um
   * - buf_8 driver (1.782 um2)
     - 3,313
     - 124 um
   * - diodes, at most
     - 11,600
     - 435 um

Because a bank pin is on met4 and no signal uses met5, the driver's diffusion
always counts at met4. All 27 bank pins over the ratio in release 1.1 are on
the histogram banks and belong to inputs whose driver sits behind the pin's
edge. 23 ``din0`` pins and ``addr0[1]`` and ``addr1[8]`` on the write edges
are fed up a channel on met4 (ratios 3,144 to 14,593 against 2,956 to
13,589, runs of 120 to 550 um). Two met3 side pins (``addr0[4]``,
``addr0[7]``) are fed through met4 and see no diffusion at met3 (543 and 637
against 400).

The step ``flow/bank_inputs.tcl`` (commit fe53772, in the global route
step's setup) put a buf_4 in front of every such input whose driver was
farther than ``BGS_BANK_PIN_REACH`` (100 um, inside the 111 um above). It is
not in the flow of release 1.2, since no detailed route has run with it
(below). Each buffer is placed 14, 24 or 34 um off the edge in turn (8 um off a side
edge), which keeps it out of the edge row and spreads neighbouring pins'
buffers over three rows. Inputs driven from the band that their edge faces
(160 of them, 0.1 to 0.9 mm away) keep their drivers. Their wires arrive on
met3 and drop to met4 at the pin, and none of them was over the ratio in
release 1.1.

Global route trials
-------------------

.. list-table:: From release 1.1's ``4_cts.odb``, global-route estimate at ss
   :header-rows: 1

   * - Figure
     - Release 1.1
     - All far inputs
     - All far inputs, 60 rounds
     - Inputs behind the edge (fe53772)
   * - Bank input buffers
     - 0
     - 393
     - 393
     - 233
   * - First global route
     - 0 overflow, 6 GRT-0273
     - 10 overflow, GRT-0116
     - 0 overflow, 1 GRT-0273
     - 0 overflow, 4 GRT-0273
   * - Routing time (GRT-0303), threads
     - 9:04, 8
     - stopped, 2
     - 5:52, 1
     - 7:43, 2
   * - Step time, threads
     - 13:06, 8
     - 6:56, 2
     - 17:05, 1
     - 16:25, 2
   * - Buffers of the repair after routing
     - 234
     - n/a
     - 157
     - 165
   * - Setup WNS after its timing repair
     - +0.003
     - n/a
     - GRT-0183
     - +0.005
   * - Hold WNS
     - +0.153
     - n/a
     - n/a
     - +0.154
   * - Nets over the ratio before repair (bank pins, above the gates)
     - 484 (21, 13)
     - n/a
     - n/a
     - 599 (0, 12)
   * - Nets over the ratio after the repairs before detailed routing
     - 19 (2, 11)
     - n/a
     - n/a
     - 17 (0, 10)
   * - Setup WNS after those repairs
     - -0.272
     - n/a
     - n/a
     - -0.281
   * - Bank inputs behind their edge with the driver over 100 um away
     - 232 (985 um at most)
     - n/a
     - n/a
     - 0 (84.5 um at most)

Buffering all 393 far inputs stopped on overflow with the flow's 30 rounds.
With 60 rounds the first route converged, but the incremental route of the
timing repair then hit the router's heap underflow on a clock net::

   [ERROR GRT-0183] Net clock_tree_1_1_0_0: heap underflow during 3D maze routing.

The 233 buffers of the step's rule route without overflow with the flow's own
settings, and all of them survive the timing repair. 125 of their input nets
are over the ratio on met3 before the repair (far driver reached through
met4, 0.2475 um2 of buf_4 gate). That is up to 560 um of met3, which a
single diode covers, and the repair before detailed routing cleared them with
the rest: 2,699 diodes against release 1.1's 2,826.

Clock nets above the gates
--------------------------

The met3 run into a clock cell input is over the ratio because the driver is
reached only through met4, so the met3 run sees no diffusion and the ratio is
400. The longest met3 run at an input is then 400 G / 1.6 = 250 G um for a
gate area G (um2) from the kit's cell LEF.

.. list-table:: Inputs on the 220 nets above the gates in release 1.1
   :header-rows: 1

   * - Input
     - Gate area (um2)
     - Longest met3 run
     - Inputs
   * - clkinv_16 A
     - 4.608
     - 1,152 um
     - 21
   * - clkinv_8 A
     - 2.304
     - 576 um
     - 12
   * - clkinv_4 A, clkinv_2 A, clkinv_1 A
     - 1.152, 0.576, 0.315
     - 288, 144, 79 um
     - 2, 1, 4
   * - clkbuf_16 A
     - 0.852
     - 213 um
     - 10
   * - clkbuf_8 A
     - 0.426
     - 107 um
     - 112
   * - clkbuf_4 A, clkbuf_2 A, clkdlybuf4s25_1 A, clkdlybuf4s50_1/2 A
     - 0.213
     - 53 um
     - 18, 17, 9, 4
   * - clkbuf_1 A
     - 0.1965
     - 49 um
     - 8
   * - sdlclkp_4 CLK
     - 0.4065
     - 102 um
     - 107
   * - sdlclkp_1 CLK, sdlclkp_2 CLK
     - 0.318
     - 80 um
     - 392, 517

The run below is the met3 length at the gate, from the reported ratio and
the gate area of the inputs that share the run.

.. list-table:: Release 1.1 after detailed routing, nets above the gates
   :header-rows: 1

   * - Net
     - Inputs over the ratio
     - met3 run
     - Allowed
   * - ``clock_tree_1_0_1_1``
     - ``clock_tap_buffer_117`` (clkbuf_8)
     - 744 um
     - 107 um
   * - ``clock_tree_0_1_0_0``
     - ``clock_tap_buffer_59`` (clkbuf_1, driver on met3)
     - 728 um
     - 422 um
   * - ``clock_tree_1_1_1_0``
     - ``clock_tap_buffer_153`` to ``155`` (3 x clkbuf_8)
     - 438 um
     - 320 um
   * - ``clock_tree_0_1``
     - ``clock_tree_0_1_1_cell`` (clkinv_4)
     - 353 um
     - 288 um
   * - ``clock_tree_0_0_0_0``
     - ``clock_tap_buffer_10``, ``14``; ``3``; ``8`` (clkdlybuf4s25_1 and clkbuf_1; clkbuf_4; clkbuf_2)
     - 293; 162; 147 um
     - 102; 53; 53 um
   * - ``clock_tree_0_0_1``
     - ``clock_tree_0_0_1_0_cell`` (clkinv_2)
     - 204 um
     - 144 um
   * - ``clock_tree_1_1_1_3``
     - ``clock_tap_buffer_156``; ``163``, ``164`` (clkbuf_8; clkbuf_4 and clkbuf_2)
     - 194; 170 um
     - 107; 107 um
   * - ``clock_tree_1_0_1_0``
     - ``clock_tap_buffer_113``, ``115`` (clkbuf_8, clkbuf_4)
     - 166 um
     - 160 um
   * - ``clock_tree_0_0_0_2``
     - ``clock_tap_buffer_13`` (clkbuf_4)
     - 130 um
     - 53 um
   * - ``clock_tree_1_0_0_1``
     - ``clock_tap_buffer_93``; ``104`` (clkbuf_8; clkdlybuf4s25_1)
     - 122; 75 um
     - 107; 53 um
   * - ``clock_tap_4``
     - ``clock_gate_760`` CLK (sdlclkp_2)
     - 95 um
     - 80 um
   * - ``clock_tap_116``
     - ``clock_gate_580`` CLK (sdlclkp_2)
     - 85 um
     - 80 um

The router's jumper-only repair was tried on a copy of release 1.1's
``5_1_grt.odb`` in a session of its own (``repair_antennas -jumper_only
-iterations 1``, one thread, 2:29)::

   [INFO GRT-0012] Found 484 antenna violations.
   [INFO GRT-0302] Inserted 162 jumpers for 151 nets.
   [INFO GRT-0012] Found 343 antenna violations.

It cleared 141 nets (108 on met1, 37 on met2, 7 on met3) and none of the 13
clock nets above the gates. Their runs are horizontal met3, and a bridge over
them would need met5, which rule 4 keeps free and the flow's layer range
leaves out. The flow therefore gets no jumper step for these nets.

The cure belongs to the clock tree. Each input on a net above the gates
needs its met3 run at the gate within 250 G um: a tap stage driven on met3
can use clkbuf_16 (213 um) or a clkinv_8 input (576 um) instead of the
clkbuf_1 to clkbuf_8 that the balance leaves there, or the stage is shortened
or placed so that its met4 run ends within that length of the input. A
diode_2 beside the gate would raise a clkbuf_8 input to about 1,490 um, but
the flow removes diodes from clock nets (94 from 20 nets in the trial above).

What failed or was not checked
------------------------------

- Detailed routing of the buffered database (three threads) was stopped by
  hand after 58 minutes in its 12th iteration with 41 violations (release
  1.1 had 34 there), so the antenna count after detailed routing, the DRC
  count, extraction and the rule check are not known.
- Setup on the global routes after the repairs before detailed routing is
  0.009 ns worse than release 1.1's (-0.281 against -0.272 ns), and timing
  at tt and in shift mode was not looked at.
- The 160 far inputs in front of their edge keep wires of up to 0.9 mm. None
  was over the ratio in release 1.1, but a buffer for them overflowed the
  global route.
- The overflow kind on the A read edges (a net leaving its pin's cell through
  a neighbour) is a property of the router's model. The step's rule keeps it
  cleared with the flow's rounds, and all 393 far inputs converged only with
  60 rounds. A placement halo or soft blockage strip along the edges and
  registers placed at their banks were not tried.
- The last two trials ran side by side, and every trial ran at one or two
  threads, so their step times are not comparable with release 1.1's, which
  ran alone at eight threads.
