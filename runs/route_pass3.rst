Third pass: the built clock tree routed
=======================================

The third pass took the netlist with clock gating (commit 94a86e0) and the
tree of runs/clock_tree.rst through routing to GDS with the routing steps of
the second pass, to see the tree on real wires before the routing rules
changed. It used six threads in the main build, and its floorplan still
sized the outline from the netlist, so with the smaller netlist the die came
out at 2,930.66 x 1,961.12 um, below the locked outline. The floorplan now
keeps the outline of RTL freeze (commit f11cfef).

Global routing had no overflow, and detailed routing ended with no
violation after 13 iterations::

   Total          1989682        307715           15.47%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The project's checks on the routed database (``check_clock.py`` with the
kit's calibre extraction, ``check_rules.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - insertion at ss, latest sink, late
     - 4.171 ns
     - 3.375 ns (``u_regs/recip[0]``)
   * - skew at ss, derated (late only)
     - 1.898 ns
     - 1.102 ns (0.784 ns)
   * - worst slew on a tree pin at ss
     - not measured
     - 1.569 ns at ``clock_column_4_0/A``
   * - rule 1, 2, 3, 4
     - 2,720 / 378 / 359 / 0
     - 7,605 / 557 / 196 / 0
   * - nets over the antenna ratio after detailed routing
     - 65
     - 48
   * - slew and capacitance misses at ss (SDC limit 1.0 ns)
     - 480
     - 446, the banks' ``din0`` up to 1.246 ns

Placement estimated the tree at 2.67 to 3.09 ns. The difference is on the
trunk: the centre's net reached some column drivers with 1.57 ns of slew,
because the router took the trunk nets down to met1 and met2 (2,466 wires
off met3 and met4 in rule 1's count) where the resistance is six times that
of met3. The column drivers on those ends are late, so the south band's
register file is the latest sink and the earliest is an ambient bank's
``clk0``. The 236 nets from the port to the gates had no routing rule of
their own, which is also most of rule 1's count. Rule 2's count is the
antenna diodes placed against padded cells in a session without the
padding, and rule 3's the two end-row straps (runs/placement_dataflow.rst).

What followed, in the flow of the fourth pass:

- ``flow/clock_routing.tcl`` gives every clock net above the gates the
  double-spacing rule and the met3 to met4 range (runs/routing_rules.rst).
- The antenna repair runs with the padding set, and keeps diodes off the
  clock nets; long signal nets are buffered before global routing.
- Slew and capacitance are repaired with a 20% margin while the wires are
  estimated.
- The power grid puts the end-row straps off the reserved tracks, and the
  bank rows sit half a routing cell's remainder past the routing grid, so
  that global routing needs no allowance for overflow.

A timing ECO on this routed database was also tried, as a stage of its own
between routing and the finished layout. Before it, shift mode missed hold
by 0.017 ns (43 endpoints, 0.080 ns in all), and the repair inserted 23 hold
buffers. The detailed router then stopped on reading the routed wires of
nets that the ECO had not touched, first with ``DRT-1010`` (non-orthogonal
wires, at pin patches beside the banks and the ports) and, on the unchanged
database, with ``DRT-1231``. The ECO stage was dropped. The shift-mode hold
repair now runs after the clock tree (``flow/shift_hold.tcl``), which on this
pass's clock tree database inserted 24 hold buffers and left 0.150 ns of
hold slack at the placement's estimate.
