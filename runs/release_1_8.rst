Release 1.8
===========

Release 1.8 is the layout of the mended APB bridge (the RTL of commit
4842f57) with two changes to the route step. While the pre-route routes the
clock nets, met3 is blocked over every bank's north and south pin-access
bands (commit 8dcb757, ``BGS_CLOCK_BAND_BLOCK=1`` by default), and the
first pre-route round routes the nets above the gates globally on their own
(commit 0a4e32e). It was built by ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` in a fresh clone of 0a4e32e, with ``build/`` linked
to an empty folder under /var/cache. It passes the sign-off command with
its release bars, with rules 1 to 4 at zero, and reads the clock insertion
delay at ss at 3.521 ns, against release 1.6's 3.605 ns and the 3.5 ns
target.

The band block build, of 8dcb757 alone, also signs off, but read the
insertion delay at 3.667 ns. Its cause, one level net whose global route
went round a bank, led to the second change.

How the builds ran
------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Command
     - Outcome
   * - Band block build
     - 8dcb757; ``signoff/pending`` of e8beffe for the release bars
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, then ``signoff
       run signoff/bgs.toml --release`` on the same build
     - SIGNOFF PASS with the release bars; rules 1 to 4 at 0; insertion
       3.667 ns at ss
   * - Release 1.6 again
     - 1e992a9
     - ``make place``, ``make cts``, ``make route_prepare`` and ``make
       orfs-do-5_2_route``, each with ``NUM_CORES=8``
     - the same pre-route rounds as release 1.6's record, main route at 0
       violations; used to compare clock wire and delay
   * - Own global route trial
     - 8dcb757 with the change of 0a4e32e in the working tree
     - ``make route_prepare orfs-do-5_2_route NUM_CORES=8`` from a copy of
       the band block build's ``4_cts.odb``
     - main route at 0 violations, rules 1 to 4 at 0 on it
   * - Release 1.8
     - 0a4e32e for every step through the hand-off, e8beffe for the checks
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, then ``signoff
       run signoff/bgs.toml --release`` on the same build
     - SIGNOFF PASS with the release bars; rules 1 to 4 at 0; insertion
       3.521 ns at ss

The release clone was moved from 0a4e32e to e8beffe during its main route.
The commit between changes only ``signoff/pending``, which no step of the
layout reads. It removes the rows of the routing, drc, lvs and
reserved-track misses of the release 1.7 build, since the sign-off command
fails a pending row under which nothing fails.

The band block build took 159 minutes from the clean checkout to the end of
the checks: 17 to the global route, 17 for two pre-route rounds, 41 for the
main route, 53 for nine antenna rounds, 3 for the finished layout and 29 for
the hand-off and the checks. Release 1.8 took 145 minutes: 16 to the global
route, 18 for three pre-route rounds, 31 for the main route, 57 for 14
antenna rounds, 2 for the finished layout and 22 for the hand-off and the
checks. It ran beside the band block build's last hour.

The band block build
--------------------

With met3 blocked over the 16 bands while the clock nets were routed, the
pre-route took two rounds and the main route ended clean::

   Clock pre-route round 1: met3 blocked over 16 pin-access bands
   Clock pre-route: 218 nets frozen, 0 with violations: ; 0 over the antenna ratio:
   [INFO DRT-0199]   Number of violations = 0.

Its sign-off run with ``--record`` failed only on the pending rows of the
release 1.7 build, whose items now pass::

   FAIL  routing      6 of 7 items passed, 503 s
           fail pending/*: nothing fails under the pending row bgs:routing: remove the row
   FAIL  lvs          10 of 11 items passed, 861 s
           fail pending/*: nothing fails under the pending row bgs:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1327 s
           fail pending/*: nothing fails under the pending row bgs:drc: remove the row

With those rows removed, ``signoff run signoff/bgs.toml --release`` on the
same build gave::

   PASS  routing      6 of 6 items passed, 1100 s
   PASS  lvs          10 of 10 items passed, 915 s
   PASS  drc          3 of 3 items passed, 1231 s
   SIGNOFF PASS bgs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's rule check read rules 1 to 4 at 0 on the main route and on
the finished layout. Its clock check read the insertion delay at 3.667 ns
at ss, against the 3.605 ns of release 1.6 and the 3.660 ns of the release
1.7 build::

   insertion delay, latest sink, late derate        3.667 ns  g_gen[0].u_generator/odd_q[4]$_DFFE_PP_/CLK (rise) at x + y = 2351.6 um

Cause of the later clock
------------------------

The RTL change touches no clock path, and the clock tree is not the cause.
The band block build and release 1.8 share one synthesis, placement and
tree (the same netlist and the same tree report), and the release 1.7
build ran the same RTL and flow up to that point. At the tree step that
tree estimates its gates' outputs no later than release 1.6's::

   release 1.6:  Clock balance: gate outputs 2.979 to 3.650 ns
   this tree:    Clock balance: gate outputs 2.884 to 3.607 ns

The increase comes with the routes. ``scripts/check_clock.py`` on each main
route, in func mode with the platform's extraction rules (not the kit's
that the sign-off uses, so the figures compare with each other only):

.. list-table::
   :header-rows: 1

   * - Main route
     - Insertion at ss, tt
     - Latest sink at ss
     - Wire of the nets above the gates
   * - Release 1.6 again
     - 3.360, 1.984 ns
     - ``g_lane[2].u_lane/u_bank/u_macro/clk0``
     - 54,850 um
   * - Band block build
     - 3.427, 2.002 ns
     - ``g_gen[0].u_generator/odd_q[4]``
     - 55,540 um
   * - Own global route trial
     - 3.314, 1.954 ns
     - ``g_lane[2].u_lane/u_bank/u_macro/clk0``
     - 53,654 um

In the band block build the latest sink hangs below the level net
``clock_tree_0_0_1``. Its driver sits north of ambient bank A1 at
(1328.5, 832.3) um and one of its three loads south of it at
(1316.5, 367.2) um. The global route step's guides for it reach
x = 710.7 um, in the channel west of A1, and the pre-route followed them
with 355 um of met4 at x = 716.2 um. The net carried 2,213 um of wire, and
the slew at its loads at ss was 0.424 ns, against at most 0.33 ns on the
latest path of release 1.6. The guides come from the global route of all
nets, in which the clock nets share the channels with the signal nets.
``scripts/clock_wire.py`` on the two main routes::

   net                                  band block   own global route
   clock_tree_0_0_0_1                1991.4      1929.8
   clock_tree_0_0_1                  2213.3      1125.5
   all level nets                   33158.6     31427.4   (40, 40 nets)
   all tap nets                     21710.6     21592.4   (169, 169 nets)

The release 1.7 build had the same global route, so the same detour, and
its 3.660 ns is taken to have the same cause. Its database was not kept,
so that was not measured.

The fix is in the pre-route's first round (commit 0a4e32e): it drops the
guides of the nets above the gates and routes them globally with every
other net set aside, as later rounds already did for the nets that they
route again. ``clock_tree_0_0_1`` then takes the channel east of A1 (met4
at x = 1452.2 um). The other nets are routed globally around the frozen
clock wiring in the last round, as before. The trial's pre-route needed
three rounds, and its last global route had no overflow::

   Clock pre-route: 214 nets frozen, 1 with violations: clock_tap_3; 3 over the antenna ratio: clock_tree_1_0_0_2, clock_tree_0_0_1_1, clock_tree_0_0_0_1
   Clock pre-route: 217 nets frozen, 0 with violations: ; 1 over the antenna ratio: clock_tree_0_0_1_1
   Clock pre-route: 218 nets frozen, 0 with violations: ; 0 over the antenna ratio:


Release 1.8
-----------

The first round routed all 218 nets above the gates globally on their own,
and the pre-route took three rounds, as in the trial. The main route ended
clean in 31 minutes. The antenna step used all 14 of its rounds. Rounds 1
to 8 took the nets over the antenna ratio from 201 to 0. The later rounds
read the slews on the extraction: 131 pins over the limits less the 15%
margin in round 9 (17 over the limits), 3 in round 11 (2 over), and 1 in
rounds 13 and 14, not over its limit. The repairs of rounds 9 and 11 each
left one net over the antenna ratio, which the next round cleared, and the
last round's slew pin was still inside the margin when the rounds ran out.
Every round gave back the 218 clock wires as they were::

   Clock pre-route: 218 nets frozen, 0 with violations: ; 0 over the antenna ratio:
   [INFO DRT-0199]   Number of violations = 0.
   Antenna step round 14: 1 slew and 0 capacitance pins over the limits less the margins on the extracted wires (0 and 0 over the limits)
   Antenna step round 14: 218 of 218 clock nets above the gates have the same wire

``signoff run signoff/bgs.toml --record`` in ``make signoff``::

   PASS  routing      6 of 6 items passed, 448 s
   PASS  lvs          10 of 10 items passed, 595 s
   PASS  drc          3 of 3 items passed, 998 s
   SIGNOFF PASS bgs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``signoff run signoff/bgs.toml --release`` on the same build::

   PASS  routing      6 of 6 items passed, 357 s
   PASS  lvs          10 of 10 items passed, 648 s
   PASS  drc          3 of 3 items passed, 914 s
   SIGNOFF PASS bgs: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` itself ends with an error, because the project's clock
