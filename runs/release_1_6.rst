Release 1.6 run
===============

Release 1.6 is the flow of commit 1e992a9, built by ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit, with
``build/`` linked to an empty folder under /var/cache. Its route step is the
clock pre-route, which this commit makes the flow's default; release 1.3's
route stays behind ``BGS_CLOCK_PREROUTE=0`` as the fallback. The sign-off
command passes the build, and its release bars pass on the same build.
Manufacturability rule 1 reads zero under both readings, so all four rules
hold. The clock insertion delay at ss (3.605 ns against 3.5 ns) is the one
target that the block still misses.

How the builds ran
------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Command
     - Outcome
   * - Trial 5
     - da9363d
     - antenna rounds from round 6 on a copy of release 1.5's pre-route
       build (start 3 of runs/release_1_5.rst), with the kit's extraction
     - stopped by hand in round 9, after rounds 8 and 9 left the same net
       over its limits (section Buffers sized for no wire)
   * - Trial 6
     - 1e992a9
     - the same, on a fresh copy, then fill, ``final``, ``handoff`` and
       ``signoff_checks``
     - every design check passes; SIGNOFF FAIL on the record comparison
       alone, since it ran without ``--record``
   * - Release 1.6
     - 1e992a9
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, then ``signoff
       run signoff/bgs.toml --release`` on the same build
     - SIGNOFF PASS, and the release bars pass; the project's clock check
       fails on the insertion delay at ss
   * - CI
     - 1e992a9
     - ``bash .ci/run`` in a clean clone with an empty ``HOME``
     - 10 passed, 0 failed, 813 s

Trials 5 and 6 read the antenna step's new extraction on the same database
as release 1.5's pre-route build. Release 1.6 and trial 6 started together,
and trial 6 had ended its antenna rounds before release 1.6's main route
began. Release 1.6's ``1_2_yosys.v``, ``3_place.odb`` and ``4_cts.odb`` came
out byte for byte the same as release 1.5's. The build took 160 minutes from
the clean checkout to the end of ``make signoff``: 15 to the global route,
17 for two pre-route rounds, 41 for the main route, 56 for eight antenna
rounds, 3 for the finished layout and 27 for the hand-off and the checks.
``make signoff`` ends with status 2, as release 1.5's did, because the
project's clock check fails on the insertion delay, which stands on the
pending list.

Release 1.6's verdict
---------------------

``signoff run signoff/bgs.toml --record`` in ``make signoff``::

   PASS  electrical   19 of 19 items passed, 234 s
   PASS  slack        45 of 45 items passed, 235 s
   PASS  antenna      1 of 1 items passed, 397 s
   PASS  routing      6 of 6 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 420 s
   PASS  lvs          10 of 10 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1236 s
   SIGNOFF PASS bgs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``signoff run signoff/bgs.toml --release`` on the same build::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bgs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.py``
     - pass: 0 / 0 / 0 / 0, rule 1 under the strict reading 0, on the
       finished layout and on the main route
   * - ``scripts/check_clock.py``
     - fail: insertion 3.605 ns at ss (2.060 at tt, 1.387 at ff); tree
       skew 0.634, 0.363 and 0.231 ns; both modes alike
   * - ``scripts/clock_gating.py``, ``scripts/scan_shift.sh``,
       ``scripts/four_state.sh``, ``scripts/bench_generators.sh``,
       ``scripts/check_views.py``, ``scripts/power_workload.sh``
     - pass (93.0% of 3,697 flip-flops gated; eight chains with one lockup
       latch; 36 of 36 view checks; 50.2 mW at tt on the workload)

Route step
----------

The pre-route took two rounds, as in release 1.5's pre-route build. The
first froze 214 nets, and the second all 219::

   Clock pre-route: 214 nets frozen, 3 with violations: clock_tree_1_1_1_2, clock_tap_11, pclk_delay_2; 2 over the antenna ratio: clock_tree_0_1_0_0, clock_tree_0_0_1_2
   Clock pre-route: 219 nets frozen, 0 with violations: ; 0 over the antenna ratio:

No freeze or release stopped on FLW-36. The main route and each of the
seven antenna rounds that routed gave back all 219 clock wires as they were
(``219 of 219 clock nets above the gates have the same wire``). Rounds 1, 2,
3, 5 and 7 repaired the nets over the antenna ratio, and rounds 4, 6 and 8
read the slews and loads on the kit's extraction::

   Antenna step round 4: 106 slew and 3 capacitance pins over the limits less the margins on the extracted wires (30 and 1 over the limits)
   Antenna step round 6: 9 slew and 0 capacitance pins over the limits less the margins on the extracted wires (6 and 0 over the limits)
   Antenna step round 8: 0 slew and 0 capacitance pins over the limits less the margins on the extracted wires (0 and 0 over the limits)

