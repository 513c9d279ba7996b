Clock pre-route in the flow: trial on release 1.3
==================================================

This trial judged the route step of commit 1352269, which routes the clock
nets above the gates before all others (``flow/clock_preroute_step.tcl``),
on release 1.3's placement, clock tree and global routes. Each trial ran in
a build folder of its own under /var/cache, with release 1.3's ``4_cts.odb``,
``5_1_grt.odb`` (copied as ``5_1_grt_global.odb``), ``5_1_grt.sdc`` and
run-time views, and the detailed router at seven threads (the flow pins
eight). The commands are those of the Makefile's ``route`` target from the
pre-route rounds on. The global route step was not run again, since its
scripts are release 1.3's.

The trial was developed while it ran, so its rounds came from three
sessions of the script at different stages, as the table below says. The
flow of commit 1352269 contains every fix that the table names.

Pre-route rounds
----------------

Round 1 repaired the global routes as release 1.3 did before detailed
routing (the signal antennas with diodes and jumpers, slews, loads and hold
in both modes, the clock diodes and the double-spacing rule), then routed
the 219 nets above the gates alone, with the other 37,103 nets set aside::

   Clock pre-route: clock_tap_buffer_59/A on clock_tree_0_1_0_0 at 1.55 of its antenna limit
   Clock pre-route: clock_tap_buffer_38/A on clock_tree_0_0_1_2 at 0.93 of its antenna limit
   Clock pre-route: 214 nets frozen, 3 with violations: clock_tree_1_1_1_2, clock_tap_11, pclk_delay_2; 2 over the antenna ratio: clock_tree_0_1_0_0, clock_tree_0_0_1_2

The three nets with violations are those of release 1.2's trial
(``rule1_preroute.rst``), at the same places::

   violation type: Metal Spacing
     srcs: net:VDD net:clock_tree_1_1_1_2
     bbox = (2209.9200, 1874.2450) - (2211.0900, 1874.7800) on Layer met3
   violation type: Metal Spacing
     srcs: net:VDD net:clock_tap_11
     bbox = (1090.1200, 987.0000) - (1090.7900, 987.1950) on Layer met3
   violation type: Metal Spacing
     srcs: net:pclk_delay_2
     bbox = (355.0550, 28.5650) - (355.4300, 28.8800) on Layer met3

.. list-table:: What each round did
   :header-rows: 1

   * - Round
     - Frozen
     - Left with violations
     - Over 0.9 of the antenna limit
     - Change for the next round
   * - 1
     - 214
     - ``clock_tree_1_1_1_2``, ``clock_tap_11``, ``pclk_delay_2``
     - ``clock_tap_buffer_59/A`` (1.55), ``clock_tap_buffer_38/A`` (0.93)
     - a diode beside each input; ``clock_tree_1_1_1_2_cell`` moved 1.84 um
       west, off the pad from 2,209.50 to 2,211.10 um; ``clock_tap_buffer_11``
       moved one site west, which the legalizer undid; ``pclk_delay_cell_2``
       moved 1.84 um west and legalized at 3.22 um
   * - 2
     - 216
     - ``clock_tap_11``, ``pclk_delay_2`` (the same boxes)
     - ``clock_tap_buffer_59/A`` (1.50)
     - a third diode beside it; the same two moves, the first undone again
   * - 3
     - 217
     - ``clock_tap_11``, ``pclk_delay_2``
     - none
     - ``clock_tap_buffer_11`` moved 3.68 um west and ``pclk_delay_cell_2``
       22.08 um west, each to the nearest free place at that distance with
       an empty site on each side
   * - 4
     - 219
     - none
     - none
     - none: the other nets were routed globally around the frozen wiring

Each round's detailed route took about seven minutes at seven threads. The
first two rounds showed three faults of the step, which the flow fixes:

- A cell moved by one site was put back by the legalizer, because the spot
  touched a padded neighbour. The move now goes to the nearest free place
  at the wanted distance or more.
- A round that routed only the changed nets beside the others' frozen
  wiring ended its 20 iterations with more than 100 violations, nearly all
  shorts and spacing faults on met3 between a rerouted net and a frozen net
  at a shared cell (``clock_tree_0_0_0_2`` against ``clock_tap_12`` and
  ``clock_tap_16``, for example). The likely cause is that the frozen copy
  is widened by the rule's extra spacing, so the next pin's via stack no
  longer fits. Every round after the first now routes all 219 nets again,
  and only the changed nets get new global routes.
