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
