Routed pass 4: the tree with one driver a net
=============================================

Pass 4 took release 1.0's placement (commit 824d264's flow through
``3_place.odb``) through the clock tree, routing and finishing with the flow
of commit bed9d3e: the core clock tree with one driver a net and its
balance by sizing (runs/clock_tree.rst), clock wires estimated on met3 and
met4, and the repairs of slews, loads and hold in both modes on the global
routes after the antenna repair (runs/long_nets.rst). It ran as ``make cts
route final WORK_HOME=/var/cache/bgs-pass4 NUM_CORES=8``, then ``make
handoff``, ``scripts/check_rules.py``, ``scripts/check_clock.py`` and
``signoff run signoff/bgs.toml -D results=...`` on the result, outside the
repository's build folder.

Two starts stopped in the clock tree step. The flow's
``repair_clock_inverters`` copied the tree's inverters next to their loads
and removed the root (``instance 'clock_root_buffer' not found``), and the
balance's limits were local variables of the procedure in which the flow
sources its hooks. ``flow/cts_setup.tcl`` now keeps the cloning off, and the
limits are global.

The clock tree's stages at ss (5% late derate), from the stage reports of
the clock tree step, the global routes and the hand-off's extraction (which
times without the port's driving cell):

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement (ns)
     - Global routes (ns)
     - Extracted (ns)
   * - port ``clkbuf_16``
     - 0.557
     - 0.559
     - 0.436
   * - feed
     - 0.444
     - 0.452
     - 0.414
   * - root
     - 0.378
     - 0.392
     - 0.349
   * - level 1
     - 0.294 to 0.302
     - 0.307 to 0.312
     - 0.287 to 0.303
   * - level 2
     - 0.285 to 0.299
     - 0.293 to 0.323
     - 0.269 to 0.303
   * - level 3
     - 0.276 to 0.429
     - 0.286 to 0.435
     - 0.274 to 0.394
   * - level 4
     - 0.123 to 0.429
     - 0.131 to 0.437
     - 0.130 to 0.389
   * - tap
     - 0.256 to 0.855
     - 0.288 to 0.869
     - 0.247 to 0.860
   * - gate
     - 0.255 to 0.485
     - 0.274 to 0.531
     - 0.270 to 0.513

The first global route had no overflow. The three incremental routes of the
repairs before detailed routing each ended with congestion (GRT-0115,
allowed there), which the log does not count. The detailed router reached
no violation in its 30th iteration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Pass 4
   * - clock insertion at ss, late derate (check_clock)
     - 3.625 ns
     - 3.851 ns
   * - tree skew at ss, tt, ff (check_clock, both modes)
     - 0.817, 0.474, 0.394 ns
     - 0.696, 0.406, 0.277 ns
   * - setup at ss, func / shift (sign-off)
     - +0.309 / +4.909 ns
     - +0.550 / +5.213 ns
   * - hold, worst of both modes at ss, tt, ff (sign-off)
     - +0.103, -0.030, -0.024 ns
     - +0.564, +0.242, +0.126 ns
   * - electrical misses at ss (sign-off)
     - 204 slew, 10 capacitance
     - none
   * - nets over the antenna ratio (sign-off)
     - 80
     - 107, 12 of them clock nets above the gates
   * - rule 1 under the pin-access reading (strict)
     - 5,651 (5,691)
     - 5,921 (5,255)
   * - clock pin slew at tt (sign-off clocks, 150 ps)
     - 122.7 ps
     - 193.2 ps on 64 of 3,698 pins
   * - DRC, LVS, routing
     - pass
     - pass

The sign-off verdict was SIGNOFF FAIL on slack and electrical (pending rows
that nothing failed under any more), clocks and record, with antenna open.
The 64 clock pins over 150 ps at tt are all behind gates that the balance
had made ``sdlclkp_1`` or ``sdlclkp_2``; the worst, ``clock_gate_231``
(``sdlclkp_1``, two flip-flops), reached 193 ps. The balance had held the
gates to 0.22 ns at ss on the placement's estimate, and the leaf nets,
routed on met1 and met2 among the padded flip-flops, carry about 1.4 times
their estimated load. The balance now holds the gates it resizes to 0.15 ns
(commit 58d59e2). Timed on the same placement, that left the spread at 3.26
to 3.91 ns (derated) against 3.20 to 3.92 ns before, because the taps may now
drive the gate inputs up to 0.30 ns and take more of the delay.