- The frozen nets kept their guides, which the router read in the next
  session and rejected (DRT-0218). The step clears them.

The second diode beside ``clock_tap_buffer_59/A`` moved its ratio from
1.55 to 1.50 of the limit only, and the third brought it under 0.9. The
pre-route reaches every pin, diodes included, by a via stack of its own, so
a diode counts for the input's met3 ratio only where the router joins the
two on met3. That was not checked on the layout.

Round 2 started from round 1's database after a one-off script cleared the
guides of the eight changed nets, which is what the flow's step does at the
end of a round. The first run of round 1 stopped in the move step on a Tcl
error, and a second session of round 3 read the script while it was being
edited and stopped. Neither wrote a database.

The last round
--------------

The last round routes the other nets globally around the frozen wiring and
repairs their antennas on those guides. The first attempts of this step ran
the repairs of round 1 again and stopped:

- The antenna repair's diode placement crashed (SIGSEGV in
  ``grt::RepairAntennas::setDiodeLoc``, twice). A test on release 1.3's
  global routes with 1,381 tree cells held in place repaired without a
  crash, so the held cells are not the cause. The same crash later stopped
  an antenna round after the main route, where renaming the diodes of
  earlier sessions cured it (below): the repair names its diodes from a
  count that starts again in each session. Round 1's diodes were placed in
  an earlier session too, so that is most likely the cause here, but the
  last round has not been run with diodes since.
- The timer read -3.361 ns of setup and -0.705 ns of hold on those guides,
  against -0.276 ns and +0.045 ns before the pre-route, because the frozen
  nets' wires are out of its view. The repairs of slews, loads and hold
  therefore stay with round 1.
- ``check_antennas`` crashed in the same session (SIGSEGV in
  ``ant::wiresToPolygonSetMap``).

The flow's last round gives jumpers only, and the diodes still needed come
after the main route::

   [INFO GRT-0012] Found 462 antenna violations.
   [INFO GRT-0302] Inserted 206 jumpers for 193 nets.
   [INFO GRT-0012] Found 275 antenna violations.

These counts are on the global routes with the repair's 30% margin.

The main route
--------------

The main route read the pre-route's database in a session of its own, with
the 219 nets as special wiring, and ended with no violation in its 17th
iteration after 38 minutes at seven threads::

   Number of snets:          221
   Number of nets:           37103
   #stdCellPinNoAp        = 0
   [INFO DRT-0199]   Number of violations = 31922.
   [INFO DRT-0199]   Number of violations = 14711.
   [INFO DRT-0199]   Number of violations = 13304.
   [INFO DRT-0199]   Number of violations = 0.
   Clock pre-route: 219 frozen clock nets released

``scripts/check_rules.py`` on that database, ``5_2_route_main.odb``::

   1         0  PASS    clock trunks on met3 and met4 at double spacing, lower layers only in the cell of their pin
   2         0  PASS    one site of padding beside every flip-flop and every cell with five or more signal pins
   3         0  PASS    every fourth met4 track free outside the macros and their pin-access bands
   4         0  PASS    no signal or clock net on met5
   Rule 1 under the strict reading (via stacks on the pin shapes), for information: 0

``check_antennas`` found 185 nets over the ratio, none of them a clock net
above the gates. Release 1.2's main route without the repair after routing
had 91, and release 1.2's trial with the pre-route 337.

The level nets came out 2.1% longer than on release 1.3 and 4.8% longer
than on release 1.2, and the tap nets 5.6% longer than on release 1.3
(``scripts/clock_wire.py`` on the finished layouts of releases 1.2 and 1.3
and on this main route):

