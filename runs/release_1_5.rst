Release 1.5 run
===============

Release 1.5 is the flow of commit fcbf3c6, built by ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit, with
``build/`` linked to an empty folder under /var/cache. Its route step is
release 1.3's, which is the flow's default again: the clock pre-route of
release 1.4 stays in the flow behind ``BGS_CLOCK_PREROUTE=1``. The same
commit was also built with ``BGS_CLOCK_PREROUTE=1`` in a second fresh clone,
at the same time, to judge the fixes of release 1.4's faults on a whole
build. The sign-off command passes the first build and fails the second on
15 slew pins at ss.

How the builds ran
------------------

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Command
     - Outcome
   * - 1
     - a6335aa
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
     - the route step stopped in its first antenna repair after the
       detailed route with ``[ERROR DRT-0297] inst ANTENNA_1037 not found
       in db``, after 46 minutes (fixed in fcbf3c6, SO-16)
   * - 2 (release 1.5)
     - fcbf3c6
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, then
       ``signoff run signoff/bgs.toml --release`` on the same build
     - SIGNOFF PASS, and the release bars pass; the project's rule and
       clock checks fail on rule 1 and the insertion delay, as on release
       1.3
   * - 3 (pre-route build)
     - fcbf3c6
     - ``make signoff NUM_CORES=8 BGS_CLOCK_PREROUTE=1
       SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL on electrical (15 slew pins at ss); rule 1 at zero,
       antennas none, routing and DRC clean
   * - 4 (pre-route trial)
     - d59a444, then ``flow/routed_slew.tcl`` of 808c31d from round 8
     - antenna rounds 6 to 10 on a copy of start 3's build from its last
       antenna round, then fill, ``final``, ``handoff`` and
       ``signoff_checks``
     - every design check passes; the command's verdict is SIGNOFF FAIL on
       its record check alone (section Pre-route trial)

Synthesis, floorplan, placement and the clock tree ran once in each of
starts 2 and 3, and ``3_place.odb`` and ``4_cts.odb`` came out byte for byte
the same as release 1.4's. Start 2 took 117 minutes from the clean checkout
to the end of ``make signoff``: 15 minutes to the global route, 70 for the
route step, 3 for the finished layout and 29 for the hand-off and the
checks. Start 3 took 140 minutes: 15 to the global route, 16 for two
pre-route rounds, 36 for the main route, 42 for six antenna rounds, and 31
for the finished layout, the hand-off and the checks. The two builds ran side by
side with eight threads each.

Release 1.5's verdict
---------------------

``signoff run signoff/bgs.toml --record`` in start 2::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS bgs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``signoff run signoff/bgs.toml --release`` on the same build::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bgs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run's 19 recorded figures are release 1.3's to the last digit, so
``runs/signoff.csv`` did not change. The project's checks in the same
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.py``
     - fail: 6,626 / 0 / 0 / 0 (rule 1 under the strict reading 5,790)
   * - ``scripts/check_clock.py``
     - fail: insertion 3.649 ns at ss (2.077 at tt, 1.399 at ff); tree
       skew 0.671, 0.384 and 0.253 ns; both modes alike
   * - ``scripts/clock_gating.py``, ``scripts/scan_shift.sh``,
       ``scripts/four_state.sh``, ``scripts/bench_generators.sh``,
       ``scripts/check_views.py``, ``scripts/power_workload.sh``
     - pass (36 of 36 view checks)

The block therefore signs off with the command and misses two of its
targets, as release 1.3 did.

Pre-route build
---------------

Start 3 built the same commit with ``BGS_CLOCK_PREROUTE=1``. Its pre-route
took two rounds. The first found the same three nets with violations and
the same two inputs over 0.9 of their antenna limit as release 1.4, gave
``clock_tap_buffer_38/A`` a diode and ringed ``clock_tap_buffer_59/A``. The
second froze all 219 nets::

   Clock pre-route: met3 ring around clock_tap_buffer_59/A, inside (754.28, 1888.90) to (768.32, 1900.06) um
   Clock pre-route: clock_tap_buffer_59/A on its routed wire at 47.89 of 2773.88 on met3, 211.21 of 3957.80 on met4
   Clock pre-route: 219 nets frozen, 0 with violations: ; 0 over the antenna ratio:

No freeze and no release stopped on FLW-36, and the main route gave back
``219 frozen clock nets released``. Rule 1 is zero under both readings on
the main route and on the finished layout, and every antenna round kept
all 219 clock wires as they were. Six antenna rounds took the nets over the
ratio from 194 to none. Round 4 repaired 13 slew and 1 load misses on its
extraction, five of them with a ``buf_8`` along the routed wire
(``u_prob/net9962`` and ``u_prob/net9957`` among them), and round 6 found no
pin over its limit on its own extraction and ended the step.

