Sign-off of the second pass
===========================

The second pass (``route_base.rst``) is the flow of commit 1e2ad09: the
built trunk, rows cut around the banks and antenna repair before detailed
routing. ``signoff run signoff/bgs.toml -D results=build/snapshot/pass2``
judged a saved copy of its 6_final database in groups, each with its own
``--out``. The function group is that of the same RTL in CI. The SRAM has a
typical view only, so paths through a macro, power and drop are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - slack, func setup at ss
     - +0.420 ns
     - +0.456 ns
   * - slack, func hold at ff
     - +0.096 ns
     - +0.100 ns
   * - slack, shift hold at ss
     - -2.324 ns
     - -2.302 ns (pending)
   * - clocks, port skew at ss
     - 0.708 ns
     - 0.684 ns (pending)
   * - clocks, clock-pin slew at tt
     - 404 ps
     - 400.7 ps (pending)
   * - electrical
     - 29 pins over capacitance, 111 over slew
     - 14 over capacitance, 480 over slew (pending)
   * - antenna
     - 528 nets
     - 65 nets (pending)
   * - placement, grid, routing
     - pass
     - pass, wire 2,147,100 um
   * - gatesim, equiv, structure, crossings
     - pass
     - pass
   * - power, ir
     - 104.0 mW, 0.32%
     - 104.1 mW, 0.32% (5.7 mV)
   * - drc, lvs
     - pass
     - pass (KLayout deck 1,028 s, Magic and Netgen 1,350 s)
   * - scripts/check_rules.py
     - 2,763 / 0 / 359 / 0
     - 2,720 / 378 / 359 / 0
   * - scripts/check_clock.py at ss
     - 4.160 ns, skew 1.913 ns
     - 4.171 ns, skew 1.898 ns
   * - scripts/scan_shift.sh
     - pass
     - pass (run on the same database by the script's default)

The antenna repair took the nets over the ratio from 528 to 65 and cost rule
2: its 3,572 diodes are placed after the padded legalization, and 378 of
them abut a padded cell. The clock check's report on this database notes 202
antenna diode pins on clock nets. The shift-mode hold paths and the clock
misses are unchanged, because the tree was not changed between the passes.
``clock_check`` read::

   insertion delay, latest sink, late               4.171 ns  g_lane[0].u_lane/rd_data[14]$_DFFE_PP_/CLK (rise) at x + y = 1803.8 um
   earliest sink, early                             2.273 ns  u_map/g_bank[2].u_bank/u_macro/clk0 (fall) at x + y = 1933.8 um
   skew, derated                                    1.898 ns

Next work, in order: balance the pclk tree to clk for shift hold; a
shallower tree below the gates and a matching tap level for the ungated
registers; pdngen's extra met4 straps; diodes inside the padding; the map's
read registers next to the ambient banks.