.. list-table::
   :header-rows: 1

   * - Nets
     - Release 1.2
     - Release 1.3
     - Trial
   * - 41 level nets (port, feed, root and tree levels)
     - 30,857.0 um
     - 31,693.8 um
     - 32,345.8 um
   * - 169 tap nets
     - 20,502.2 um
     - 20,473.9 um
     - 21,627.5 um
   * - ``clock_tree_1_1`` (third level, on the latest sink's path)
     - 1,001.4 um
     - 1,148.2 um
     - 1,170.0 um
   * - ``clock_root``
     - 1,725.3 um
     - 1,739.7 um
     - 1,749.5 um

Every net is reached by a via stack at each pin instead of a met1 or met2
run between neighbouring pins, and the nets with short runs gained most
(``clock_tree_1_1_1_2`` from 3.3 to 13.8 um).

Antenna rounds after the main route
-----------------------------------

Each antenna round is a session of its own (``flow/antenna_eco.tcl``): it
holds the cells of the 219 nets in place, buffers the bank inputs or
repairs the other nets, freezes the 219 nets by the round trip of their
wires, routes in detail once, gives the wires back and compares each clock
net's wire codes with those before the round. The trial showed three faults
of the first draft, which the flow fixes:

- The report of ``check_antennas`` names nets as the database does, with
  escaped brackets, and the draft stripped the escapes before looking the
  nets up (a Tcl error on ``NULL``).
- The detailed router stopped the first round in its first iteration::

     [ERROR DRT-1231] Pin g_lane\[1\].u_lane/match_write_q$_DFF_PN0_/RESET_B does not have access point

  The pin's net (``net10832``, a reset net) was not touched by the round,
  its guides were the same as before it, no new cell lay within 40 um, and
  pin access had found a point for every pin (``#stdCellPinNoAp = 0``).
  The stop came the same with the clock nets left unfrozen and with the
  stored pin access kept or cleared. The round now starts again with such
  a net's wire removed, so that the router routes it from scratch, and
  that try passed.
- The antenna repair crashed on the routed database in a new session
  (SIGSEGV in ``RepairAntennas::setDiodeLoc``), with the cells held in
  place or not. The repair names its diodes ``ANTENNA_1`` on from a count
  that starts again in each session, so it met the names of the 3,319
  diodes of the first pre-route round. Each call now renames them after
  their database id first::

     Antenna repair: 3319 diodes of earlier calls renamed
     [INFO GRT-0012] Found 175 antenna violations.
     [INFO GRT-0015] Inserted 393 diodes.
     Antenna repair: 0 of 219 nets above the gates rewired

.. list-table:: Antenna rounds of the trial
   :header-rows: 1

   * - Round
     - Nets over the ratio before
     - Work
     - Nets over the ratio after
     - Clock nets with the same wire
   * - 1
     - 185 (61 bank inputs)
     - 61 ``buf_2`` at bank inputs; one try stopped by DRT-1231
     - 157
     - 219 of 219
   * - 2
     - 157
     - one bank input buffered (the draft's rule, which the flow replaced)
     - 156
     - 219 of 219
   * - 2, again
     - 156
     - 393 diodes from the repair
     - 13
     - 219 of 219

The trial stopped after that round, to leave the cores to the release.
The first run of round 2 wrote its database and then stopped on a Tcl
error, because its script was edited while the session read it. The second
run started from that database under the same round number.

Insertion and skew
------------------

``scripts/check_clock.py`` extracted the trial's main route and release
1.3's first detailed route (``5_2_route.odb``, before the repair after
routing) the same way, with the platform's extraction rules and before
fill, so the two compare with each other but not with the release figures,
which come from the hand-off SPEF of the finished layout (3.649 ns on
release 1.3):

.. list-table::
   :header-rows: 1

   * - Figure, both modes alike
     - Release 1.3, first route
     - Trial, main route
   * - Insertion at ss, tt, ff (late derate)
     - 3.445, 2.043, 1.441 ns
     - 3.361, 1.985, 1.392 ns
   * - Tree skew at ss, tt, ff
     - 0.638, 0.384, 0.261 ns
     - 0.576, 0.339, 0.221 ns
   * - Latest sink at ss
     - ``u_drain/issued_q[4]``
     - ``g_lane[2].u_lane/u_bank/u_macro/clk0``

With more wire on the level nets the insertion still fell by 0.084 ns at ss
and the skew by 0.062 ns, most likely because the pre-routed nets run on
met3 and met4 only, where release 1.3's nets joined pins on met1 and met2,
whose resistance per square is more than twice that of met3. That was not
checked net by net.
