Clock routing rule and antenna repair
=====================================

This run took the clock-tree database of the second pass (``4_cts.odb`` of
commit 1e2ad09, ``route_base.rst``) through global and detailed routing again
with four changes to the routing steps: ``flow/clock_routing.tcl`` for
manufacturability rule 1, buffering of long signal nets, padding in the
antenna repair session, and no antenna diode on a clock net. The clock tree
itself was not changed, so its figures in ``cts_base.rst`` still hold. The
run used four threads in a scratch build, and the flow files were those of
the working tree.

Clock nets above the leaves
---------------------------

``flow/clock_routing.tcl`` runs at the start of the global route step. It
walks each clock from its port through buffers, inverters and clock gates
(a cell with a combinational arc from a clock pin) and keeps every net that
feeds a further buffer or gate, which leaves out the last level's output
nets. On this database it finds 81 nets: the 80 that the rule check counts
and ``clknet_1_0_0_clock_tap_south``, which feeds two buffers and three
registers. Each net is marked as a clock net and gets the rule
``clock_double_spacing``, 0.8 um on met3 and met4. That is twice the 0.4 um
that the technology LEF asks beside metal 3 um or wider, because the rule
check counts from the spacing that the neighbour's width requires, and the
macros' obstructions are wide. Other layers keep their default rule.

The layers come from the global router's clock range (``set_routing_layers
-clock met3-met4``, the same as ``MIN_CLK_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``). The router applies it to every clock net without a
register clock pin among its loads, and this OpenROAD has no layer range for
a single net. The range already held in the second pass: 80 of the 81 nets
had no guide on li1, met1 or met2 longer than one routing cell, which is the
via stack at a pin. The
rule-1 count of that pass came from 77 nets without the spacing rule (1,649
spacing counts), from the detailed router's pin access on met1 and met2 (606
wires and 465 vias off a pin), and from the net that also feeds registers.
A net like that is routed as a leaf net, and the script names it::

    [WARNING FLW-0001] Clock routing: 1 nets feed both a clock buffer and other loads and get the signal layers: clknet_1_0_0_clock_tap_south

In the global routes of this run the same 80 nets have no lower-layer guide
longer than one routing cell, and the mixed net has 2,015 um of guides on
the lower layers.

Why global routing looped (GRT-0273)
------------------------------------

When overflow remains after the extra iterations, the global router takes
the non-default rule off the nets that cross an overflowed routing cell, a
few at a time, and runs the 30 extra iterations again::

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: g_lane\[0\].u_lane/u_bank/net11034
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: g_lane\[0\].u_lane/u_bank/net11040
    [INFO GRT-0102] Start extra iteration 1/30

The overflow at the banks' edges has no capacity and never clears, so every
net with a rule that touches those cells costs another round. In the first
attempt (``cts_base.rst``) the rows were not yet cut at the banks, the route
had 193 overflows along the bank edges, and the stock tree's nets crossed
them (``clknet_3_0_0_clk_regs`` is a source of one in its congestion report
at iteration 25), so the 118 nets with the rule took one round each. The
router drops the rule only from its own model: the nets in the database
keep it, and the detailed router applies it.

Global routes of the pass-2 database with the flow's global route setup
showed the cause. Giving the rule to the clock nets alone did not loop, and
giving it to the 46 signal nets that own the overflow did:

.. list-table::
   :header-rows: 1

   * - Global route of 4_cts.odb
     - Nets with the rule
     - GRT-0273
     - Overflow
     - Time
   * - clock nets, trunk rule (0.6 um), congestion allowed
     - 81
     - none
     - 46, all at the bank edges
     - 2:11
   * - as above, congestion not allowed
     - 81
     - none
     - 46, stops with GRT-0116
     - 2:11
   * - signal nets in the overflowed cells, trunk rule
     - 46
     - 21 nets in five rounds, then stopped by hand
     - not reached
     - over 12 min
   * - this run: clock nets at 0.8 um, long nets buffered
     - 81
     - 2 (``clknet_2_3_0_clock_tap_0_regs``, ``clock_tap_0``)
     - 29
     - 5:59

