Release 1.7 build
=================

Release 1.7 was to be the layout of the mended APB bridge (commit 4842f57,
which drops the bridge's request whenever the core is in reset, so that a
transfer that the master left is not performed again after an ``rst_n``).
It was built by ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh
clone of 4842f57, with ``build/`` linked to an empty folder under
/var/cache. The build fails the sign-off: the main detailed route ended with
18 violations at the south pins of ambient bank A0, and they reach the
finished layout as router violations, six met4 spacing errors in the kit's
deck, one short in LVS and two shapes on a reserved met4 track (rule 3). No
layout of the mended RTL is signed off. Release 1.6 (runs/release_1_6.rst)
remains the last signed-off layout, of the RTL before 4842f57.

How the build ran
-----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Command
     - Outcome
   * - Release 1.7 build
     - 4842f57 for every step through the hand-off, ea3b395 for the checks
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL (routing, drc, lvs); the project's rule check fails on
       rule 3 and its clock check on the insertion delay
   * - Track repair trial
     - working tree
     - the main route's nets on a reserved track routed again, on a copy
       of the build's last antenna round
     - rule 3 at 0, but still 18 router violations, one of them new
   * - Violation repair trials
     - working tree
     - the nets in the router's report, and their neighbours, routed
       again on the same copy
     - 23 violations after the first iterations; stopped by hand
   * - Band block trial
     - 6a8f6d0
     - ``BGS_CLOCK_BAND_BLOCK=1 make route_prepare``, then ``make
       orfs-do-5_2_route``, from a copy of the build's ``4_cts.odb``
     - main route at 0 violations, rules 1 to 4 at 0 on it; not taken
       further

The clone was moved from 4842f57 to ea3b395 during the antenna step. The
commits between change only the testbench and documents (``tb/``,
``doc/``), which no step of the layout reads, so the sign-off command and
the project's checks ran the bench of ea3b395 on the layout of 4842f57.

The build took 17 minutes to the global route, 13 for two pre-route
rounds, 44 for the main route, 109 for eight antenna rounds, 4 for the
finished layout and about 40 for the hand-off and the checks. The antenna
rounds took 11 to 21 minutes each, against an average of 7 on release 1.6's
machine, because every round ran the router's first passes again and this
machine ran them more slowly.

The verdict
-----------