check fails on the insertion delay, the one listed miss::

   insertion delay, latest sink, late derate        3.521 ns  g_lane[2].u_lane/u_bank/u_macro/clk0 (rise) at x + y = 3337.0 um
   result: FAIL, insertion 3.521 ns over 3.50 ns

The latest sink is again the one of release 1.6, a histogram bank's write
clock, and no clock wire lies in a band (``scripts/clock_bands.py``, which
reads one segment in H2's south band on the main route of release 1.6
again, and fails on a planted segment)::

   clock_bands: 218 clock nets, 7639 met3 segments, 35601 um
   clock_bands: 16 bands, 0 segments in the 2.0 um bands, 0 within 2.6 um

Figures of the builds
---------------------

Figures from the sign-off command and the project's checks on each finished
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7 build
     - Band block build
     - Release 1.8
   * - Sign-off verdict
     - SIGNOFF PASS, release bars pass
     - SIGNOFF FAIL (routing, drc, lvs)
     - SIGNOFF PASS, release bars pass
     - SIGNOFF PASS, release bars pass
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 18, 6 (m4.2), 1 short
     - 0, clean, clean
     - 0, clean, clean
   * - Rules 1, 2, 3, 4
     - 0, 0, 0, 0
     - 0, 0, 2, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Clock insertion at ss, tt, ff (late derate)
     - 3.605, 2.060, 1.387 ns
     - 3.660, 2.062, 1.390 ns
     - 3.667, 2.065, 1.392 ns
     - 3.521, 2.024, 1.363 ns
   * - Tree skew at ss, tt, ff
     - 0.634, 0.363, 0.231 ns
     - 0.602, 0.337, 0.222 ns
     - 0.621, 0.338, 0.223 ns
     - 0.590, 0.353, 0.230 ns
   * - Setup, func, at ss, tt, ff
     - +0.607, +3.353, +4.254 ns
     - +0.231, +3.441, +4.335 ns
     - +0.234, +3.441, +4.335 ns
     - +0.097, +3.430, +4.325 ns
   * - Setup, shift, at ss, tt, ff
     - +4.839, +8.901, +10.529 ns
     - +5.489, +9.251, +10.750 ns
     - +5.474, +9.242, +10.743 ns
     - +5.502, +9.257, +10.743 ns
   * - Hold, func, at ss, tt, ff
     - +0.509, +0.202, +0.097 ns
     - +0.398, +0.164, +0.081 ns
     - +0.397, +0.169, +0.084 ns
     - +0.524, +0.240, +0.122 ns
   * - Hold, shift, at ss, tt, ff
     - +0.312, +0.166, +0.092 ns
     - +0.280, +0.155, +0.081 ns
     - +0.281, +0.157, +0.084 ns
     - +0.323, +0.181, +0.099 ns
   * - Worst register clock pin slew at tt
     - 127.1 ps
     - 120.7 ps
     - 122.4 ps
     - 121.9 ps
   * - Cell area, wire length (sign-off figures)
     - 328,588 um2, 2.094 m
     - 329,451 um2, 2.089 m
     - 329,403 um2, 2.089 m
     - 329,412 um2, 2.085 m
   * - Static IR drop, power on the workload at tt
     - 0.31%, 50.2 mW
     - 0.31%, 50.4 mW
     - 0.31% (5.6 mV), 50.4 mW
     - 0.31% (5.6 mV), 50.4 mW