With the long nets buffered, the routes near the histogram banks changed and
two clock nets crossed an overflowed cell, which cost two rounds. The loop
is therefore bounded by the number of nets with a rule that cross the bank
edges. Each round costs about two minutes, and removing the bank-edge
overflow (``route_base.rst``) would remove the rounds.

Antennas and padding
--------------------

``flow/antenna_repair.tcl`` now sources ``flow/padding.tcl`` before the
repair, whose legalization then keeps the padding. Where the repair stacks
many diodes around one pin it still put one against a flip-flop (two counts
on a trial database), so the script legalizes once more before
``check_placement``.

The repair cannot skip a net: it stops on a dont_touch net (ODB-0373) and
crashes on a special one. The script therefore wraps ``repair_antennas``, the
flow's own calls after detailed routing included, and removes the diodes that
each call put on a clock net, leaving that net its jumpers. Before detailed
routing the repair placed 2,935 diodes and 339 jumpers, and 112 diodes came
off 11 clock nets::

    Antenna repair: removed 112 diodes from 11 clock nets
      clknet_1_0__leaf_clock_tap_0: 12
      clknet_1_0__leaf_clock_tap_2: 22
      clknet_1_0__leaf_clock_tap_3: 20
      clknet_1_1_0_clock_tap_south: 45
      clock_trunk_centre: 5

Four clock nets were still over the ratio on the global routes:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin
     - Layer
     - Ratio
   * - clknet_1_1_0_clock_gated_6
     - clkbuf_leaf_26_clock_gated_6/A
     - met3
     - 2,035.8 against 400
   * - clock_trunk_centre
     - clock_tap_2_0/A
     - met3
     - 1,686.0 against 400
   * - clknet_1_0__leaf_clock_tap_3
     - lane 3 bank clk0
     - met3
     - 5,093.5 against 3,872.3
   * - clknet_1_0__leaf_clock_tap_2
     - lane 2 bank clk0
     - met3
     - 5,072.4 against 3,872.3

The first two are met3 runs of about 1 mm and 0.9 mm into a buffer input
that reach the driver only through met4. The other two are the nets that
carry a bank's clock pin, whose view states a gate area of 0.06 um2, from a
tap about 600 um away.

``flow/global_route_setup.tcl`` buffers every signal net longer than
``BGS_MAX_WIRE_LENGTH`` (800 um) with ``repair_design -max_wire_length``
before the first route, with ``DONT_USE_CELLS`` applied, since the step
applies it only later and the first trial took ``probe_p_8`` cells as
buffers. This OpenROAD has no flow variable for it. At 800 um it added 85
buffers on 81 nets. On the global routes it changed little: 526 nets over
the ratio against 527 in a trial without the buffers, three
``bank_clr_addr`` nets in both, since most
of them are met3 runs of a few hundred microns into a small gate. A limit
short enough to reach those would buffer about 1,400 nets (1,367 signal nets
span more than 300 um on the placement, 457 more than 500 um). The flow's repair after detailed routing was tried for two rounds
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 2``). Detailed routing converged in nine
iterations with no violation, the repair found 75 violations and placed 173
diodes, and its own incremental route then stopped with a heap underflow on a leaf
clock net, right after dropping the spacing rule of two others, so the step
wrote no database::

    [INFO GRT-0015] Inserted 173 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_tap_south
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clock_gated_6
    [ERROR GRT-0183] Net clknet_3_0__leaf_clock_tap_0_regs: heap underflow during 3D maze routing.

Whether the rules cause the underflow was not tried. That repair is off
again, and the figures below come from a second detailed route without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - This run
   * - rule 1 count (``scripts/check_rules.py``, 80 nets)
     - 2,720
     - 1,816
   * - of which spacing below twice the minimum
     - 1,649
     - 0
   * - of which wires off met3 and met4, vias off a pin
     - 606, 465
     - 1,104, 712
   * - rule 2 count
     - 378
     - 0
   * - nets over the antenna ratio after detailed routing
     - 65 (5 clock nets)
     - 75 (11 clock nets)
   * - diodes, of which on clock nets
     - 3,572, 202
     - 2,823, 0
   * - detailed routing iterations, violations left
     - 9, 0
     - 9, 0
   * - overflow of the first global route
     - 43
     - 29, all at the bank edges
   * - setup WNS at global route after repair
     - +0.003 ns
     - -0.064 ns (TNS -42.3 ns)

