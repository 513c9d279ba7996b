Antenna repair after detailed routing
=====================================

Release 1.1 (``release_1_1.rst``) left 107 nets over the antenna ratio after
detailed routing, 12 of them clock nets above the gates, because the flow's
repair after detailed routing was off. This record takes release 1.1's
routed database (``5_2_route.odb``, before fill) through that repair in a
scratch build with four threads, finds why it failed, and checks the fix
in the wrapper of ``flow/antenna_repair.tcl``. The same database also gives the step from global
route to detailed route that sets the ratio margin of the repair before
routing.

Every run below is a session of its own (``make orfs-run``) that reads the
copied database and runs the lines of ``detail_route.tcl`` after its
``detailed_route``: ``repair_antennas`` through the wrapper of
``flow/antenna_repair.tcl``, then ``detailed_route`` with the flow's
arguments, for up to five rounds.

Why the repair failed
---------------------

On a saved routed database the repair crashes while placing its first
diode::

   [INFO GRT-0012] Found 107 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

The repair names its diodes ``ANTENNA_1`` on from a count that the session
keeps, and the database already holds ``ANTENNA_1`` to ``ANTENNA_2826`` from
the repair before routing. Renaming those diodes removes the crash, and in
one session the names go on from the last round (``ANTENNA_627`` after five
rounds). In the flow both repairs run in the same session, so the flow
should not meet this crash, although no full run has shown it yet. The
sessions below rename the earlier diodes to stand in for that.

With the crash out of the way, the repair placed its diodes and its
incremental global route then stopped, after dropping the spacing rule of
two clock nets from its own model::

   [INFO GRT-0015] Inserted 396 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tree_1_0_1_0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tree_0_1
   [ERROR GRT-0183] Net g_lane\[0\].u_lane/u_bank/net12785: heap underflow during 3D maze routing.

Note that the underflow is on a signal net. With the non-default rules taken
off all 220 nets that carry one, the same call finished in 13 s and the
detailed route that followed converged with no violation.

Fix
---

The wrapper of ``repair_antennas`` in ``flow/antenna_repair.tcl`` now does
three things when the design has detailed routes:

- It takes the non-default rules off every net for the repair and its
  incremental global route, and puts them back before it returns, so the
  detailed route of the repaired nets applies the double spacing again.
- It removes the diodes that the repair put on clock nets, as before.
- It legalizes the new diodes with every other cell held in place and runs
  ``check_placement``. Without this step the repair left 16 diodes against
  padded cells (rule 2 count 16). The repair removes the wires of every net
  that it changes, so a moved diode is routed with its net.

With the wrapper, ``flow/config.mk`` turned the flow's repair after detailed
routing on with five rounds for release 1.2's second start, which stopped
in the flow's own session (below), so it is off again.

Results
-------

The fixed wrapper, run on release 1.1's routed database with four threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Found
     - Diodes placed
     - Removed from clock nets
     - Nets over after the route
     - Time (s)
   * - 1
     - 107
     - 396
     - 32 (12 nets)
     - 22
     - 409
   * - 2
     - 22
     - 116
     - 26 (8 nets)
     - 13
     - 457
   * - 3
     - 13
     - 72
     - 27 (8 nets)
     - 9
     - 343
   * - 4
     - 9
     - 38
     - 23 (7 nets)
     - 7
     - 330
   * - 5
     - 7
     - 24
     - 22 (6 nets)
     - 6
     - 279

