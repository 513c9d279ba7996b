Clock antennas, leaf loads and the root stage for release 1.3
=============================================================

Release 1.2 (``release_1_2.rst``) was open on two of the sign-off command's
checks: 91 nets over the antenna ratio, and two register clock pins at
152.9 ps at tt against 150 ps. The trial of the repair after routing
(``antenna_repair.rst``) left seven nets, six of them clock nets above the
gates and one histogram bank input. This record covers the changes made
for release 1.3 and the trials that chose them. Every trial ran in a
scratch build from release 1.2's placement (``3_place.odb`` of commit
2356d4f) with OpenROAD 26Q2, at four threads for the clock tree step and
eight for routing.

Leaf loads of the gates
-----------------------

The balance keeps a gate at a size that drives its leaf net within 135 ps
at tt, with the load taken at a factor times the placement estimate.
``scripts/leaf_load.py`` compared each gate's leaf load on release 1.2's
clock tree step (placement estimate, clock wires on met3 and met4) with the
extracted load of the finished layout at tt::

   1016 gates, routed over estimated leaf load: mean 1.025, median 1.009, 99th percentile 1.291, largest 1.833
   gate                                         size        estimate pF  routed pF  ratio  slew ps
   g_lane[2].u_lane/_2693_                      sdlclkp_2        0.0154     0.0283   1.83    152.9
   g_gen[0].u_generator/u_seed_unit/_638_       sdlclkp_2        0.0154     0.0214   1.38    119.9
   clock_gate_114                               sdlclkp_2        0.0150     0.0207   1.38    116.8

The factor was 1.4, above the mean but below the worst gate, whose routed
leaf had nearly twice its estimate. The factor is now 1.85, from the worst
ratio, and the 135 ps target stays. On the clock tree step this kept 622
gates at ``sdlclkp_4`` (391 in release 1.2), with the tree skew and the
insertion delay of the estimate unchanged (table below).

Root stage
----------

The root inverter drives 1,662 um of wire to the two cells of the first
level (0.428 pF, 0.422 ns slew at ss), over the balance's own 0.40 ns limit.
``clkinv_16`` is already the strongest cell for that load: from the ss
Liberty tables at 0.43 pF and 0.25 ns input slew, its output slew is 0.423
and 0.455 ns (rise and fall), against 0.586 and 0.291 ns for ``inv_16`` and
0.651 and 0.442 ns for ``clkbuf_16``. A split root was tried instead: one
``clkinv_16`` at the root's place for each first-level cell, both fed by
the feed net, with the balance starting at the roots. The clock tree step
gave:

.. list-table::
   :header-rows: 1

   * - Clock tree step (placement estimate, ss)
     - Root slew (ns)
     - Insertion (ns)
     - Tree skew (ns)
   * - release 1.2
     - 0.422
     - 3.650
     - 0.644
   * - split root, load factor 1.4
     - 0.374
     - 3.623
     - 0.715
   * - split root, load factor 1.85
     - 0.374
     - 3.626
     - 0.713
   * - one root, load factor 1.85
     - 0.422
     - 3.650
     - 0.639
   * - one root, load factor 1.85, diodes (flow)
     - 0.422
     - 3.663
     - 0.635

The east root still carries 1,599 um of wire, because both first-level
cells lie east of the root, so the split gains only 0.027 ns on the latest
sink. The west root, with 650 um, reaches its half 0.1 ns earlier, and the
balance, which can only slow a branch by a smaller cell within the slew
limits, brings it back by no more than a ``clkinv_8``. The tree skew then
passes 0.7 ns on the estimate. The split is not used, the root keeps its
0.42 ns slew, and the insertion miss stays listed with release 1.2's figure
as the best.

Diodes on the clock nets above the gates
----------------------------------------

``scripts/antenna_step.py`` compares the antenna ratio of every input on
the nets above the gates on a routed database with the ratio on its own
global routes, read back once the detailed wires are removed. On release
1.2's ``5_2_route.odb`` (before any repair after routing)::

   1114 inputs on the nets above the gates, 16 over the limit after routing
   net                      pin                              cell                routed  guides
   clock_tree_1_0_1_1       clock_tap_buffer_117/A           clkbuf_8              6.95    6.81
   clock_tree_0_0_0_0       clock_tap_buffer_10/A            clkdlybuf4s25_1       3.59    3.45
   clock_tree_0_0_0_0       clock_tap_buffer_14/A            clkbuf_1              3.59    3.45
   clock_tree_0_0_0_0       clock_tap_buffer_3/A             clkbuf_4              2.97    2.87
   clock_tree_0_0_0_2       clock_tap_buffer_13/A            clkbuf_4              2.44    2.48
   clock_tree_0_1_0_0       clock_tap_buffer_59/A            clkdlybuf4s25_1       1.68    0.56
   clock_tree_1_1_1_3       clock_tap_buffer_164/A           clkbuf_2              1.60    1.18
   clock_tree_1_1_1_3       clock_tap_buffer_163/A           clkbuf_4              1.60    1.96
   clock_tree_1_1_1_0       clock_tap_buffer_155/A           clkbuf_8              1.46    1.41
   clock_tree_1_1_1_0       clock_tap_buffer_154/A           clkbuf_8              1.46    1.41
   clock_tree_1_1_1_0       clock_tap_buffer_153/A           clkbuf_8              1.46    1.41
   clock_tree_0_0_1         clock_tree_0_0_1_0_cell/A        clkinv_2              1.44    1.39
   clock_tree_0_1           clock_tree_0_1_1_cell/A          clkinv_4              1.23    0.10
   clock_tap_4              clock_gate_760/CLK               sdlclkp_2             1.20    1.22
   clock_tree_1_1_1_3       clock_tap_buffer_158/A           clkbuf_4              1.19    3.38
   clock_tree_1_1_1_3       clock_tap_buffer_156/A           clkbuf_8              1.19    0.07
    share on the guides  inputs above it  over after routing and below it
                   0.05              631                                0
                   0.10              420                                2
                   0.20              234                                2
                   0.30              130                                2
                   0.50               64                                2

