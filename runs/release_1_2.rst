Release 1.2 run
===============

Release 1.2 is the flow of commit 2356d4f, built by ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit, with
``build/`` linked to an empty folder under /var/cache. Its flow changes
from release 1.1 are the third design of the core clock tree (root at the
west end of the band, gates kept at the size whose leaf net switches
within 135 ps at tt, runs/clock_tree.rst) and the clock stage and sink
reports at the clock tree step and on the global routes. Synthesis,
floorplan and placement are release 1.1's, and the placement came out the
same.

Two starts stopped
------------------

The first start, from a clone of commit b2cbe03 that was brought to
05b2d1f before its detailed route step (the two differ only in that step),
also routed the clock nets above the gates in detail before the other nets
(runs/rule1_trials.rst). The
pre-route itself ended as on the trials, but the main detailed route then
stopped before its first iteration::

   Clock pre-route: 216 nets frozen, 3 left to the main route: clock_tree_1_1_1_2, pclk_delay_2, clock_tap_11
   [ERROR DRT-0218] Guide is not connected to design for net _00_

A trial of the same step from the third tree's global routes had stopped
the same way, and two more variants of it did too, so the pre-route was
taken out of the flow (ef18ff1) and the release started again from a new
clone.

The second start, at commit ef18ff1, also ran the antenna repair after
detailed routing, in five rounds with the non-default rules lifted for its
incremental global route (runs/antenna_repair.rst). The main detailed route
ended with no violation in its 7th iteration, counted from 0, and the first round of the
repair found 91 nets over the ratio and placed 339 diodes, of which it
removed 27 again from nine clock nets. The detailed route of the repaired
nets then stopped before routing::

   Antenna repair: non-default rules off 219 nets
   [INFO GRT-0012] Found 91 antenna violations.
   [INFO GRT-0015] Inserted 339 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The same repair had run to the end in sessions of its own on release 1.1's
routed database. In the flow's session the repairs before detailed routing
end their incremental global routes with congestion allowed, which is the
likely difference. The repair after routing was turned off again (2356d4f),
and the third start is the release.

The release run
---------------

The third start, at commit 2356d4f, rebuilt synthesis, floorplan,
placement, clock tree, routing, the finished layout and the hand-off views,
then ran the sign-off command beside the project's own checks and the power
report last, in about 81 minutes at eight threads. Its clock tree step and
global routes match the second start's (the same clock sink figures at both
steps, no overflow). The detailed router reached no violation in its 7th
iteration, counted from 0 (1,889 s). runs/signoff.csv holds the figures that the run wrote
with ``--record``. The command's verdict::

   SIGNOFF OPEN bgs (not signed off): 27 passed; open: antenna, clocks; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants
     - pass: 30,631 logic cells; 99.6% of lines and branches; 29 of 30
       mutants and 20 of 20 control (survivor: ``match_write_q`` never
       reset, proven equivalent by ``make proof``)
   * - equiv, rtl, gatesim, crossings, constrained, sdc, exceptions
     - pass
   * - slack, setup
     - func +0.538 ns at ss, +3.566 at tt, +4.394 at ff; shift +5.265 at
       ss, +9.109 at tt, +10.650 at ff
   * - slack, hold
     - func +0.564 ns at ss, +0.232 at tt, +0.116 at ff; shift +0.418 at
       ss, +0.231 at tt, +0.116 at ff
   * - electrical
     - pass, no slew, capacitance or fanout miss at any corner
   * - clocks
     - open: clock pin slew 152.9 ps at tt against 150 ps, 2 of 3,698 pins
       (``g_lane[2].u_lane/counts[88]``), both modes; port skew 0.322 ns
   * - antenna
     - open: 91 nets over the ratio
   * - placement, grid, ir, power, parasitics, corners, macros
     - pass: static drop 0.31% (5.6 mV); 98.0 mW with 48 mW of macro
       allowance
   * - routing, drc, lvs
     - pass

The project's checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.py``
     - fail: 5,506 / 0 / 0 / 0 (rule 1 under the strict reading 5,099)
   * - ``scripts/check_clock.py``
     - fail: insertion 3.545 ns at ss against 3.5 (2.038 at tt, 1.379 at
       ff); tree skew 0.607, 0.352 and 0.233 ns; both modes alike
   * - ``scripts/clock_gating.py``
     - 3,440 of 3,697 flip-flops behind a gate (93.0%)
   * - ``scripts/scan_shift.sh``, ``scripts/four_state.sh``,
       ``scripts/bench_generators.sh``, ``scripts/check_views.py``
     - pass (8 chains, 36 of 36 view checks)
   * - ``scripts/power_workload.sh``
     - 49.8 mW at tt on the workload: 8.2 mW clock tree, 33.3 mW macros
       (estimate), 8.3 mW logic

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Clock insertion at ss, late derate
     - 3.851 ns
     - 3.545 ns
   * - Tree skew at ss, tt, ff
     - 0.696, 0.406, 0.277 ns
     - 0.607, 0.352, 0.233 ns
   * - Register clock pins over 150 ps at tt
     - 64 (193.2 ps)
     - 2 (152.9 ps)
   * - Rule 1, pin-access and strict readings
     - 5,921 and 5,255
     - 5,506 and 5,099
   * - Nets over the antenna ratio
     - 107
     - 91
   * - Worst setup, worst hold (all modes and corners)
     - +0.550, +0.126 ns
     - +0.538, +0.116 ns
   * - Clock tree power at tt on the workload
     - 8.1 mW
     - 8.2 mW

The insertion delay came down by 0.31 ns with the root at the west end of
the band and misses the limit by 0.045 ns at ``u_drain/issued_q[4]``. On
the clock tree step's estimate it was 3.650 ns and on the global routes
3.794 ns, so the step to extraction gained 0.25 ns. The two register clock
pins over 150 ps at tt are the two flip-flops of one ``sdlclkp_2`` gate
(``g_lane[2].u_lane/_2693_``, net ``clock_gated_219``), which the tt rule
let the balance choose. Its routed leaf net came out more than 1.4 times
its estimate, which the 15 ps margin did not cover. Rule 1 and the antennas
fell with the new tree, the only change to the routed nets, but the cause
was not analysed, and neither cure of this release reached the release run
(runs/rule1_trials.rst, runs/antenna_repair.rst).

``runs/route_release_1_2.png`` is written by ``scripts/layout_picture.py``
from this run's ``6_final.odb``, and ``runs/congestion_release_1_2.png`` by
the same script with ``--guides`` from its ``5_1_grt.odb``. The second picture
counts, for each routing cell, the nets with a guide on its fullest layer
of met2 to met4 against the layer's tracks, so it shows where the routes
crowd (the dense logic in the middle of the band and the banks' read edges)
and overstates the use, since the global route had no overflow.

What was not run
----------------

- ``signoff run --release`` was not run, since the verdict is not PASS.
- The antenna repair after detailed routing, with the fix for DRT-0352, ran
  through the detailed route step from this release's global routes only
  (runs/antenna_repair.rst: 7 nets left). Its database was not finished or
  signed off.