Round 4 buffered six nets along their routed wires and one bank output
(``u_map/g_bank[3].u_bank/u_macro/dout1[0]``) against its load limit less
the margin, the first run of 37e66ea in a build. Round 6 buffered four more
nets along their wires, ``u_prob/net9962`` among them, and round 8 ended the
step.

The antenna step's extraction
-----------------------------

The antenna step extracted its rounds' wires in a session of its own with
the platform's ``rcx_patterns.rules``. The session opens with
``load_design``, which sources the platform's ``setRC.tcl``. The sign-off
extracts at ss with the kit's ``rules.openrcx.sky130A.max.calibre`` and sets
the kit's resistance per cut (mcon 9.3, via 4.5, via2 and via3 3.41, via4
0.38 ohm). The finished layout of release 1.5's pre-route build
(``5_route.odb``) was extracted five ways, each in a session of its own, and
``u_prob/net9962`` read from each SPEF (sum of its resistors, total
capacitance):

.. list-table::
   :header-rows: 1

   * - Rules
     - Cut resistances
     - R (ohm)
     - C (pF)
   * - platform
     - ``setRC.tcl`` sourced (the step as it was)
     - 967.1
     - 0.1215
   * - platform
     - the technology LEF's
     - 1,055.7
     - 0.1215
   * - platform
     - the kit's
     - 1,056.0
     - 0.1215
   * - kit, max
     - the technology LEF's
     - 1,418.3
     - 0.1319
   * - kit, max
     - the kit's (the step now)
     - 1,418.6
     - 0.1319
   * - sign-off, ss
     -
     - 1,418.6
     - 0.1319

Two causes add up. The platform's rules give a quarter less resistance and
8% less capacitance than the kit's max rules. And ``setRC.tcl`` sets its via
figures with ``set_layer_rc -via`` in kilohm, which lands on the database's
cut layers as it stands (mcon 0.00925 ohm instead of 9.25), so that every via
of the step's extraction was a thousand times too small. The widened clock
wiring plays no part: both extractions read the same database. With the
kit's rules and cut resistances the extraction of ``5_route.odb`` is the
sign-off's SPEF line for line, apart from the date and the hierarchy divider
in its header. The step now extracts so (e679daf). Its own SPEF in round 6
of trial 6, on the same wires without the fill cells, holds the same 37,387
nets with the same total capacitance each, and ``u_prob/net9962`` at
1,418.6 ohm. That round counts 15 slew pins over the bare limit, the
sign-off's 15, where the platform's extraction had counted none. The 15%
margin is kept.

Buffers sized for no wire
-------------------------

Trial 5 ran the step with the kit's extraction (da9363d) on a copy of
release 1.5's pre-route build from its last antenna round. Round 6 found 75
pins over the limits less the margins, 15 of them over the bare limits, and
repaired them. Rounds 8 and 9 then read the same loads over their limits::

   Antenna step round 8: 4 slew and 1 capacitance pins over the limits less the margins on the extracted wires (4 and 1 over the limits)
   Antenna step round 9: 3 slew and 1 capacitance pins over the limits less the margins on the extracted wires (3 and 1 over the limits)

The net is ``net13182``, which ``repair_design`` made in round 6 with a
``clkbuf_1`` (``wire13191``) driving about 520 um of wire: 3.204 ns at
``place11334/A``, and 0.176 pF on ``wire13191/X`` against 0.0815 pF. Round
8's repair resized ``wire13191`` and added ``load_slew13197``, another
``clkbuf_1``, on 0.131 pF (2.391 ns in round 9). The session's only
parasitics are the SPEF, which holds no net that the repair makes, so the
repair sizes a new buffer for its pins alone. On round 8's database and
SPEF, the same ``repair_design`` adds ``load_slew13197`` as a ``clkbuf_1``
with the SPEF alone and as a ``buf_16`` when ``estimate_parasitics
-placement`` runs before ``read_spef``. The step now estimates every net
before it reads the SPEF (1e992a9): the nets in the SPEF keep their
extracted values, and a new net gets its estimate.

Trial 6 ran the step at 1e992a9 on a fresh copy of the same build. Round 6
repaired the same 75 pins and round 7 ended the step::

   Antenna step round 6: 75 slew and 0 capacitance pins over the limits less the margins on the extracted wires (15 and 0 over the limits)
   Antenna step round 7: 0 slew and 0 capacitance pins over the limits less the margins on the extracted wires (0 and 0 over the limits)

