Long nets, antennas and shift hold at global route
===================================================

Release 1.0 (``release_1_0.rst``) ended sign-off with 80 nets over the antenna
ratio, 204 pins over the 1.0 ns slew limit and 10 over capacitance at ss,
and one shift-mode hold endpoint short by 0.030 ns at tt. The clock nets'
misses belong to the clock tree and are left out here. This record reads
the causes on release 1.0's databases and extraction, and judges the new
repairs at global route only.

The run took release 1.0's ``4_cts.odb`` into a scratch build and ran the
global route step (``make orfs-do-5_1_grt``) and the session before detailed
routing (``make orfs-do-5_2_route SKIP_DETAILED_ROUTE=1``) with the flow
files of the working tree, at two to five threads. The figures below come
from sessions that time one corner and one mode each, with
``estimate_parasitics -global_routing`` on the saved guides, or with the
sign-off command's own SPEF where marked.

Why the long nets were slow
---------------------------

The three buffers ``place9020`` to ``place9022`` come from the placement's
repair and carry ``bank_rd_addr[0]`` from the drain to the four lanes. The
``buf_2`` drives two ``buf_4`` 380 um apart in one row. The global router
took that net 250 um south and back, and the detailed router followed:

.. list-table::
   :header-rows: 1

   * - ``net9021`` (``place9022/X``)
     - Wire
     - Load
     - Slew at ss
   * - placement estimate
     - 380 um
     - 71 fF
     - 0.547 ns
   * - global route (guides of the final database)
     - met1 366, met2 580, met3 545 um
     - 244 fF
     - 1.851 ns
   * - routed, sign-off SPEF
     - met1 304, met2 530, met3 523 um
     - 248 fF
     - 1.929 ns

The write pins of the histogram banks face the north channel, while the
lanes sit in the middle band. The logic that feeds ``din0`` is 445 to 461 um
from the pins on average (552 um at most), and the last buffer's net is
routed around the bank for 752 to 872 um on average (1,095 um at most). On
lane 0's ``din0[0]`` a ``buf_4`` drives 435 um of met4 up a channel, and its
slew is 0.529 ns on the placement estimate, 0.795 ns on the global routes
and 1.061 ns extracted. The ambient banks 0 and 3 get their ``din0`` from
logic 1,208 and 1,014 um away on average. ``dout1[26]`` of lane 1 feeds a
flip-flop and a diode 120 um away and carries 28.8 fF on the global routes
and 30.3 fF (tt) to 31.7 fF (ss) extracted, against the macro's 27.56 fF.

Both misses were visible on the final global routes. Timed with the global
routes' estimate, the final database has 97 slew misses on signal nets at
ss (76 of them diode pins) and ``dout1[26]`` over its limit at every corner.
The flow's repair after the first route ran before the antenna repair, which
then added about 2,800 diodes and moved wires, and the incremental routes
after each repair moved other nets. Nothing repaired the routes as they were
finally left.

Repair
------

``flow/antenna_repair.tcl`` now repairs slews and loads after the antenna
repair, on the repaired global routes, with incremental routes around each
pass, until a pass changes nothing. The margins are 35% on slew and load,
since the extracted ``din0`` net above came out 34% heavier and 33% slower
than its global route. Hold in both modes is repaired after that (below).

.. list-table:: Signal-net misses, global-route estimate, clock nets left out
   :header-rows: 1

   * - Corner
     - Release 1.0 final guides
     - This run
   * - ss, slew (capacitance)
     - 97 (2)
     - 0 (0)
   * - tt, slew (capacitance)
     - 3 (1)
     - 0 (0)
   * - ff, slew (capacitance)
     - 0 (1)
     - 0 (0)
   * - clock nets, ss: slew (capacitance)
     - 85 (9)
     - 78 (8)

The first pass inserted 113 buffers in 123 nets and resized 714 cells, the
second 3 buffers. Setup at ss on the global routes' estimate is -0.177 ns
(TNS -1.69 ns), against -0.117 ns (TNS -0.83 ns) for release 1.0's final
guides, whose extraction gave +0.309 ns.

Shorter ``BGS_MAX_WIRE_LENGTH`` and margins before the first route were
tried and left out. Each trial ended in overflow (GRT-0116), in the cases
looked at on the banks' edge rows, where a routing cell has no capacity,
while release 1.0's settings routed the same database without overflow:

.. list-table::
   :header-rows: 1

   * - Before the first route
     - Buffers
     - Overflow
   * - 800 um, no margin (release 1.0)
     - 117
     - 0
   * - 500 um, 30% slew and load margin
     - 593
     - 1 (``u_map/bank_rd_data[16]`` at y = 814.2 um)
   * - 600 um, 30% margin
     - 375
     - 30
   * - 800 um, no margin, a buffer 4 um off the bank beside each bank
       input whose driver is over 50 um away
     - 117 and 400
     - 27
   * - 600 um, no margin, the same bank input buffers
     - 313 and 400
     - 23
   * - 800 um, no margin, the bank input buffers 10 um off the bank
     - 117 and 400
     - 2
   * - 800 um, no margin, the bank input buffers 25 um off the bank
     - 117 and 400
     - stopped by hand after nine rounds of GRT-0273

A placement limit cannot see the detours in any case: ``net9021`` and the
``din0`` nets are well under 800 um on the placement.

Antennas
--------

