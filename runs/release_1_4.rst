Release 1.4 run
===============

Release 1.4 puts the clock pre-route into the route step
(``preroute_flow.rst``). Its build did not come from one ``make signoff``:
the first start stopped on a fault of the Makefile, and the antenna step
after the main route needed four fixes, each found on this build. This
record gives every start, so that you can see which commit made which part
of the layout.

How the build ran
-----------------

The build folder is ``build/`` of a fresh clone, linked to an empty folder
under /var/cache, with ``NUM_CORES=8``.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Command
     - Outcome
   * - 1
     - 1352269
     - ``make signoff SIGNOFF_ARGS=--record``
     - synthesis, floorplan, placement, clock tree, global route and the six
       pre-route rounds; then the route step stopped, because its round loop
       took the exit status of the ``cat`` that found no marker file after
       the last round (fixed in 1f238c3)
   * - 2
     - af0f8dd
     - ``make route_main``, then ``final``, ``handoff``, ``signoff_checks``
     - main route; the first antenna round stopped with DRT-0218 on
       ``clock_tree_0_1_0_0``, the net that the pre-route left to the main
       route, whose guides the round kept when it froze the net (fixed in
       d098efb and 0f45156)
   * - 3 to 5
     - d098efb to 980b4f5
     - ``make route_antennas`` and the later targets
     - the first antenna round crashed at its exit after writing
       (``munmap_chunk(): invalid pointer``), a round from that database
       crashed in the global router's pin access, and a new first round
       crashed writing the router's access points back (SIGSEGV in
       ``dbITerm::setAccessPoint``; fixed in 912520e by clearing the stored
       access before the round's detailed route)
   * - 6
     - 912520e
     - ``make route_antennas``, ``final``, ``handoff``, ``signoff_checks
       SIGNOFF_ARGS=--record``
     - four antenna rounds took the nets over the ratio to zero; the
       sign-off command failed on electrical (8 slew and 2 load misses),
       routing and drc (22 met3 shapes under the minimum area on the clock
       nets)
   * - 8
     - 20eaa46
     - ``make route_antennas``, ``final``, ``handoff``, ``signoff_checks
       SIGNOFF_ARGS=--record`` on a copy of the build from the main route
     - the flow's antenna step without the free route; release 1.4's final
       state (section Start 8)
   * - 7
     - 67e4c20 to 2a3fb8d
     - antenna rounds 5 to 11 on the saved round 4, then fill, the rule
       check, ``final``, ``handoff``, ``signoff_checks SIGNOFF_ARGS=--record``
     - see below

Start 7 added the slew and load repair and the last free route to the
antenna step, and its rounds found five more faults of that repair, each
fixed before the next round ran:

- Extracted in the session, the parasitics did not reach the timer, which
  counted no miss. Written and read back as SPEF they gave 6 slew and 2
  load misses, against the first sign-off's 8 and 2 (f8efc83).
- The extraction rewrites the wires it reads, with pin and SHORT codes that
  the save of the clock nets' wires did not know (FLW-0032). The step now
  extracts in a session of its own (a8b210e, e1d47d8).
- With the flow's margin of 35%, the repair resized 192 cells, and their
  nets kept wires that no longer met the pins. The margin is now 15%, and
  every net of a resized or moved cell is routed again (64329a2).
- A round that ended with no net over the ratio wrote no marker for the
  next, so the step ended before its slew check (80be527).
- The repair leaves a net that a bank output drives alone. Two bank outputs
  (``u_map/g_bank[3]`` ``dout1[15]`` at 58.3 fF and ``dout1[0]`` against
  27.6 fF) now get a ``buf_4`` outside the bank, and a repair that changes
  nothing ends the repair rounds (2a3fb8d).

Synthesis through the pre-route ran once, at 1352269. The commits after it
change no file that those steps read, except ``flow/clock_preroute_step.tcl``
(comments only) and ``flow/antenna_repair.tcl`` (the renaming of earlier
diodes before each antenna repair, which has nothing to rename before the
pre-route's last round, where it would rename the first round's diodes).
The main route ran once, at af0f8dd, whose ``flow/clock_release.tcl`` did not
yet clear the clock nets' guides. The antenna step clears them instead.