The sign-off command then failed the build on electrical alone::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 15 pins over; worst wire12682/A 1.052 ns (at most 1), antenna_diode_83101/DIODE 1.052 ns (at most 1)
         fail slew/shift/ss_100C_1v60: 15 pins over; worst wire12682/A 1.052 ns (at most 1), antenna_diode_83101/DIODE 1.052 ns (at most 1)
   SIGNOFF FAIL bgs (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, DRC, antennas, slack, clocks and LVS pass: the 22 met3 shapes
under the minimum area are gone. The step's extraction reads lower than
the sign-off's (about 2,070 against 2,790 ohm on ``u_prob/net9962`` in
release 1.4), and the step ended on its count of pins over the bare limit,
while its repair works to the limit less a 15% margin. Read on round 6's
database and SPEF with the margin, the count is exactly the sign-off's 15
slew pins, and one bank output over its load limit less the margin. The
step now ends only when no pin is over the limit less the margin
(d59a444).

Pre-route trial
---------------

Start 4 ran the antenna step with the new end test on a copy of start 3's
build, from the state after start 3's last antenna round. Round 6 counted
the sign-off's 15 slew pins and the bank output ``u_map/g_bank[0]``
``dout1[31]`` against the limits less the margins, and buffered
``u_prob/net11844`` along its wire. Round 7 left three slew pins, on two
nets that the routed slew repair did not buffer: ``net12674`` is joined to
two of its loads only through a pin's shape, so the walk along its wire did
not reach them, and the other ends at a bank input, which the repair
skipped. Both were fixed (808c31d) and the step went on from round 8 with
the new ``flow/routed_slew.tcl``::

   Antenna step round 8: 3 slew and 1 capacitance pins over the limits less the margins on the extracted wires (0 and 0 over the limits)
   Routed slew repair: g_lane\[3\].u_lane/u_bank/net12726, 1600.0 um routed to its farthest load, buffer at (2920.8, 1540.9) um
   Routed slew repair: net12674, 1712.0 um routed to its farthest load, buffer at (716.9, 609.4) um
   Antenna step round 9: 0 slew and 1 capacitance pins over the limits less the margins on the extracted wires (0 and 0 over the limits)

Round 9 left the bank output over its load limit less the margin, because
the bank output buffer of this run still waited for a miss of the bare
limit (it buffers against the margin since 37e66ea), and round 10 ended the
step. The sign-off command on the finished layout::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  record       20 of 21 items passed
         fail excepted_endpoints: 4304, recorded as 4262 (within 0.02)
   SIGNOFF FAIL bgs (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run had no ``--record``, so the record check compared its figures with
release 1.5's in ``runs/signoff.csv``. The pre-route builds time 4,304
endpoints under an exception against release 1.5's 4,262 (starts 3 and 4
alike), and 20,623 endpoints in all against 20,602. Every other check
passes, and the project's checks give rule 1 at zero under both readings
and an insertion delay of 3.605 ns at ss. This is a trial on a resumed
build, not a release: the pre-route route needs one clean ``make signoff``
with ``--record`` at a commit with these fixes.

Release 1.4's three faults
--------------------------

Each fault was read on release 1.4's build (start 8) before the fix went
into the flow.

met3 minimum area on the rebuilt clock wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pre-route keeps each frozen wire as a list of the wire's codes and
rebuilds it after the main route. The save read a patch (the small
rectangle that the detailed router adds to a short shape for minimum area)
through ``dbWire::getShape`` at the decoder's junction id, which for a patch
gives an empty box. Every patch therefore came back empty. In release 1.4's
``5_1_preroute.odb`` all 448 patches of the 218 frozen wires were stored so,
for example on ``clock_tap_111``::

   {path met3 ROUTED 0} {point 1661750 1192550} {rect -1661750 -1192550 -1661750 -1192550}

The save now reads a patch's four offsets from the wire's data at the
patch's own code (``rect 0 -70 340 70`` on ``net168``), and the frozen
wiring that the main route routes around carries the patches too. Every
freeze rebuilds the wire once and compares the rebuilt wire's codes and data
with the routed wire's, and the release after the main route compares them
again. Either stops the build with FLW-36 on a difference, so the rebuilt
shapes are the routed shapes, layer and box, on every one of the 219 nets.