The sign-off command on its finished layout passed every check but the
record comparison (``excepted_endpoints: 4304, recorded as 4262``), since
it ran without ``--record``.

The bank output buffer against the margin (37e66ea) ran in trial 6's round
6 and found no bank output over its load limit less the margin, so it added
no buffer there.

Endpoints under the exceptions
------------------------------

Release 1.5 times 20,602 endpoints, 4,262 of them under an exception, and
the pre-route builds 20,623 and 4,304 (release 1.5's pre-route build, trial
6 and release 1.6 alike), from the same netlist and placement. The
sign-off's timing audit at ss lists each timed endpoint and each exception's
count. In functional mode both builds time the same 10,302 endpoints and the
six exceptions of ``flow/bgs_func.sdc`` cover the same 9, 9, 94, 35, 94 and
35 endpoints.
In shift mode the pre-route builds time 10,918 endpoints against 10,897, and
the two exceptions of ``flow/bgs_shift.sdc`` on ``rst_n`` and ``presetn``
(``set_max_delay 13.333`` and ``set_false_path -hold``) cover 2,014 against
1,993 each, so 21 and 42.

Leaving out antenna diodes, the timed endpoints of both modes are the same
pins by name in both builds. The 21 are diode pins. A ``diode_2`` has no
timing check, so its pin is timed only where a ``set_max_delay`` gives it a
required time, and in shift mode the only one is that on ``rst_n`` and
``presetn``: no diode is timed in functional mode in either build. Every
diode timed in shift mode is therefore on a net in the fan-out of the reset
ports, and each is counted once by the ``set_max_delay`` and once by the
``set_false_path -hold`` of the same ports. Release 1.5 has 153 such diodes
on 59 nets, the pre-route build 174 on 63. They come from the route step's
antenna repairs, which differ between the two routes, on these nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.5
     - Pre-route build
   * - ``clock_enable_27``, ``_47``, ``_48``, ``_65``
     - 0, 0, 0, 0
     - 3, 2, 2, 3
   * - ``clock_enable_36``, ``_56``, ``_79``, ``_82``
     - 1, 2, 1, 1
     - 5, 3, 4, 3
   * - ``clock_enable_30``, ``_33``, ``_37``, ``_81``
     - 3, 2, 1, 2
     - 0, 1, 0, 1
   * - ``net10796``, ``net12668``
     - 0, 0
     - 3, 2
   * - ``net12615``, ``net12618``
     - 6, 2
     - 7, 3

The ``clock_enable_`` nets drive clock gate enables, and ``net10796``,
``net12615``, ``net12618`` and ``net12668`` are buffered reset nets
(``net10796`` reaches the ``RESET_B`` pins of lane 2's ``read_valid_q`` and
``match_write_q``). A path from the reset ports to a diode on one of these
nets is the path to the net's other loads, which are the same pins in both
builds and which the same exceptions cover, so the exceptions reach no path
that their reason in ``flow/bgs_shift.sdc`` (the reset ports held inactive
through a shift, bounded to one core clock period) does not cover. No
buffer or split net of the route step adds an endpoint, and no constraint
changed.

Figures recorded
----------------

``--record`` rewrote seven of the 19 figures in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Why
   * - ``setup_slack_ns``
     - 0.578
     - 0.607
     - the worst path at ss is another product register of generator 1
       (``odd_q[15]`` to ``high_sum_q[22]``), on other wiring
   * - ``hold_slack_ns``
     - 0.098
     - 0.092
     - the worst hold is now in shift mode at ff, from ``u_regs/ack`` to
       the first stage of ``u_bridge``'s acknowledge synchronizer, a path
       between the core and APB clock trees, whose nets above the gates
       the pre-route routes
   * - ``timed_endpoints``, ``excepted_endpoints``
     - 20,602 and 4,262
     - 20,623 and 4,304
     - 21 more antenna diodes on reset and clock gate enable nets (section
       Endpoints under the exceptions)
   * - ``cell_area_um2``
     - 328,137
     - 328,588
     - the antenna step's buffers and the diodes of the two routes
   * - ``wire_length_um``
     - 2,072,890
     - 2,094,460
     - the clock nets routed alone at double spacing, and the main route
       around their frozen wiring
   * - ``power_mw``
     - 98.21
     - 98.36
     - the same wire and cells

Before and after
----------------

