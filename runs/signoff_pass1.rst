Sign-off of the first pass
==========================

``signoff run signoff/bgs.toml -D results=build/snapshot/pass1`` judged a
saved copy of the first routed database (``route_base.rst``, 6_final of
09:59) in groups run side by side with their own ``--out`` folders. The RTL
and the flow are those of commit 67e8403 with the working tree's flow
changes of the first pass. The SRAM has a typical view only, so every figure
on a path through a macro, the power and the drop are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, bench, coverage, mutants
     - pass
     - 28 of 30 and 20 of 20 mutants, 99.6% lines and branches
   * - gatesim
     - pass
     - 18 of 18 runs on the synthesized and the final netlist
   * - equiv, rtl
     - pass
     - rtl: 132 of 11,734 points rest on 20,000 random cycles (the
       multipliers' partial sums)
   * - structure, crossings
     - pass
     - after the crossing entries took the netlist's names
   * - placement, macros, grid, routing
     - pass
     - 0 router violations, wire 2,156,100 um
   * - antenna
     - fail
     - 528 nets over the ratio (``bank_clr_addr[2]`` 3,163.9 against 400)
   * - power, ir
     - pass
     - 104.0 mW (81.4 mW in the macros), drop 0.32% (5.7 mV)
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - func setup +0.420 ns at ss, hold +0.096 ns at ff; shift hold
       -2.324 ns at ss, 83 endpoints from pclk to clk flip-flops
   * - clocks
     - fail
     - clock-pin slew 404 ps at tt (limit 150), port skew 0.708 ns at ss
       (limit 0.5)
   * - electrical
     - fail
     - ambient bank ``dout1`` loads up to 141.2 fF (limit 27.56), 111 pins
       over the 1.0 ns slew limit at ss
   * - drc, lvs
     - pass
     - the kit's KLayout deck (1,071 s) and Magic with Netgen (617 s); the
       macros are black boxes, density not checked

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_rules.py
     - rule 1: 2,763, rule 2: 0, rule 3: 359, rule 4: 0 (fail)
   * - scripts/check_clock.py
     - insertion 4.160 ns at ss (limit 3.5), skew 1.913 ns (limit 0.7);
       farthest sink the lane 3 bank's clk1 at x + y = 4,348 um, 3.003 ns
   * - scripts/scan_shift.sh
     - pass: eight chains of 463 and 462 flip-flops, one lockup latch
   * - scripts/four_state.sh --netlist
     - pass

Causes, as read from the reports:

- Shift hold: in shift mode both clock ports come from one source, and the
  pclk tree arrives at 0.90 ns against 3.66 ns for clk at ss, so the
  configuration crossings (``u_bridge/req_wdata`` to ``u_regs/recip``) become
  short paths. The pclk tree needs the clk tree's latency, or the clk trunk
  less of it.
- Clock insertion, skew and slew: the gated branches below the trunk are
  three buffer levels deep, and the CTS-built nets above the leaves route on
  met1 and met2 with default spacing, which also gives rule 1's count.
- Rule 3: pdngen added two met4 straps beside the macro rows, at x = 13.46 to
  15.06 um and 2,918.30 to 2,919.10 um; they cover all 359 counts.
- Antennas: the repair after global routing stopped on the global router's
  overflow at the banks' north edges (GRT-0232), so no diode was kept.
- Ambient bank ``dout1``: the filter's read registers sit in the middle band
  far from the ambient banks' pins.