Start 7 ran the antenna rounds 5 to 11. Round 5 found 6 slew and 2 load
misses on the extraction, resized 8 cells and added 1 buffer, round 6
repaired the one net that round 5 left over the antenna ratio, round 7
resized one more cell, rounds 8 and 10 changed nothing, round 9 buffered
the two bank outputs, and round 11, with nothing left to repair, routed
once with every net free::

   Antenna step round 11: 3 slew and 0 capacitance misses on the extracted wires
   Antenna step round 11: nothing to repair, routing once more with the clock nets free
   Antenna step round 11: 0 of 219 clock nets above the gates have the same wire, changed: clk, pclk, clock_tap_27, ...
   Antenna step round 11: 3 nets over the ratio after the round

That last route took 25 minutes, rerouted every clock net above the gates
and left three nets over the antenna ratio. It is not in the flow any more
(20eaa46).

Sign-off of start 7
-------------------

``signoff run signoff/bgs.toml --record`` on start 7's finished layout::

   FAIL  antenna      0 of 1 items passed
         fail nets: 3 nets break an antenna rule: drain_row[2] on met3 at u_drain/place11335/A (ratio 2057.26, at most 400.00), u_filter/_0016_ on met2 at u_filter/place9135/A (ratio 441.11, at most 400.00), net12800 on met3 at ...
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst u_prob/_1699_/A 1.212 ns (at most 1), u_prob/_1703_/A 1.212 ns (at most 1)
   FAIL  routing      5 of 6 items passed
         fail rules/Min_Area/met3: 5 in .../violations.txt: clock_tap_136 at 1492.598 1366.507 um, clock_tap_137 at 1522.037 1386.132 um, clock_tap_69 at 1249.923 1312.108 um and 2 more

   FAIL  drc          3 of 4 items passed
         fail rule/m3.6: 5 of 'm3.6 : min. m3 area : 0.240um²' at (1522.04, 1386.13) in bgs, (1492.60, 1366.51) in bgs, (1411.84, 1355.63) in bgs and 2 more
   SIGNOFF FAIL bgs (not signed off): 25 passed; failed: routing, antenna, drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, equiv, bench,
crossings, coverage, placement, grid, parasitics, corners, slack (45 of
45), macros, constrained, clocks, exceptions, sdc, power, rtl, gatesim,
mutants, ir, lvs and goals. The run's ``--record`` figures are in the table
below and were not written to ``runs/signoff.csv``, which keeps release
1.3's.

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.py``
     - fail: 648 / 0 / 0 / 0 (strict reading 479) on 49 nets, after the
       free route; 37 / 0 / 0 / 0 (strict 20), all on
       ``clock_tree_0_1_0_0``, on the main route and after antenna round 4
   * - ``scripts/check_clock.py``
     - fail: insertion 3.594 ns at ss (2.052 at tt, 1.385 at ff); tree
       skew 0.631, 0.358 and 0.230 ns; both modes alike
   * - ``scripts/check_views.py``
     - pass, 36 of 36

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4, start 7
   * - Sign-off verdict
     - SIGNOFF PASS
     - FAIL (antenna, electrical, routing, drc)
   * - Rule 1, pin-access and strict readings
     - 6,626 and 5,790
     - 37 and 20 before the free route, 648 and 479 after it
   * - Nets over the antenna ratio
     - 0
     - 0 before the free route, 3 after it
   * - Clock insertion at ss, tt, ff (late derate)
     - 3.649, 2.077, 1.399 ns
     - 3.594, 2.052, 1.385 ns
   * - Tree skew at ss, tt, ff
     - 0.671, 0.384, 0.253 ns
     - 0.631, 0.358, 0.230 ns
   * - Slew misses at ss
     - 0
     - 5 pins (``u_prob/_1699_/A`` 1.212 ns)
   * - Setup, func, at ss, tt, ff
     - +0.578, +3.364, +4.269 ns
     - +0.529, +3.342, +4.253 ns
   * - Setup, shift, at ss, tt, ff
     - +5.147, +9.067, +10.631 ns
     - +4.824, +8.883, +10.520 ns
   * - Hold, func, at ss, tt, ff
     - +0.480, +0.200, +0.098 ns
     - +0.527, +0.208, +0.098 ns
   * - Hold, shift, at ss, tt, ff
     - +0.480, +0.200, +0.098 ns
     - +0.317, +0.171, +0.096 ns
   * - Worst register clock pin slew at tt
     - 121.3 ps
     - 121.7 ps
   * - Cell area, wire length (sign-off figures)
     - 328,137 um2, 2.073 m
     - 328,377 um2, 2.098 m
   * - met3 shapes under the minimum area (router check)
     - 0
     - 22 on start 6, 5 after the free route