``scripts/wire_round_trip.tcl`` runs the same round trip on every routed wire
of a database. On release 1.4's main route, with a planted fault and
without::

   Wire round trip: 37320 nets with 3109 patches rebuilt, every wire the same
   Wire round trip: planted fault (move) in the patch rect 0 -70 340 70 of net168
   [ERROR FLW-0036] Clock pre-route: the rebuilt wire of net168 differs from its routed wire
   Wire round trip: planted fault (drop) in the patch rect 0 -70 340 70 of net168
   [ERROR FLW-0036] Clock pre-route: the rebuilt wire of net168 differs from its routed wire

A counting copy of the same comparison with the old save found 807 of the
first 20,000 wires changed.

Slew at ss after the antenna step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five pins are the loads of two nets in ``u_prob``:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins (sign-off slew at ss)
     - Driver
     - Routed wire
     - Steiner length
   * - ``u_prob/net9962``
     - ``_1699_/A``, ``_1703_/A``, ``_1750_/A`` (1.208 ns)
     - ``place9963``, ``buf_4`` after the main route, ``clkbuf_8`` after
       the antenna step's round 5
     - 1,630 um (met1 1,075, met2 510, met3 45)
     - 514 um
   * - ``u_prob/net9957``
     - ``_1776_/C``, ``_1786_/A`` (1.065 ns)
     - ``place9958``, ``buf_6``
     - 1,688 um
     - 519 um

The drivers sit above bank ``u_map/g_bank[1]`` and the loads below it, and
both wires go around the bank's west end. The step's slew repair found both
nets over the limit less its 15% margin on its own extraction, and left
them, because ``repair_design`` sizes and buffers a net on a Steiner tree of
its pins, which runs straight over the bank. Its own debug lines on round 9's
SPEF::

   load slew violation pin=u_prob/place9963/X load_slew=1.000 max_slew=0.850
   wl=514.2 l=505.7
   load slew violation pin=u_prob/place9958/X load_slew=0.951 max_slew=0.850

Neither net was excluded, the repair ran at ss, and neither driver was the
largest. The step's extraction read 1.054 and 0.951 ns where the sign-off's
read 1.208 and 1.065 ns, with the nets' resistance at about 2,070 against
2,790 ohm for the same 0.312 pF of wire, which is what the 15% margin is
for. The step now buffers each net that is still over the limit less the
margin after ``repair_design`` with a ``buf_8`` at the middle of its routed
wire, found by walking the wire from the driver to the farthest load
(``flow/routed_slew.tcl``). On round 9's database and SPEF it placed the two
buffers at (744.0, 593.1) and (713.2, 613.2) um, in the channel between
banks 0 and 1, which legalization moved by at most 1.9 um.

Rule 1 on ``clock_tree_0_1_0_0``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_tree_0_1_0_0`` runs along the north row from its ``clkinv_8`` at
x = 510 um to taps at x = 15, 735 and 758 um. met3 is the horizontal layer,
so the net is one met3 run of about 740 um with short met4 hops.
``clock_tap_buffer_59`` is a ``clkdlybuf4s25_1``, whose input has 0.213 um2
of gate. The pre-route's first round read its ratio by layer as::

   clock_tap_buffer_59/A on clock_tree_0_1_0_0 at 1.55 of its antenna limit (5585.13 of 3610.04 on met3, 195.86 of 3957.80 on met4)

The limit of 3,610 already counts the driver's output and one diode. A
``diode_2`` lifts the met3 limit from 400 to about 2,770 and each further one
by about 170, so release 1.4's five more diodes brought it only to 1.31.
met4 is at a twentieth of its limit, so the pre-route now moves the join
to met4: an input that is still over its limit with a diode in place gets a
ring of blocked met3, 2 um wide, around its cell and its net's diodes in the
next round, and the router leaves the ring on met4. The ring was worked out in a trial of six pre-route rounds on a copy of
release 1.4's global routes, at six threads. In its second and third rounds
the ring lay against the cells, and the router left met3 spacing faults to
it on ``clock_tree_0_1_0_0`` and on the tap's own net ``clock_tap_59``. With
the ring 1.5 um clear of the cells, the fourth round froze
``clock_tree_0_1_0_0`` with the input at 47.77 of 2,773.88 on met3, but
``clock_tap_59`` kept a fault where the ring crossed the neighbouring
``clock_balance_gate_945``. The ring now also keeps 1.5 um clear of every
cell with a pin on a net above the gates, and the trial's sixth round froze
all 219 nets.
In start 3, the first round read the same ratio and ringed the input, and
the second round joined it on met4 and froze all 219 nets (section
Pre-route build):

