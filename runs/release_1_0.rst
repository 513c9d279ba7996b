Release 1.0 run
===============

Release 1.0 is the flow of commit 824d264, built by ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit, with
``build/`` linked to an empty folder under /var/cache. The target rebuilt
synthesis, floorplan, placement, clock tree, routing, the finished layout and
the hand-off views, then ran the sign-off command beside the project's own
checks, and the power report last. It took 54 minutes to the hand-off and 24
more for the checks. runs/signoff.csv holds the figures that the run wrote
with ``--record``.

The command's verdict was SIGNOFF FAIL::

   SIGNOFF FAIL bgs (not signed off): 24 passed; failed: routing, drc; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Both failures are pending rows that nothing fails under any more: the
detailed router cleared its last two violations, and the kit's deck finds
nothing. The release commit removes those two rows, and the two checks,
judged again on the same database with that list, pass::

   SIGNOFF PARTIAL bgs (not signed off): 2 passed; not run: ...

Every other failure is on the pending list, so with the release commit's
list the run's failures are all open.

The first clean-checkout run, of commit 3cd75a6, built the same database up
to detailed routing, which stopped at its 20th iteration with two met4
spacing violations at the north edge of lane 2's bank (m4.2 at 1609.24,
1885.06 and 1620.22, 1885.06 um in the kit's deck). Its verdict was
SIGNOFF FAIL on structure (the clock column drivers' parallel buffers were
not in the allowance), clocks (two pending rows that had come to pass),
routing and DRC. Commit 824d264 lets detailed routing run to its 40th
iteration, and it converged in the 23rd. Every figure below is the same on
both runs except the router's and the deck's violations.

Sign-off, by check
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass: 30,631 logic cells; 99.6% of lines and branches; 28 of 30
       mutants and 20 of 20 control (survivors: ``apb_psel`` in the access
       term, ``match_write_q`` never reset)
   * - equiv, rtl, gatesim, crossings, constrained, sdc, exceptions
     - pass (rtl: 129 of 11,750 compare points rest on 20,000 random cycles)
   * - slack, setup
     - func +0.309 ns at ss, +3.406 at tt, +4.183 at ff; shift +4.909 at ss
   * - slack, hold
     - func +0.188 ns at ss, +0.031 at tt, +0.012 at ff; shift +0.103 at ss,
       **-0.030 at tt and -0.024 at ff**, one endpoint
       (``u_bridge/req_wdata[2]`` to ``u_regs/recip[2]``)
   * - structure, clocks
     - pass: port skew 0.275 ns, clock pin slew 122.7 ps at tt, mean clock
       arrival 3.009 ns at ss
   * - electrical
     - **204 pins over the slew limit at ss and 10 over capacitance**, among
       them the inputs of the column drivers (up to 1.739 ns) and each
       ``clock_trunk_centre`` buffer, which timing charges with the whole net
       of the eight in parallel (1,065 fF against 1,017)
   * - antenna
     - **80 nets over the ratio**
   * - placement, macros, grid
     - pass: utilization 47.0% of the core after placement, taps and repair
   * - routing, drc
     - pass (no router violation, nothing in the kit's deck); 2,124,359 um
       of wire
   * - lvs
     - pass (Magic and Netgen, macros as black boxes)
   * - power, ir
     - 104.5 mW with the macros' 6 mW allowance, drop 5.7 mV (0.32%)
   * - goals
     - pass: 4.0 events a cycle, 2,046 drain cycles a generator, die
       5,776,888 um2

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.py``
     - rule 1 **5,691**, rule 2 0, rule 3 0, rule 4 0
   * - ``scripts/check_clock.py``, func and shift
     - ss: insertion **3.625 ns**, skew **1.239 ns** (0.858 ns late only);
       tt: 1.995 ns, skew **0.718 ns**; ff: 1.347 ns, 0.567 ns
   * - ``scripts/clock_gating.py``
     - 3,440 of 3,697 flip-flops (93.0%) behind a gate
   * - ``scripts/scan_shift.sh``
     - pass: eight chains (463 and 7 x 462), one lockup latch
   * - ``scripts/four_state.sh``
     - pass
   * - ``scripts/bench_generators.sh --generators 4``
     - pass: 512 drain cycles with four generators
   * - ``scripts/check_views.py``
     - pass, 36 of 36; ``scripts/plant_view_faults.py`` on the same views:
       9 of 9 planted faults caught (a pin on the wrong edge, a direction,
       a signal pin on met5, a supply on met4, an obstruction on a reserved
       track, a port missing from a Liberty view, a bus width, a missing
       corner, a project path in an SDC)
   * - ``scripts/power_workload.sh``
     - pass: 56.358 mW at tt, 14.870 mW of it in the clock tree and 33.281 mW in the macros, 97.8% of pins annotated (runs/power_workload.rst)

What failed, and what was not run
---------------------------------

The misses above stand in signoff/pending with their causes. The clock
misses come from the centre stage's net: eight parallel ``clkbuf_16`` drive
78 column-driver inputs and about 1.0 pF of routed met3 and met4, and the
column drivers at the far ends of the band see 1.7 ns of slew, so the south
band's register file is the latest sink. Single-driver trunks were timed at
placement as a replacement and gave no better spread (runs/clock_tree.rst),
and no further routed pass was made. ``signoff run --release`` was not run,
since the verdict is not SIGNOFF PASS. The SRAM has a typical Liberty view
only, so every figure through a macro is an estimate.
