Release 1.3 run
===============

Release 1.3 is the flow of commit 274263c, built by ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit, with
``build/`` linked to an empty folder under /var/cache. While the detailed
route step ran, the clone was brought to commit aea1b72, which adds run
records and trial scripts and takes the antenna and tt clock slew rows off
``signoff/pending``. No file that the build reads differs between the two
commits, so the sign-off command judged the layout of 274263c with the
pending list of aea1b72. The whole run took about 118 minutes.

Its flow changes from release 1.2 are those of ``clock_antennas.rst``:

- diodes on the clock nets above the gates, 176 at the clock tree step and
  16 more before detailed routing (``flow/clock_diodes.tcl``);
- the gate-size rule at 1.85 times the estimated leaf load;
- the clock nets' double-spacing rule given only before detailed routing;
- a buffer beside each bank input still over the antenna ratio after the
  repair rounds (``flow/bank_input_eco.tcl``);
- the antenna repair after detailed routing on, with its wrapper
  (``antenna_repair.rst``), and the first detailed route kept as
  ``5_2_route_unrepaired.odb``.

Synthesis, floorplan and placement are release 1.2's, and ``3_place.odb``
came out byte for byte the same. The clock tree step, the global route and
the detailed route then matched the trial of ``clock_antennas.rst`` figure
for figure (the same clock sink table, no overflow after 22 extra
iterations, the same violation counts in every iteration of the detailed
route, and the same antenna counts in every round of the repair).

The run
-------

The detailed router reached no violation in its 30th iteration, counted
from 0. Before it, the inputs over half their antenna limit on the global
routes got their second diodes::

   Clock diodes: clock_tap_buffer_13/A on clock_tree_0_0_0_2 at 2.48 of the limit
   Clock diodes: clock_balance_gate_976/CLK on clock_tap_156 at 1.40 of the limit
   Clock diodes: 16 inputs on the nets above the gates
   Clock routing: rule clock_double_spacing on 219 nets

The five rounds of the repair after routing took the nets over the ratio
from 91 to 11, 6, 5, 3 and 0, with no diode on a clock net, and the bank
input step had nothing to do::

   [INFO GRT-0012] Found 3 antenna violations.
   Antenna repair: 0 of 219 nets above the gates rewired
   Bank input buffers: 0 bank inputs over the antenna ratio

The route step took 65 minutes at eight threads, the clock tree step 6 and
the global route 5. runs/signoff.csv holds the figures that the run wrote
with ``--record``. The command's verdict::

   SIGNOFF PASS bgs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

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
     - func +0.578 ns at ss, +3.364 at tt, +4.269 at ff; shift +5.147 at
       ss, +9.067 at tt, +10.631 at ff
   * - slack, hold
     - func +0.480 ns at ss, +0.200 at tt, +0.098 at ff; shift the same
   * - electrical
     - pass, no slew, capacitance or fanout miss at any corner
   * - clocks
     - pass: worst register clock pin slew 121.3 ps at tt against 150 ps
       (``u_regs/recip[3]``), 28.7 ps of margin, none over, both modes;
       port skew 0.353 ns
   * - antenna
     - pass: no net over the ratio
   * - placement, grid, ir, power, parasitics, corners, macros
     - pass: static drop 0.31% (5.63 mV); 98.2 mW with 48 mW of macro
       allowance
   * - routing, drc, lvs
     - pass

The project's checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.py``
     - fail: 6,626 / 0 / 0 / 0 (rule 1 under the strict reading 5,790)
   * - ``scripts/check_clock.py``
     - fail: insertion 3.649 ns at ss against 3.5 (2.077 at tt, 1.399 at
       ff); tree skew 0.671, 0.384 and 0.253 ns; both modes alike
   * - ``scripts/clock_gating.py``
     - 3,440 of 3,697 flip-flops behind a gate (93.0%)
   * - ``scripts/scan_shift.sh``, ``scripts/four_state.sh``,
       ``scripts/bench_generators.sh``, ``scripts/check_views.py``
     - pass (8 chains, 36 of 36 view checks)
   * - ``scripts/power_workload.sh``
     - 50.0 mW at tt on the workload: 8.4 mW clock tree, 33.3 mW macros
       (estimate), 8.3 mW logic