Figures from the sign-off command and the project's checks on each finished
layout. Releases 1.3 and 1.5 have the same layout and figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.3 and 1.5
     - Release 1.5's pre-route build
     - Trial 6
     - Release 1.6
   * - Sign-off verdict
     - SIGNOFF PASS, release bars pass
     - FAIL (electrical)
     - FAIL (record only)
     - SIGNOFF PASS, release bars pass
   * - Rule 1, pin-access and strict readings
     - 6,626 and 5,790
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Rules 2, 3 and 4
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Nets over the antenna ratio
     - 0
     - 0
     - 0
     - 0
   * - Slew misses at ss, tt and ff (both modes)
     - 0
     - 15 pins at ss (1.052 ns)
     - 0
     - 0
   * - Clock insertion at ss, tt, ff (late derate)
     - 3.649, 2.077, 1.399 ns
     - 3.605, 2.060, 1.387 ns
     - 3.605, 2.060, 1.387 ns
     - 3.605, 2.060, 1.387 ns
   * - Tree skew at ss, tt, ff
     - 0.671, 0.384, 0.253 ns
     - 0.634, 0.363, 0.231 ns
     - 0.637, 0.365, 0.232 ns
     - 0.634, 0.363, 0.231 ns
   * - Setup, func, at ss, tt, ff
     - +0.578, +3.364, +4.269 ns
     - +0.607, +3.356, +4.256 ns
     - +0.607, +3.362, +4.260 ns
     - +0.607, +3.353, +4.254 ns
   * - Setup, shift, at ss, tt, ff
     - +5.147, +9.067, +10.631 ns
     - +4.843, +8.902, +10.530 ns
     - +4.839, +8.901, +10.529 ns
     - +4.839, +8.901, +10.529 ns
   * - Hold, func, at ss, tt, ff
     - +0.480, +0.200, +0.098 ns
     - +0.510, +0.202, +0.097 ns
     - +0.508, +0.202, +0.096 ns
     - +0.509, +0.202, +0.097 ns
   * - Hold, shift, at ss, tt, ff
     - +0.480, +0.200, +0.098 ns
     - +0.311, +0.166, +0.092 ns
     - +0.313, +0.168, +0.093 ns
     - +0.312, +0.166, +0.092 ns
   * - Worst register clock pin slew at tt
     - 121.3 ps
     - 127.1 ps
     - 127.1 ps
     - 127.1 ps
   * - Cell area, wire length (sign-off figures)
     - 328,137 um2, 2.073 m
     - 328,483 um2, 2.094 m
     - 328,588 um2, 2.094 m
     - 328,588 um2, 2.094 m
   * - Static IR drop, power on the workload at tt
     - 0.31%, 50.0 mW
     - 0.31%, 50.2 mW
     - 0.31%, 50.2 mW
     - 0.31% (5.6 mV), 50.2 mW

Every figure that release 1.5 holds is held, with one change of margin: the
worst hold slack is 6 ps smaller (+0.092 ns in shift mode at ff against
+0.098 ns), and still closed. The insertion delay at ss is 0.044 ns lower
than release 1.5's and 0.060 ns over release 1.2's 3.545 ns, the best of
three tree designs, all over 3.5 ns (runs/clock_tree.rst).

Pictures
--------

``runs/route_release_1_6.png`` is written by ``scripts/layout_picture.py``
from the build's ``6_final.odb``, and ``runs/congestion_release_1_6.png`` by
the same script with ``--guides`` from its ``5_1_grt.odb``, the global
routes that its main route used.

What was not run, and weaknesses
--------------------------------

- The routed slew repair found no path along the wire of
  ``u_prob/net12670`` in round 4 (``Routed slew repair: no driver or load on
  the wire of u_prob/net12670``). Its wire joins two of its pieces through
  a diode's pin shape, 1.8 um apart, beyond the 1.5 um within which the
  walk joins points. The repair went on with the other nets, and the net
  was not over its limit in round 6. A net in this case that
  ``repair_design`` also leaves over its limit would end the step with a
  miss, which the sign-off's electrical check would then show.
- The bank output buffer against the margin buffered one bank output, and
  that output passed the sign-off. Trial 6 had no bank output to buffer.
- The fallback route (``BGS_CLOCK_PREROUTE=0``) was not built again at this
  commit. Its files are release 1.5's but for the parse of the clock
  diodes' antenna report in ``flow/clock_diodes.tcl``, which gives the same
  ratios and layers as before on all 219 nets above the gates and their
  1,233 pins of a routed pre-route database (b2bc3c3).