.. list-table::
   :header-rows: 1

   * - ``clock_tap_buffer_59/A``
     - met3 (side area)
     - met4 (side area)
   * - Release 1.4, first round, with one diode
     - 5,585 of 3,610
     - 196 of 3,958
   * - Release 1.4, sixth round, six diodes
     - 1.31 of the limit
     - not logged
   * - Release 1.5 start 3, second round, inside the ring
     - 48 of 2,774
     - 211 of 3,958

The limit on met3 fell to 2,774 because the ring leaves one diode and no
driver on the input's met3.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4, start 8
     - Release 1.5 (start 2)
     - Pre-route build (start 3)
     - Pre-route trial (start 4)
   * - Sign-off verdict
     - SIGNOFF PASS
     - FAIL (electrical, routing, drc)
     - SIGNOFF PASS, release bars pass
     - FAIL (electrical)
     - FAIL (record only)
   * - Rule 1, pin-access and strict readings
     - 6,626 and 5,790
     - 37 and 20 (``clock_tree_0_1_0_0``)
     - 6,626 and 5,790
     - 0 and 0
     - 0 and 0
   * - Nets over the antenna ratio
     - 0
     - 0
     - 0
     - 0
     - 0
   * - met3 shapes under the minimum area
     - 0
     - 22
     - 0
     - 0
     - 0
   * - Slew misses at ss (both modes)
     - 0
     - 5 pins (1.208 ns)
     - 0
     - 15 pins (1.052 ns)
     - 0
   * - Clock insertion at ss, tt, ff (late derate)
     - 3.649, 2.077, 1.399 ns
     - 3.608, 2.059, 1.389 ns
     - 3.649, 2.077, 1.399 ns
     - 3.605, 2.060, 1.387 ns
     - 3.605, 2.060, 1.387 ns
   * - Tree skew at ss, tt, ff
     - 0.671, 0.384, 0.253 ns
     - 0.634, 0.359, 0.231 ns
     - 0.671, 0.384, 0.253 ns
     - 0.634, 0.363, 0.231 ns
     - 0.637, 0.365, 0.232 ns
   * - Setup, func, at ss, tt, ff
     - +0.578, +3.364, +4.269 ns
     - +0.524, +3.349, +4.258 ns
     - +0.578, +3.364, +4.269 ns
     - +0.607, +3.356, +4.256 ns
     - +0.607, +3.356, +4.256 ns
   * - Setup, shift, at ss, tt, ff
     - +5.147, +9.067, +10.631 ns
     - +4.837, +8.890, +10.524 ns
     - +5.147, +9.067, +10.631 ns
     - +4.843, +8.902, +10.530 ns
     - +4.843, +8.902, +10.530 ns
   * - Hold, func, at ss, tt, ff
     - +0.480, +0.200, +0.098 ns
     - +0.526, +0.208, +0.098 ns
     - +0.480, +0.200, +0.098 ns
     - +0.510, +0.202, +0.097 ns
     - +0.510, +0.202, +0.097 ns
   * - Hold, shift, at ss, tt, ff
     - +0.480, +0.200, +0.098 ns
     - +0.311, +0.167, +0.094 ns
     - +0.480, +0.200, +0.098 ns
     - +0.311, +0.166, +0.092 ns
     - +0.311, +0.166, +0.092 ns
   * - Worst register clock pin slew at tt
     - 121.3 ps
     - 121.7 ps
     - 121.3 ps
     - 127.1 ps
     - 127.1 ps
   * - Cell area, wire length (sign-off figures)
     - 328,137 um2, 2.073 m
     - 328,377 um2, 2.099 m
     - 328,137 um2, 2.073 m
     - 328,483 um2, 2.094 m
     - 328,528 um2, 2.094 m

Pictures
--------

``runs/route_release_1_5.png`` is written by ``scripts/layout_picture.py``
from start 2's ``6_final.odb`` and came out byte for byte the same as
release 1.3's, and ``runs/congestion_release_1_5.png`` by the same script
with ``--guides`` from its ``5_1_grt.odb``. ``runs/route_preroute_1_5.png``
and ``runs/congestion_preroute_1_5.png`` are the same pictures of start 3,
the latter from the global routes that its main route used.

What was not run
----------------

- A clean ``make signoff`` of the pre-route route with the step's new end
  test and the routed slew repair's fixes (d59a444, 808c31d, 37e66ea).
  Start 4 ran that step only on a copy of start 3's build, and the bank
  output's buffer against the margin (37e66ea) has not run.
- The routed slew repair was judged on start 3, where it buffered five
  nets in round 4, and on release 1.4's round 9 database in a session of
  its own. Its buffers rest on the router taking the new nets along the old
  wire, which the sign-off's slew check then judges.
- ``signoff run --release`` on start 3, since the command did not pass it.