What the clock tree needs
-------------------------

- No net may feed both a buffer or gate and a register or bank clock pin,
  since the router then takes it for a leaf net and routes it on met1 to met4.
- A clock input accepts a piece of met3 or met4 that reaches the driver only
  through a higher layer of at most 400 times its gate area in side wall,
  which is 1.6 um2 per micron of wire on those layers: about 210 um into a
  clkbuf_16, 105 um into a clkbuf_8 or an sdlclkp_4 and 50 um into a
  clkbuf_4. On the global routes jumpers cleared every upper net but two, whose
  met3 runs into one buffer were 0.9 and 1.1 mm, and after detailed routing
  three upper nets were over, so a stage should not run more than about
  1 mm on one layer to its loads.
- A bank clock pin (0.06 um2 in the view) on a net driven by a clkbuf_16
  (3.18 um2 of diffusion, ratio 3,872) accepts 232 um2 of side wall on the
  whole net, about 145 um on met3 or met4 and 330 um on met1 or met2. Each
  bank clock pin needs its own leaf buffer within about 100 um of wire.
- An upper net that crosses the banks' edge rows (y = 814.2 and 1,883.7 um)
  costs a round of global routing for each such net (GRT-0273).

Rule 2 holds on the routed database. The spacing part of rule 1 holds on
every net, and what is left of rule 1 is pin access: the detailed router
reaches the cells' li1 pins on met1 and met2 and climbs to met3 a short way
off the pin, and it does so more often with the wider spacing than without.
The figures come from ``scripts/check_rules.py`` on ``5_2_route.odb`` and
from the flow's ``drt_antennas.log``.

What failed or was not checked
------------------------------

- Rule 1 fails with 1,816 counts, all of them wires on met1 and met2 or vias
  off a pin at the ends of the 80 nets. No way to make the detailed router
  stack its vias on the pin was found, and none was tried beyond the
  router's own settings.
- 75 nets are over the antenna ratio after detailed routing, 11 of them clock
  nets that the repair may not give diodes, against 65 in the second pass.
  Buffering at 800 um did not lower the count, and the repair after detailed
  routing stopped with GRT-0183 (above), so the goal of no net over the ratio
  is not met.
- Setup at global route is 0.064 ns short after repair (TNS -42.3 ns) where
  the second pass closed, with the 85 extra buffers and the clock nets' new
  rule. No extraction or sign-off timing was run on this database.
- Fill, the final stage, GDS, DRC and LVS were not run.
- Rule 3 is unchanged at 359, since the power grid was not touched.

Rule 1 at the pin access region
-------------------------------

The specification now says what "at a pin" means in rule 1: inside the pin's
access region, which is the placement box of the cell that owns the pin.
``scripts/check_rules.py`` groups the wires and vias below met3 of each net
above the gates into runs of touching shapes. A run must touch the pins of one
cell and stay inside that cell's box. Every shape that reaches outside the
box counts, and so does every shape of a run that joins two cells or touches
no pin. The layer range and the spacing parts are unchanged. The earlier
figure, with vias on the pin shape and lower-layer metal only inside that via
stack, stays in the report as the strict reading, for information. The table
keeps one row a rule::

    Rule  Count  Result  Description
    1      5651  FAIL    clock trunks on met3 and met4 at double spacing, lower layers only in the cell of their pin
    2         0  PASS    one site of padding beside every flip-flop and every cell with five or more signal pins
    3         0  PASS    every fourth met4 track free outside the macros and their pin-access bands
    4         0  PASS    no signal or clock net on met5
    Rule 1 under the strict reading (via stacks on the pin shapes), for information: 5691

``scripts/plant_rule_faults.py`` plants a second rule 1 fault beside the met2
segment on ``clk``: a met2 run that joins two pin stacks which were each
inside their own cell. On release 1.0 it chose ``clock_tap_131`` and the gates
``clock_gate_145`` and ``clock_gate_174``, two ``sdlclkp_4`` in adjacent rows
that share 2.3 um of edge. The run crosses that edge, so it stays inside the
two boxes together but in neither alone. The counts of release 1.0's ``6_final.odb`` before and
after the planted faults:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With planted faults
   * - rule 1
     - 5,651
     - 5,662
   * - rule 1, strict reading
     - 5,691
     - 5,695
   * - rules 2, 3, 4
     - 0, 0, 0
     - 1, 1, 1
   * - lower-layer runs inside one cell
     - 361 of 1,208
     - 359 of 1,208