Release 1.8's worst setup path at ss is ``u_prob/high_q[15]`` to
``g_gen[1].u_generator/buffer_q_q[9]`` (+0.097 ns), 137 ps closer than the
band block build's to ``buffer_q_q[5]`` on the same placement. The two
builds differ only in their routes and the antenna step's repairs, and the
path was not traced further. Its worst hold is
``u_regs/ack`` to the bridge's acknowledge synchronizer in shift mode at ff
(+0.099 ns). The project's other checks passed on both builds: ``scripts/clock_gating.py`` (93.0%
of 3,697 flip-flops gated), ``scripts/scan_shift.sh`` (eight chains, 463
and 7 x 462, one lockup latch), ``scripts/four_state.sh``,
``scripts/bench_generators.sh``, ``scripts/check_views.py`` (36 of 36) and
``scripts/power_workload.sh`` (50.4 mW on each, 8.8 mW of it in the clock
tree and 33.3 mW in the macros).

Pictures
--------

``runs/route_release_1_8.png`` and ``runs/route_release_1_8_band.png`` are
written by ``scripts/layout_picture.py`` from the ``6_final.odb`` of
release 1.8 and of the band block build.

What was not run, and weaknesses
--------------------------------

- The release 1.7 build's database was not kept, so its clock wire was not
  measured; the cause of its 3.660 ns rests on the shared global route.
- The main-route clock figures in the cause section come from the
  platform's extraction rules, not the kit's, and only compare with each
  other.
- The fallback route (``BGS_CLOCK_PREROUTE=0``) was not built, nor the
  head's flow with ``BGS_CLOCK_BAND_BLOCK=0``.
- Release 1.8's antenna step ran out of rounds with one slew pin inside the
  repair's 15% margin, though under its limit, which the sign-off's
  electrical check also reads as passing.
- Setup at ss is down to +0.097 ns from the band block build's +0.234 ns.
- The route step does not stop when its last detailed route leaves
  violations. The sign-off's routing check and the rule check read them.