The sign-off command then ran with ``--release`` on the same build
(section Release bars).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Sign-off verdict
     - SIGNOFF OPEN (antenna, clocks)
     - SIGNOFF PASS
   * - Nets over the antenna ratio
     - 91
     - 0
   * - Worst register clock pin slew at tt
     - 152.9 ps, 2 pins over 150 ps
     - 121.3 ps, none over
   * - Clock insertion at ss, tt, ff, late derate
     - 3.545, 2.038, 1.379 ns
     - 3.649, 2.077, 1.399 ns
   * - Tree skew at ss, tt, ff
     - 0.607, 0.352, 0.233 ns
     - 0.671, 0.384, 0.253 ns
   * - Rule 1, pin-access and strict readings
     - 5,506 and 5,099
     - 6,626 and 5,790
   * - Worst setup, worst hold (all modes and corners)
     - +0.538, +0.116 ns
     - +0.578, +0.098 ns
   * - Clock tree power at tt on the workload
     - 8.2 mW
     - 8.4 mW

The antennas and the tt clock slew are closed. The insertion delay and rule
1 moved the wrong way, for the causes found on the trial
(``clock_antennas.rst``): the latest sink (``u_drain/issued_q[4]``, as in
release 1.2) is reached 0.094 ns later because the level nets, routed
globally without the double-spacing rule, came out with 2.7% more wire, and
the fourth level also carries the diodes of its taps. Each of the 192
diodes stands beside another pin of its net, and the detailed router joins
most such pairs on met1 and met2, which rule 1 counts (runs that join two
cells 5,519 against 4,314). Release 1.2's 3.545 ns stays the best insertion
figure.

Rule 1 before and after the repair after routing
------------------------------------------------

``scripts/check_rules.py`` (with ``--listed 300`` for every net) on the
first detailed route, ``5_2_route_unrepaired.odb``, and on the finished
layout counts 6,588 and 6,626. Nine of the 219 nets above the gates
changed, all tap nets but one:

.. list-table::
   :header-rows: 1

   * - Net
     - Before the repair
     - After it
   * - ``clock_tap_107``
     - 35
     - 52
   * - ``clock_tap_132``
     - 41
     - 42
   * - ``clock_tap_140``
     - 37
     - 40
   * - ``clock_tap_68``
     - 40
     - 39
   * - ``clock_tap_73``
     - 49
     - 51
   * - ``clock_tap_75``
     - 43
     - 37
   * - ``clock_tap_76``
     - 43
     - 42
   * - ``clock_tap_81``
     - 26
     - 34
   * - ``clock_tree_1_1_0_0``
     - 104
     - 119

The repair put no diode on these nets, but it moves cells to make room
for its own diodes, and it routes the nets of the moved cells again. The
wrapper reported eight such nets (``clock_tap_72``, ``107``, ``132``,
``130``, ``76``, ``75`` and ``49`` in the first round, ``clock_tap_68`` in
the second). Four more changed in the detailed routes of the repaired
nets, which rip up neighbouring wires where they meet the new diodes. Rule
1 on the nets above the gates is therefore not the same before and after
the repair: it rose by 38 counts on nine nets and is unchanged on the
other 210. Holding the cells in place during the repair broke the padding
(``clock_antennas.rst``).

Pictures
--------

``runs/route_release_1_3.png`` is written by ``scripts/layout_picture.py``
from this run's ``6_final.odb``, and ``runs/congestion_release_1_3.png`` by
the same script with ``--guides`` from its ``5_1_grt.odb`` (routing cells
coloured by the nets with a guide on their fullest layer of met2 to met4
against that layer's tracks, which overstates the use, since the global
route had no overflow).

Release bars
------------

With SIGNOFF PASS in hand, ``signoff run signoff/bgs.toml --release`` ran
on the same build and the same checkout. It ran every check again, with
the record check comparing the figures against the ``runs/signoff.csv``
that the first run had written::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bgs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off command's release bars therefore pass. The project's own
checks of rule 1 and of the insertion delay, which the command does not
measure, still fail (above), so the block does not meet its requirements.

What was not run
----------------

- The clock pre-route, which cut rule 1 to 19 on release 1.2's full route
  (``rule1_preroute.rst``), was not in this release.
- The insertion delay and the tree skew were measured, not improved: no
  change of this release targets them, and the root split that was tried
  is not in the flow (``clock_antennas.rst``).