The pre-route did what it was put in for. The 218 nets that it froze carry
no rule 1 count on the main route, and the insertion delay and the skew
fell although the level nets have more wire, as on the trial. Release 1.2's
3.545 ns stays the best insertion figure. What stops the release are the
steps after the main route: one net over its antenna limit in the pre-route
went to the main route, the antenna step's slew repair did not reach the
last pins, and the rebuilt clock wires lack met3 area at 22 via jogs.

Start 8
-------

Start 8 ran ``make route_antennas``, ``final``, ``handoff`` and
``signoff_checks SIGNOFF_ARGS=--record`` at commit 20eaa46, on a copy of
this build from the same main route, so that the antenna step ends without
the free route. Its layout is the flow of the repository from the main
route on, and release 1.4's final state.

.. list-table:: Antenna rounds of start 8
   :header-rows: 1

   * - Round
     - Work
     - After the round
   * - 1
     - 59 ``buf_2`` at bank inputs
     - 169 nets over the ratio
   * - 2, 3, 4
     - 465, 83 and 4 diodes
     - 15, 1, 0
   * - 5
     - 6 slew and 2 load misses on the extraction: cells resized, 2 bank
       outputs buffered, 52 nets routed again
     - 1
   * - 6
     - 2 diodes
     - 0
   * - 7
     - 6 slew and 1 load miss: one cell resized
     - 0
   * - 8
     - 3 slew misses: the repair changed nothing
     - 0
   * - 9
     - 3 slew misses left, step ended
     - 0

All 219 clock nets above the gates kept their wires in every round, and
``scripts/check_rules.py`` gives the same rule 1 before and after the step::

   1        37  FAIL    clock trunks on met3 and met4 at double spacing, lower layers only in the cell of their pin
   Rule 1 under the strict reading (via stacks on the pin shapes), for information: 20
     nets with violations: 1
       clock_tree_0_1_0_0: 37

The sign-off command on start 8's finished layout::

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst u_prob/_1699_/A 1.208 ns (at most 1), u_prob/_1703_/A 1.208 ns (at most 1)
   FAIL  routing      5 of 6 items passed
         fail rules/Min_Area/met3: 22 in .../violations.txt: clock_tap_111 at 1658.197 1235.947 um, clock_tap_114 at 1934.402 1023.788 um, clock_tap_136 at 1455.798 1366.507 um and 19 more
   FAIL  drc          3 of 4 items passed
         fail rule/m3.6: 22 of 'm3.6 : min. m3 area : 0.240um²' at (2173.40, 1437.23) in bgs, (1522.04, 1386.13) in bgs, (1492.60, 1366.51) in bgs and 19 more
   SIGNOFF FAIL bgs (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, LVS and slack among them. Setup is +0.524 ns at
ss, +3.349 at tt and +4.258 at ff in func, and +4.837, +8.890 and +10.524
in shift; hold +0.526, +0.208 and +0.098 ns in func and +0.311, +0.167 and
+0.094 in shift; the worst register clock pin slew at tt 121.7 ps. Cell
area 328,377 um2, wire 2.099 m. These ``--record`` figures were not
written to ``runs/signoff.csv``, which keeps release 1.3's.

``scripts/check_clock.py`` on its hand-off SPEF: insertion 3.608 ns at ss,
2.059 at tt and 1.389 at ff, tree skew 0.634, 0.359 and 0.231 ns, both
modes alike. The worst slew misses are loads of one ``u_prob`` net, which
the step's repair found on its extraction and did not change.

Pictures
--------

``runs/route_release_1_4.png`` is written by ``scripts/layout_picture.py``
from start 8's ``6_final.odb``, and ``runs/congestion_release_1_4.png`` by
the same script with ``--guides`` from the build's ``5_1_grt.odb``, which holds the
guides of the main route: those of the other nets around the frozen clock
wiring.

What was not run
----------------

- ``signoff run --release``, since the command did not pass.
- One ``make signoff`` from a clean checkout of the final flow. The build
  came from seven starts at eight commits, as the table at the top says.
- ``scripts/power_workload.sh`` on start 7 is not recorded here. Its scan
  shift (8 chains, 3,697 flip-flops, one lockup latch), four-state and
  four-generator bench runs passed.
