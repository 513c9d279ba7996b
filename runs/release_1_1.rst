Release 1.1 run
===============

Release 1.1 is the flow of commit d0f6940, built by ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit, with
``build/`` linked to an empty folder under /var/cache. Its flow changes from
release 1.0 are the core clock tree with one driver a net and its balance
by sizing (runs/clock_tree.rst), clock wires estimated on met3 and met4 in
the clock tree step, and the repairs of slews, loads and hold in both modes
on the global routes after the antenna repair (runs/long_nets.rst). Its
synthesis, floorplan and placement settings are release 1.0's, and routed
pass 4 (runs/route_pass4.rst) ran the same flow on release 1.0's placement.

Two starts stopped
------------------

The first start, at commit 58d59e2, held the gates that the clock balance
resizes to 0.15 ns of estimated slew at ss, to bring pass 4's 64 register
clock pins under 150 ps at tt. The balance then left other gate sizes, the
legalized placement moved, and global routing stopped with congestion::

   Total          2005548        317161           15.81%             1 /  4 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

The second start, at commit 593aa11, allowed the global route to end with
congestion. The flow's repair after global routing then found 410 slew and
40 capacitance misses on the congested routes, and its incremental route
stopped on a clock net with the rule of double spacing::

   [ERROR GRT-0183] Net clock_tap_131: heap underflow during 3D maze routing.

Three trials of the global route step on that clock tree were run outside
the repository. A lower met3 and met4 adjustment of 0.05 stopped with the
same heap underflow on ``clock_tap_73``, and together with 60 rounds it left
six overflowed cells. Sixty rounds alone ended without overflow once the
router had dropped the spacing rule of ``clock_tap_78`` from its own model
(GRT-0273), but the trial was stopped in the repair that follows, for lack
of time, so it was not carried further. The third start, at commit d0f6940,
keeps pass 4's balance limits and stops again on overflow, and lists the
clock pin slew at tt as pending.

The release run
---------------

The third start rebuilt synthesis, floorplan, placement, clock tree, routing,
the finished layout and the hand-off views in about 63 minutes, then ran the
sign-off command beside the project's own checks, and the power report
last, in about 21 more. Its clock tree step and global routes match pass 4's
(``4_1_cts`` database digest ``eeb33a376d97f17e749d`` in both, no overflow,
the same repairs before detailed routing). The detailed router reached no
violation in its 30th iteration. runs/signoff.csv holds the figures that
the run wrote with ``--record``. The command's verdict::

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
     - pass (rtl: 129 of 11,750 compare points rest on 20,000 random cycles)
   * - slack, setup
     - func +0.550 ns at ss, +3.650 at tt, +4.449 at ff; shift +5.213 at ss
   * - slack, hold
     - +0.564 ns at ss, +0.242 at tt, +0.126 at ff, the same in both modes
   * - electrical
     - pass, no slew, capacitance or fanout miss at any corner
   * - clocks
     - open: clock pin slew 193.2 ps at tt against 150 ps, 64 of 3,698 pins
       (pending); port skew 0.384 ns
   * - antenna
     - open: 107 nets over the ratio (pending)
   * - placement, grid, ir, power, parasitics, corners, macros
     - pass: static drop 0.31% (5.6 mV); 97.9 mW with 48 mW of macro
       allowance
   * - routing, drc, lvs
     - pass
   * - goals
     - pass

The project's own checks in the same target:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_rules.py
     - fail: 5,921 / 0 / 0 / 0; rule 1 is 5,255 under the strict reading
   * - scripts/check_clock.py
     - fail: insertion 3.851 ns at ss (2.211 at tt, 1.501 at ff); tree skew
       0.696, 0.406 and 0.277 ns, both modes
   * - scripts/clock_gating.py
     - 3,440 of 3,697 flip-flops behind a gate (93.0%)
   * - scripts/scan_shift.sh
     - pass: 8 chains, 3,697 flip-flops, one lockup latch
   * - scripts/four_state.sh, scripts/bench_generators.sh
     - pass
   * - scripts/check_views.py
     - pass, 0 of 36 checks failed
   * - scripts/power_workload.sh
     - pass: 49.7 mW at tt on the workload, 8.1 mW of it the clock tree and
       33.3 mW the macros (estimate)

Against release 1.0, the tree with one driver a net and the repairs on the
global routes closed hold in shift mode, every electrical miss and the tree
skew, and gave setup 0.24 ns more at ss. The insertion delay rose by
0.23 ns, the tree's balance broke the clock pin slew at tt, rule 1 rose by
270 counts, and the antenna count by 27. The picture
``runs/route_release_1_1.png`` is written by ``scripts/layout_picture.py``
from this run's ``6_final.odb``.