Rule 1 rose by eleven. The ``clk`` segment is a run that reaches no pin (one
count), and the joined run counts ten: the three planted wires and the seven
shapes of the two stacks, which were clean before. The strict figure rose by
four, since those stacks stand on their pins. The report names the join::

    clock_tap_131: met2 wire at (1640.060, 1288.105) to (1640.200, 1290.965), joins clock_gate_145, clock_gate_174

What is left on release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the new reading release 1.0 counts 5,651 for rule 1 (5,691 under the
strict reading) and 0 for rules 2, 3 and 4. The two readings count different
shapes: the new one allows jogs inside a cell that the strict one counted,
and counts stacks on a pin that join another cell. Of the 1,208 lower-layer
runs on the 244 nets above the gates, 361 stay inside one cell. The others:

.. list-table::
   :header-rows: 1

   * - Kind of run
     - Runs
     - Shapes
   * - joins gates of one tap (``sdlclkp_4`` clock pins)
     - 212
     - 2,105
   * - joins a tap buffer and its gates
     - 155
     - 1,514
   * - joins ``clkbuf_16`` of one stage (root, centre, column)
     - 63
     - 822
   * - joins ``pclk`` tree cells
     - 5
     - 32
   * - leaves the box of its pin's cell
     - 390 pins
     - 1,112
   * - reaches no pin
     - 17
     - 66

Most counts are ties between neighbouring pins of one net. The global router
gives the routing cell (6.9 um) of every pin a guide on the lower layers.
These guides touch where two pins of a net sit in one routing cell or in
adjacent ones, so the detailed router can join the pins there instead of
climbing to met3 at each. The
``sdlclkp_4`` clock pin is itself on met1, so two gates of one tap, whose
boxes are typically 2.8 um apart (about one row), are joined by one met1 or
met2 run. The parallel ``clkbuf_16`` of the root, centre and column stages
sit side by side (their boxes touch in 50 of those 63 runs), and their inputs
and outputs are tied on met1.

Where a run stays with one pin, it usually climbs to met3 just outside the
cell: met2 wires and via2 are 895 of the 1,112 shapes. Of the 389 cell pins,
238 are within 2 um of their box and 11 are 20 um or more away. At 73% of
the gate clock pins whose access leaves the box, a via2 landing centred on
the pin would have another net's met3 within 0.8 um (the doubled spacing),
against 36% at the gates whose access stays inside. That was measured on the
final database, so it shows a correlation, not the order in which the router
placed the wires. Fifteen met2 wires are 20 um or longer, 1,446 um together
on nine nets. Two of them (548 and 138 um on ``clock_column_32``) follow met2
guides of the global route (580 and 145 um in ``5_1_grt.odb``). No other net
above the gates has a lower-layer guide longer than 21 um, so the others,
among them 214 um on ``clock_column_11``, were made by the detailed router.
The 17 runs that reach no pin are mostly met2 jogs between two via2 in the
middle of a met3 route, up to 163 um from any cell of the net.

The next routed run therefore needs every pin of these nets to reach met3
inside its own cell before the detailed router can tie it to a neighbour.
Rule 1 fails on release 1.0 under both readings. The figures come from
``scripts/check_rules.py`` and ``scripts/plant_rule_faults.py`` of this
change on release 1.0's ``6_final.odb``. No routing was run for this record.

Release 1.1
-----------

The tree with one driver a net has no parallel stage, so the joins between
buffers of one stage are gone, but it has 998 gates on 169 taps and more
clock cells side by side in the dense middle of the band. On release 1.1
(runs/release_1_1.rst) rule 1 counts 5,921 under the pin-access reading and
5,255 under the strict one, on 217 of the 220 nets above the gates. 4,718
shapes are in runs that join two cells of one net and 1,106 lie outside the
box of the cell whose pin they reach (median 1.9 um, largest 39.3 um). The
layer range and the double spacing hold on every net. Two cures were not
tried: placing the clock cells so that their inputs lie under a met2 and
met3 crossing, and writing the pin drops by script before detailed routing.