``signoff run signoff/bgs.toml --record`` in ``make signoff``::

   FAIL  routing      4 of 7 items passed, 705 s
           fail rules/Metal_Spacing/met4: 12 in .../routing/violations.txt: inst:u_map/g_bank[0].u_bank/u_macro and u_map/g_bank[0].u_bank/net10004 at 144.960 399.600 um, ...
           fail rules/Short/met4: 6 in .../routing/violations.txt: inst:u_map/g_bank[0].u_bank/u_macro and u_map/g_bank[0].u_bank/net10064 at 212.855 399.600 um, ...
           fail shorts: 1 shorts: the unconnected pin u_map/g_bank[0].u_bank/u_macro/dout0[2] to u_map/g_bank[0].u_bank/net10049 on met4 at 196.525 399.290 um
   FAIL  drc          3 of 4 items passed, 1720 s
           fail rule/m4.2: 6 of 'm4.2 : min. m4 spacing : 0.3um' at (313.92, 399.03) in bgs, (284.58, 398.99) in bgs, (242.64, 399.01) in bgs and 3 more
   FAIL  lvs          9 of 10 items passed, 1020 s
           fail shorts: 1 shorts: u_map/g_bank[0].u_bank/net10049 [...] with the unconnected pin u_map/g_bank[0].u_bank/u_macro/dout0[2] [...]
   SIGNOFF FAIL bgs (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed: the bench with the new cases, coverage (99.6% of
lines and branches), mutants (29 of 30, the survivor the one that ``make
proof`` covers), equivalence, gate-level simulation, crossings, antennas,
the grid and drop, slack in both modes at every corner, clocks, electrical
and the constraints.

The project's checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.py``
     - fail: rules 1, 2 and 4 at 0 (rule 1 also 0 under the strict
       reading), rule 3 at 2 (``u_map/g_bank[0].u_bank/net9186``, two met4
       wires within 0.45 um of the reserved track at x = 644.46 um, y 395.95
       to 399.46 um, below the band of bank A0), on the main route and on
       the finished layout
   * - ``scripts/check_clock.py``
     - fail: insertion 3.660 ns at ss (2.062 at tt, 1.390 at ff); tree skew
       0.602, 0.337 and 0.222 ns; both modes alike
   * - ``scripts/check_views.py``
     - fail: 35 of 36 checks pass; the reserved-track check reads the rule
       report above
   * - ``scripts/clock_gating.py``, ``scripts/scan_shift.sh``,
       ``scripts/four_state.sh``, ``scripts/bench_generators.sh``,
       ``scripts/power_workload.sh``
     - pass (93.0% of 3,697 flip-flops gated; eight chains with one lockup
       latch; 50.4 mW at tt on the workload, 8.8 mW of it in the clock tree
       and 33.3 mW in the macros)

Cause
-----

All 18 violations lie on met4 along the south edge of bank A0
(``u_map/g_bank[0]``, whose south edge is at y = 398.93 um), where its write
and port 0 pins sit. Nine nets' stubs jog inside their pins' shapes at
y = 399.35 to 399.65 um and reach the macro's obstruction, or come within
0.3 um of it or of their own metal. ``net10049`` (``din0[9]``) runs down
over the unconnected pin ``dout0[2]`` 0.3 um beside it, and ``net9186``
(``addr1[7]``) jogs below the band 0.03 um from the reserved track's
obstruction at x = 644.46 um. The
main route's last iteration and each antenna round's report list the same
18::

   [INFO DRT-0199]   Number of violations = 18.

The pre-route routed the level net ``clock_tree_0_0_0_1`` on met3 at y =
397.99 to 398.29 um, from x = 24.23 to 716.37 um, 692 um along A0's south
edge and inside its 2 um pin-access band. It is the only clock wire in any
bank's band in this build. With its double spacing the band's met3 is
closed from y = 397.39 um up, so a pin has 0.46 um of met3 between the
clock wire's spacing and the band's lower edge, and below the band every
fourth met4 track is reserved. The router found no clean way down for the
pins in the stretch where a reserved track, a neighbouring pin 0.3 um
away and the clock wire meet.

Trials on the routed database
-----------------------------

Two repairs on a copy of the last antenna round's database did not clear
the violations:

- The offender of rule 3 was routed again with the reserved track's
  clearance blocked below the band. Rule 3 then read 0, but the router
  could only reach ``addr1[7]`` by a jog inside the macro's obstruction
  (a short at x = 643.39 to 644.00 um), and the 18 violations stayed.
- The 11 nets of the router's report and the one net within 1 um of a
  violation were routed again from their guides, and in a second trial
  25 nets within 3 um on any layer. Both stood at 23 violations after their
  first iterations and were stopped by hand.

Neither repair is in the flow. The second is kept as
``scripts/violation_trial.tcl``, with its net lists from
``scripts/route_repair_nets.py`` (``--reach 1``, and ``--reach 3
--any-layer``); the first ran from a working-tree script that was not kept.
The repair that the cause points to is the
pre-route: with ``BGS_CLOCK_BAND_BLOCK=1`` it blocks met3 over every bank's
north and south bands, 2.6 um deep (the band and the clock wire's double
spacing), while it routes the clock nets. It is off by default until a full
build has passed with it.

Band block trial
----------------

The trial ran the global route, the pre-route and the main route again from
a copy of the build's ``4_cts.odb``, with ``BGS_CLOCK_BAND_BLOCK=1``::

   Clock pre-route round 1: met3 blocked over 16 pin-access bands
   Clock pre-route: 214 nets frozen, 2 with violations: clock_tap_3, clock_tree_1_1_0_1; 2 over the antenna ratio: clock_tree_0_0_0_1, clock_tree_0_0_0_0
   Clock pre-route: 218 nets frozen, 0 with violations: ; 0 over the antenna ratio:

The pre-route took the same two rounds, with the same moves and rings, as
the build's. No clock wire lies in any bank's band on its database, and
``clock_tree_0_0_0_1`` now runs on met3 at y = 389.8 to 391.5 um, below
A0's band. The main route ended clean in 35 minutes, with the same wire
length as the build's main route (2,033,049 um against 2,033,050)::

   [INFO DRT-0199]   Number of violations = 0.

``scripts/check_rules.py`` on its ``5_2_route.odb`` reads rules 1 to 4 at 0
(rule 1 also 0 under the strict reading). The trial stopped there: the
antenna rounds, the finished layout, the sign-off and the clock figures
were not run, so the switch stays off until a full ``make signoff`` passes
with it.

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7 build
   * - Sign-off verdict
     - SIGNOFF PASS, release bars pass
     - SIGNOFF FAIL (routing, drc, lvs)
   * - Router violations at the end of the route step
     - 0
     - 18
   * - Rules 1, 2, 3, 4
     - 0, 0, 0, 0
     - 0, 0, 2, 0
   * - Nets over the antenna ratio, slew misses
     - 0, 0
     - 0, 0
   * - Clock insertion at ss, tt, ff (late derate)
     - 3.605, 2.060, 1.387 ns
     - 3.660, 2.062, 1.390 ns
   * - Tree skew at ss, tt, ff
     - 0.634, 0.363, 0.231 ns
     - 0.602, 0.337, 0.222 ns
   * - Setup, func, at ss, tt, ff
     - +0.607, +3.353, +4.254 ns
     - +0.231, +3.441, +4.335 ns
   * - Setup, shift, at ss, tt, ff
     - +4.839, +8.901, +10.529 ns
     - +5.489, +9.251, +10.750 ns
   * - Hold, func, at ss, tt, ff
     - +0.509, +0.202, +0.097 ns
     - +0.398, +0.164, +0.081 ns
   * - Hold, shift, at ss, tt, ff
     - +0.312, +0.166, +0.092 ns
     - +0.280, +0.155, +0.081 ns
   * - Worst register clock pin slew at tt
     - 127.1 ps
     - 120.7 ps
   * - Cell area, wire length (sign-off figures)
     - 328,588 um2, 2.094 m
     - 329,451 um2, 2.089 m
   * - Timed and excepted endpoints
     - 20,623 and 4,304
     - 20,721 and 4,412
   * - Static IR drop
     - 0.31%
     - 0.31% (5.64 mV)

The worst setup path at ss is now ``u_prob/high_q[15]`` to
``g_gen[1].u_generator/buffer_q_q[5]`` (+0.231 ns), and the worst hold
``g_gen[0].u_generator/power_q[31]`` to ``triple_q[7]`` at ff (+0.081 ns),
both inside the datapath, on a placement that differs from release 1.6's
after the bridge change. The timing figures are those of a layout that fails
the sign-off and are not a release's.

Pictures
--------

``runs/route_release_1_7.png`` is written by ``scripts/layout_picture.py``
from the build's ``6_final.odb``.

What was not run, and weaknesses
--------------------------------

- The release bars (``--release``) were not run, since the build fails.
  ``runs/signoff.csv`` keeps release 1.6's figures.
- The route step does not stop when its last detailed route leaves
  violations. The sign-off's routing check is what showed them.
- The routed slew repair again found no path along one wire (``Routed slew
  repair: no driver or load on the wire of
  u_map/g_bank\[3\].u_bank/net11806`` in round 5), as in release 1.6. The
  net was not over its limit in the next round's reading.
- The fallback route (``BGS_CLOCK_PREROUTE=0``) was not built.