Release 1.1's routed database gave the same picture (21 inputs over, two
of them at 0.02 and 0.14 of the limit on the guides). Every input over
after routing is a met3 run into a tap or tree cell or a gate. The tree's
inputs cannot be chosen from the global routes: the detailed router joins
some of them to a longer met3 run than their guides show
(``clock_tree_0_1_1_cell/A``, 0.10 to 1.23 and 0.02 to 1.23 on the two
releases). The gate inputs on the tap nets can: none of those over a fifth
of the limit on the guides grew by more than 1.24 times.

No ``clkinv_8`` or ``clkinv_16`` input came within 0.6 of its limit on
either release (gate areas 2.3 and 4.6 um2), while the smaller tap and tree
cells (0.2 to 1.2 um2) reached up to 7 times the limit. The flow therefore
places the diodes in two steps (``flow/clock_diodes.tcl``):

- At the clock tree step, after the balance, one ``diode_2`` beside the
  input of every tap and tree cell other than ``clkinv_8`` and
  ``clkinv_16``, on the side of its cell nearer the pin (176 diodes).
- Before detailed routing, after the other repairs, one more beside every
  input on the nets above the gates that is over half its limit on the
  global routes, with the diodes already there counted. This gives the
  gate inputs on the tap nets their diodes, and a second one to a tap input
  whose run is as long as ``clock_tap_buffer_117``'s (6.8 times the limit
  without a diode, 0.98 times with one).

A diode is an input pin of the net, so the router reaches it through a via
stack from met3 like the input beside it, and rule 1 reads it as any other
pin. The first placement put a diode at every tap and tree input, on the
cell's right side, and cost 0.06 ns of insertion delay on the estimate
(3.710 against 3.650 ns): the diodes add 1 fF each, and a diode on the far
side of a wide cell adds wire. With the diodes on the pin's side and none on
``clkinv_8`` and ``clkinv_16``, the cost is 0.013 ns (3.663 ns).

The repair after detailed routing now finds nothing on these nets, and the
wrapper in ``flow/antenna_repair.tcl`` reports how many of their wires the
repair changed, by each wire's identity, code count and length before and
after.

Global route
------------

The first global route of the trial stopped on overflow (GRT-0116)::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tree_1_1_0_0
   Total          2005466        316235           15.77%             2 /  3 / 12
   [ERROR GRT-0116] Global routing finished with congestion.

The router had run its 30 extra iterations, dropped the double-spacing rule
from its model of one clock net that still crossed an overflowed routing
cell, and run 30 more. The congestion reports of that second round counted
251, 25, 16, 5, 8 and 1 violations at every fifth iteration, most of them
routing cells of no vertical capacity on the ambient banks' read edge
(``u_map/bank_rd_data``, y = 814.2 um) and a few in the lanes. Release
1.2's route had cleared its overflow only in the 29th extra iteration of
its second round. Three further routes of the same kind all failed:

.. list-table::
   :header-rows: 1

   * - Route
     - Result
   * - 60 extra iterations
     - 3 left after the first round, then a heap underflow on a clock net
       in the second (``[ERROR GRT-0183] Net clock_tap_73: heap underflow
       during 3D maze routing``)
   * - the load factor alone, without the diodes
     - two rounds with a rule dropped, stopped by hand in the third
   * - congestion allowed
     - 12 left, then the flow's repair step stopped in its incremental
       route, which does not allow congestion

The routes converge to a few violations and then swing, and each round that
drops a rule can end in the heap underflow that release 1.1 met in the
repair's incremental route. The clock nets' rule is therefore no longer in
the global router's model: ``flow/clock_routing.tcl`` only marks the nets
and their layers, and ``flow/antenna_repair.tcl`` gives them the rule at its
end, just before detailed routing, which keeps to it. The same route then
converged after 22 extra iterations of one round, with no overflow and one
clock net over the antenna ratio on its global routes
(``clock_tree_0_1_0_0``)::

   met3            613773         83728           13.64%             0 /  0 /  0
   met4            252482         21749            8.61%             0 /  0 /  0