The five rounds took 1,834 s (31 minutes) and added 516 diodes. Every
detailed route converged with no violation, ``design_is_routed`` holds, and
``check_placement`` passes. A late round costs nearly as much as the first,
because the detailed router reads the whole design each time. The rounds
stay at five, since the last signal net cleared only in the fifth round of
the first trial, which ran the wrapper without the legalization (13, 5, 2,
1 and 0 signal nets after the rounds).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After the repair
   * - nets over the ratio (``check_antennas``)
     - 107
     - 6
   * - signal nets over the ratio
     - 95 (27 of them bank pins)
     - 0
   * - clock nets above the gates over the ratio
     - 12
     - 6
   * - rule 1 count (``scripts/check_rules.py``)
     - 5,921
     - 6,126
   * - rule 1, spacing below twice the minimum
     - 0
     - 0
   * - rule 1, strict reading
     - 5,255
     - 5,497
   * - rules 2, 3 and 4
     - 0, 0, 0
     - 0, 0, 0
   * - diodes on clock nets
     - 0
     - 0

The rewired clock nets keep double spacing and stay on met3 and met4 between
their pins. Rule 1 rose by 205 counts, all on the clock nets that the repair
rewired (``clock_tree_1_0_0_1`` 20 to 66, ``clock_tree_1_0_1_1`` 17 to 49,
``clock_tree_1_1_1_3`` 16 to 47). They are met1 and met2 shapes: 149 more
outside the cell of the pin that they reach, and 60 more in runs that reach
no pin of the net. The count grows with the rounds (6,019 after the first).
Those nets had diodes during the repair's incremental route. Routing them
again in a second incremental route after the diodes came off, still
without the rules, was tried for one round and gave 6,081 (168 shapes
reaching no pin against 140), so the guides to the removed diodes do not
explain the rise, and that step is not in the flow.

The six clock nets left are met3 runs into buffer and gate inputs:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst pin
     - Ratio on met3
   * - ``clock_tree_0_0_0_0``
     - ``clock_tap_buffer_8/A``
     - 1,207.2 against 400
   * - ``clock_tree_0_1_0_0``
     - ``clock_tap_buffer_59/A``
     - 5,905.1 against 3,436.2
   * - ``clock_tree_1_0_0_1``
     - ``clock_tap_buffer_104/A``
     - 566.5 against 400
   * - ``clock_tree_1_1_1_0``
     - ``clock_tap_buffer_153/A`` to ``155/A``
     - 562.9 against 400
   * - ``clock_tap_4``
     - ``clock_gate_760/CLK``
     - 501.9 against 400
   * - ``clock_tap_116``
     - ``clock_gate_580/CLK``
     - 425.7 against 400

Ratio margin before routing
---------------------------

The repair before routing flags a pin when its ratio on the global routes
is over (100 - margin)% of the limit. To see which margin would have caught
the pins that detailed routing put over, each of the 107 nets was checked on
its own guides in ``5_2_route.odb`` with the routed wires removed
(``check_antennas -net``). The guides are those of the last incremental
route, after the repairs of slews, loads and hold.

.. list-table::
   :header-rows: 1

   * - Signal-net pins over after routing
     - Pins
     - Driver counted on the guides
     - Margin that would have caught them
   * - met1 into a cell
     - 20
     - 14
     - 37 to 96%, three at 50% or less
   * - met2 into a cell
     - 21
     - 16
     - 42 to 99%, two at 50% or less
   * - met3 into a cell
     - 44
     - 21
     - 38 to 98%, six at 50% or less (two already over on the guides)
   * - met3 and met4 into bank pins
     - 28
     - 1
     - none for 27: 24 have no met4 on the pin in the guides and 3 were
       already over

For 51 of the 85 cell pins the global route reaches the driver on the same
layer, so the check counts the driver's diffusion (limit 2,774 to 4,026),
while the detailed router joins the driver through a jog on another layer
and leaves the run on the gate alone (limit 400). The routed run is about
as long as the guide's (0.65 to 1.96 times on met1), so most of these pins
need a margin of 63 to 86%. Four met1 pins got a run that the
guide had on another layer (``u_drain/_2138_/A1``, 19.2 on the guides and
923.3 routed). The pins that a margin can reach are the routes that grew by
1.9 to 2 times (``u_map/_691_/SCE`` 253.2 to 500.5, ``u_drain/_1801_/B``
210.6 to 401.0). The present 30% catches none of them. A margin of 50% is
proposed: it catches 11 of the 85 cell pins (every case that needs 48% or
less), while the next case needs 58%. It is not in the flow yet, because the
diodes that it adds before routing and its effect on the repair's
incremental route, which runs without an allowance for overflow, were not
run. The repair after routing clears the rest.