On release 1.0's global routes after the repair 4 nets were over the ratio,
after detailed routing 80, with 91 pins over (21 on met1, 6 on met2, 42 on
met3, 22 on met4).
The two worst met1 cases:

- ``net252`` runs 154 um on met1 from ``input253`` into ``place11772/A`` (a
  ``buf_2``). The global route has the same met1 run (159 um) and reaches the
  driver on met1, so the check counted the driver's diffusion (ratio 694
  against 2,778). The detailed router joins the driver through a 1.4 um met2
  jog, so at met1 the run is on the gate alone: 681 against 400.
- ``clear_done`` goes to ``u_ctrl/_279_/A`` (an ``or2_2``) and three other
  pins. The detailed router gave that gate a longer piece of met1 than the
  global route did, and the ratio rose from 208 to 620.

The 25 macro-pin cases are met3 and met4 runs into ``din0``, address and
select pins, whose view gives a gate area of 0.06 um2. That is about 14 um
of met3 or met4 without a diode, and no number of diodes covers more than
about 410 um, so only a buffer near the pin fixes them. The buffers beside
the pins overflowed the global route (table above).

The flow's repair after detailed routing crashed on release 1.0's routed
database in a session of its own, with and without the clock nets'
non-default rule taken off, in its diode placement::

   [INFO GRT-0012] Found 80 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

The heap underflow (GRT-0183) of the earlier trial came in the repair's
incremental route, right after it had dropped the rule of two congested
clock nets. A repair of its own was drafted: it places one diode beside each
gate over the ratio, takes the rule off for the incremental global route,
and routes the changed nets again in detail. Tried on release 1.0's routed
database in a session of its own, it placed 65 diodes (the 25 bank pins and
one clock-net pin were left out) and the incremental global route finished,
but the detailed router then stopped on a net that the repair had not
touched::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane/match_write_q$_DFF_PN0_/RESET_B does not have access point

It is not in the flow. It may behave differently in the flow's own session
after detailed routing, which was not tried.

This run leaves 15 nets over the ratio on the global routes (release 1.0:
4), because the repairs after the antenna repair change nets. A second
antenna repair after them broke the global routes: the detailed route step
then found no routes, or the hold repair stopped with EST-0104.

Shift-mode hold
---------------

The shift crossing ``u_bridge/req_wdata[2]`` to ``u_regs/recip[2]`` is timed
for hold only in shift mode. On the final database of release 1.0, the same
netlist timed three ways:

.. list-table::
   :header-rows: 1

   * - Hold slack (ns)
     - Placement
     - Global route
     - Extracted
     - Global route to extracted
   * - ``u_regs/recip[2]``, tt
     - +0.082
     - +0.099
     - -0.030
     - 0.129
   * - ``u_regs/recip[2]``, ff
     - +0.045
     - +0.056
     - -0.024
     - 0.080
   * - ``u_regs/u_req_sync/stage1_q``, tt
     - +0.124
     - +0.155
     - +0.009
     - 0.146
   * - ``u_regs/recip[15]``, tt
     - +0.163
     - +0.206
     - +0.051
     - 0.155
   * - ``u_regs/recip[15]``, ff
     - +0.097
     - +0.135
     - +0.024
     - 0.111

Most of the step is in the two trees. Extracted at tt, the launching
``pclk`` branch arrives 0.089 ns earlier and the capturing ``clk`` branch
0.023 ns later than on the global routes. The column driver
``clock_column_0_0``, at the end of the centre stage's net, takes 0.704 ns
extracted against 0.526 ns. The flow times only ss and ff, and tt shows the
largest step, so the hold repair before detailed routing uses a margin of
0.15 ns at ss and ff. It runs with the flow's constraints, which free
``scan_en``, and with the hold check of the two clock crossings put back for
the repair, so that one pass covers both modes.

.. list-table::
   :header-rows: 1

   * - Worst hold slack, global-route estimate
     - Release 1.0 final guides
     - This run
   * - shift, tt
     - +0.099 (``u_regs/recip[2]``)
     - +0.236 (``u_regs/shots[9]``)
   * - shift, ff
     - +0.056 (``u_regs/recip[2]``)
     - +0.150
   * - func, ff
     - +0.111
     - +0.150

The repair inserted 17 hold buffers. ``flow/shift_hold.tcl`` after the clock
tree is unchanged.

What failed or was not checked
------------------------------

- No detailed route, extraction or sign-off was run on this database, so the
  extracted slews, loads and hold slacks are not known. Going by release
  1.0's step from global route to extraction, shift hold should end near
  +0.08 ns at tt and +0.04 ns at ff.
- The incremental routes after the new repairs ended with overflow
  (GRT-0115). They run with ``-allow_congestion``, and the overflow was not
  counted.
- 15 nets are over the antenna ratio on the global routes, and the antenna
  count after detailed routing is not known. The repair after detailed
  routing stays off: the flow's own crashed on release 1.0's routed
  database, and the drafted one stopped with DRT-1231. The 25 bank-pin
  antennas need buffers beside the pins, which no trial placed without
  overflow.
- Setup at ss on the global routes' estimate is 0.06 ns worse than release
  1.0's.
- Buffers before the first route, at a shorter wire limit or beside the
  banks' inputs, overflowed the global route and are not in the flow. Moving
  registers toward the banks was not tried.
- Clock nets keep 78 slew misses at ss (the column drivers' inputs) and 8
  capacitance misses (``clock_trunk_centre``).