Bank inputs
-----------

The repair after routing clears most bank inputs with diodes, but a long
met4 run into a bank input (0.06 um2 of gate area in the run-time view)
stays over however many diodes it gets (``din0[31]`` of lane 2's bank,
14,541.7 against 12,893.5 after five rounds). ``flow/bank_input_eco.tcl``,
in the flow's hook after detailed routing, buffers each bank input that is
still over the ratio after the rounds with a ``buf_2`` 3 um outside the
bank's edge at the pin, legalizes it alone, removes the wires of the net
that lost the pin and routes the changed nets again. On the database of the
repair trial (``antenna_repair.rst``) it buffered that one input; the
detailed route took 2 minutes 49 seconds at four threads, ended with no
violation, and left no bank input over the ratio (6 nets over, all clock
nets, which that database routed without diodes).

Repair after routing and the clock nets
---------------------------------------

On the trial's first detailed route no clock net was over the ratio, and
the first round of the repair after routing put no diode on a clock net::

   [INFO GRT-0012] Found 91 antenna violations.
   [INFO GRT-0015] Inserted 381 diodes.
   Antenna repair: removed 0 diodes from 0 clock nets
   Antenna repair: 7 of 219 nets above the gates rewired: clock_tap_72, clock_tap_107, clock_tap_132, clock_tap_130, clock_tap_76, clock_tap_75, clock_tap_49

The repair still rewired seven tap nets. Before it inserts its diodes it
legalizes them by moving the cells around them (292 cells in that round),
and it routes the nets of every moved cell again, gates on the tap nets
among them. Holding every placed cell in place during the repair was tried
on release 1.2's first detailed route: the repair then legalized only its
diodes, but put 14 of them against padded cells, and the legalization that
follows stopped (``[ERROR DPL-0033] detailed placement checks failed``,
after ``Padding check failed (14)``). The flow therefore lets the repair
move cells, and the rule check compares the nets above the gates on the
first detailed route, which the flow keeps as ``5_2_route_unrepaired.odb``,
with the finished layout.

Trial through finishing
-----------------------

The trial (flow of 274263c from release 1.2's placement, eight threads for
routing, four for the rest) was finished, its hand-off views were written,
and the sign-off command ran its routing, electrical, slack, clocks and
antenna checks on it (``--only``, output folder of its own), beside
``scripts/check_clock.py`` and ``scripts/check_rules.py``. The five rounds
of the repair after routing took the nets over the ratio from 91 to 11, 6,
5, 3 and 0, and the bank input step found nothing to do. The antenna and
clocks checks failed only on their pending rows, which had nothing left to
cover::

   fail pending/*: nothing fails under the pending row bgs:antenna: remove the row
   slew/func/tt_025C_1v80: 121.3 ps (at most 150), u_regs/recip[3]$_DFFE_PN0P_/CLK; 0 of 3698 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Trial
   * - Nets over the antenna ratio (sign-off)
     - 91
     - 0
   * - Worst register clock pin slew at tt
     - 152.9 ps, 2 pins over 150 ps
     - 121.3 ps, none over
   * - Worst setup, worst hold, all modes and corners
     - +0.538, +0.116 ns
     - +0.578, +0.098 ns
   * - Insertion at ss, tt, ff (late derate)
     - 3.545, 2.038, 1.379 ns
     - 3.649, 2.077, 1.399 ns
   * - Tree skew at ss, tt, ff
     - 0.607, 0.352, 0.233 ns
     - 0.671, 0.384, 0.253 ns
   * - Rule 1, pin-access reading (strict)
     - 5,506 (5,099)
     - 6,626 (5,790)
   * - Rules 2, 3 and 4
     - 0, 0, 0
     - 0, 0, 0

Two figures moved the wrong way. The latest sink is the same register as in
release 1.2 (``u_drain/issued_q[4]``), and its clock arrives 0.094 ns later.
Of that, 0.050 ns comes at the third level's cell, whose input net
``clock_tree_1_1`` was routed with 1,148 um of wire against 1,001 um, 0.025
ns at the fourth level, whose net now also carries the ten diodes of its
taps, and 0.016 ns at the tap. The nets above the gates have 1.5% more wire
in all (2.7% on the levels above the taps). Their global routes no longer
reserve the double spacing, so the detailed router detours where it cannot
keep it on the guided tracks. Rule 1 rose by 1,120 counts, nearly all in
runs that join two cells (5,519 against 4,314): each of the 192 diodes
stands beside another pin of its net, and the router joins most such pairs
on met1 and met2, as it does the neighbouring clock pins that make up the
rest of the count. DRC, LVS, power, drop and the checks of the netlist and
the bench were not run on the trial. Release 1.3 (``release_1_3.rst``) ran
the same flow from a clean checkout and gave the same figures.