In the flow's session
---------------------

Release 1.2's second start (runs/release_1_2.rst) ran the repair in the
flow's own session, after a detailed route that ended with no violation.
The first round placed its diodes, and the detailed route of the repaired
nets stopped before routing::

   [INFO GRT-0015] Inserted 339 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The repairs before detailed routing end their incremental global routes
with congestion allowed, and the repair's own incremental route in the same
session then leaves guides marked as congested, which the detailed router
refuses. The wrapper now writes the guides of each net that has such a mark
again without it, after the repair and before the detailed route. The
global route had no overflow, and the marks come only from the incremental
route of the repaired nets.

With that change the flow's detailed route step was run from release 1.2's
global routes (``5_1_grt.odb`` of the second start, the same database as
the release's) at six threads, beside the release run. Every detailed route
of the repaired nets ended with no violation:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio before the round
     - Diodes placed
     - Diodes taken off clock nets
   * - 1
     - 91
     - 339
     - 27 from 9 nets
   * - 2
     - 17
     - 112
     - 25 from 7 nets
   * - 3
     - 11
     - 70
     - 25 from 6 nets
   * - 4
     - 10
     - 61
     - 24 from 6 nets
   * - 5
     - 9
     - 44
     - 24 from 6 nets

After the fifth round 7 nets are over the ratio (``check_antennas``): six
clock nets above the gates (``clock_tree_1_1_1_0``, ``clock_tree_1_1_1_3``,
``clock_tree_0_1_0_0``, ``clock_tree_0_0_1``, ``clock_tree_0_0_0_0`` and
``clock_tap_4``), which get jumpers only, and one net into a histogram bank
pin (``g_lane[2].u_lane/u_bank/net12836``). The step took 68 minutes with
the five rounds, on six threads that shared the machine with the release
run.

The database was then finished (``make final``), its hand-off views were
written (``make handoff``), and the sign-off command ran the routing,
electrical, slack, clocks and antenna checks on it (``--only``, with an
output folder of its own), beside ``scripts/check_clock.py`` and
``scripts/check_rules.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - With the repair after routing
   * - Nets over the antenna ratio (sign-off)
     - 91
     - 7
   * - Worst setup, worst hold, all modes and corners
     - +0.538, +0.116 ns
     - +0.535, +0.123 ns
   * - Slew, capacitance and fanout misses
     - 0
     - 0
   * - Register clock pins over 150 ps at tt
     - 2 (152.9 ps)
     - 2 (153.2 ps)
   * - Clock insertion at ss, tree skew at ss
     - 3.545, 0.607 ns
     - 3.523, 0.586 ns
   * - Rule 1, pin-access reading
     - 5,506
     - 5,696 (5,298 strict)

The seven nets are the six clock nets above and one input of a histogram
bank (``din0[31]`` of lane 2, 14,541.7 against 12,893.5 on met4). The other
sign-off checks (DRC, LVS, power, drop and the checks of the netlist and
bench) were not run on this database, which is not a release.

What was not run
----------------

- The repair in the flow's session was run through the detailed route step
  only. Fill, extraction, timing and sign-off were not run on its database.
- No extraction, timing, DRC, LVS or sign-off was run on the repaired
  database. The repair adds 516 diodes and reroutes every net that it changes, so
  setup, hold and slew must be checked again in the next full run.
- The time at eight threads was not measured.
- The ratio margin of 50% was not run.
- The rule 1 rise of 205 counts on the rewired clock nets is not fixed, and
  its cause is not known.
