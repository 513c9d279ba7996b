Clock pre-route and DRT-0218 on release 1.2
============================================

The pre-route of the clock nets above the gates (``rule1_trials.rst``,
commits b2cbe03 to ef9d608) routes those nets alone on met3 and met4 with
via access to met3, freezes the clean ones as special wiring and then runs
the main detailed route. On release 1.1's placement the main route stopped
before its first iteration with DRT-0218, in all three variants of the
handling of the other nets' guides and access points. This record finds the
cause on release 1.2, tests the three suspected causes, and routes release
1.2 in full with the pre-route and the change.

How the trials were run
-----------------------

Every trial ran in a scratch build with OpenROAD 26Q2, on copies of release
1.2's ``5_1_grt.odb`` (flow of commit 2356d4f), with the flow files of commit
8bbdd1e. Each session is ``make orfs-run`` with
``scripts/preroute_trial.tcl``, so it loads the design, the libraries and the
run-time SRAM view as ``detail_route.tcl`` does. The script has three steps:

- ``full`` runs the repairs before detailed routing (``flow/antenna_repair.tcl``,
  whose repairs before routing are those of 2356d4f), writes the repaired
  database, runs the pre-route and writes ``5_1_preroute.odb``, then starts the
  main route of the whole design in the same session.
- ``window`` reads ``5_1_preroute.odb`` in a new session, sets aside every net
  that leaves a window, and routes the rest with the flow's arguments.
- ``main`` reads ``5_1_preroute.odb`` in a new session, routes the whole design
  with the flow's arguments (40 iterations at most), gives the frozen nets
  their pre-routed wires back, and writes ``5_2_main.odb``.

The first ``full`` trial used the pre-route of commit ef9d608 unchanged. It
keeps the frozen nets' wires detached in the session's memory, and so they
do not survive into a new session. The later trials used
``scripts/clock_preroute.tcl``, which is ef9d608's pre-route except that each
frozen net's wire is kept as a property of the net (the wire's codes, which
the release replays) and removed. That round trip was checked on 300 routed
nets of release 1.2, clock nets with the clock rule among them, and the
rebuilt wires had the same codes and the same shapes.

The window is x = 1,580 to 1,680 um, y = 1,290 to 1,370 um. It holds the net
``_00_`` (nine ``nand2_1`` inputs and a ``clkinv_1`` output around x =
1,620 um, y = 1,325 um), which has the same name and cells as on release
1.1, and 301 nets that lie wholly inside it. With ``PREROUTE_RELEASE`` set,
the window step also gives the frozen nets their wires back and routes the
window a second time in the same session. The two ``full`` trials ran at
four and three threads, the ``main`` trial at four, and the window trials at
four and one.

The stop on release 1.2
-----------------------

The pre-route behaved as on release 1.1's placement::

   Clock pre-route: 219 nets above the gates, 37093 nets set aside
   Total wire length on LAYER met1 = 0 um.
   Total wire length on LAYER met2 = 0 um.
   Clock pre-route: 216 nets frozen, 3 left to the main route: clock_tree_1_1_1_2, pclk_delay_2, clock_tap_11

The main route in the same session stopped 11 s later, before track
assignment. DRT-0218 reached its message limit of 1,000 nets, and DRT-0215
its limit after 341 distinct pins, so the full number of failing nets is
not known. 292 block pins were named in DRT-0216::

   [WARNING DRT-0215] Pin _29_/A not covered by guide.
   [WARNING DRT-0216] Pin PIN/hist_data[127] not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net _00_
   [ERROR DRT-0218] Guide is not connected to design for net u_filter/_0258_

Every full trial stopped this way, the variant of the next section
included. The nets named differ from run to run with the order of the
threads, and ``_00_`` is among them each time.

Cause
-----

The detailed router keeps its model of the design from one
``detailed_route`` call to the next in a session, and the main route's call
did not take up that the other nets were ordinary nets again. The
pre-route's call read the design with the
other 37,093 nets set special, and worked out pin access only for the
clock nets' pins::

   [INFO DRT-0150] Reading design.
   Number of snets:          37095
   Number of nets:           219
   #stdCellGenAp          = 843
   #stdCellPinCnt         = 1708

The main route's call printed no ``Reading design`` line, only an update of
the special nets, and its pin access gave exactly the pre-route's figures,
although the other nets had been made ordinary again and given new guides::

   [INFO DRT-0022]   Complete 30000 snets.
   #stdCellGenAp          = 843
   #stdCellPinCnt         = 1708
   [INFO DRT-0157] Number of guides:     294654

No pin of ``_00_`` has an access point after the stop, while the net's
guides cover every one of its pins. The router therefore found no access
point of these pins inside the guides, which is what DRT-0215 and DRT-0218
report. The earlier reading, that the guides or the access points were
wrong, follows from the messages but not from the database.

Read in a new session, the same ``5_1_preroute.odb`` routes. The window
trial read the design, worked out access for all pins, and ended with no
violation in its 4th iteration (74 s at four threads)::

   [INFO DRT-0150] Reading design.
   Number of snets:          37013
   Number of nets:           301
   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 80272
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The main route of the whole design in a new session also passed the guide
step and started routing::

   [INFO DRT-0150] Reading design.
   Number of snets:          218
   Number of nets:           37096
   #stdCellPinNoAp        = 2
   #stdCellPinCnt         = 122308
   [INFO DRT-0195] Start 0th optimization iteration.

The same model also explains the loss of the frozen nets' wires that
release 1.1's trials worked around. A second ``detailed_route`` call in the
window session, after the frozen nets had been made ordinary with their
wires, routed the window again with no violation and removed the wires of
all 216 nets, which were still special nets in its model::

   Pre-route trial (236 s): 216 clock nets with wires before the second route
   Pre-route trial (478 s): 0 clock nets with wires after the second route

The fix is therefore to run the pre-route and the main route in separate
sessions, and to give the frozen nets their wires back only after the last
``detailed_route`` call of the main route's session.

Hypotheses
----------

.. list-table::
   :header-rows: 1

   * - Hypothesis
     - Test
     - Result
   * - a. The frozen via stacks take the access points of neighbouring pins
     - Distance from each pin in the DRT-0215 messages to the nearest frozen
       shape, on the database of the stop. Access points of ``_00_``'s pins
       in the stop and in the new session.
     - Ruled out. Of the 341 pins named, 302 lie more than 2 um from any
       frozen shape (median 10.4 um). No frozen shape lies within 10 um of
       ``_29_/A``. The pins have no access point at all after the stop. In
       the new session pin access left no pin without one, and ``_29_/A``
       got one at (1,620.35, 1,328.55) um, inside its li1 and met1 guides.
   * - b. The guides lose pin coverage after the pre-route
     - Guides of ``_00_`` and ``u_filter/_0258_`` and their marks of reaching
       a pin, before the pre-route (repaired database) and after it
     - Ruled out. ``_00_`` has the same 18 guides before and after, 7 of
       them marked as reaching a pin, and an li1 and a met1 guide over every
       pin. ``u_filter/_0258_`` gained three guides in the second global
       route and covers all its pins after it.
   * - c. The three nets that the pre-route leaves need room
     - Main route of the whole design in a new session, with the three nets
       routed on the flow's layers
     - Ruled out as the cause of the stop. The main route started and
       ended with no violation. The three nets carry all 19 rule 1 counts
       of the full route (below). Room for their via stacks was not tried.
   * - d. The router reuses the pre-route's model in the main route
     - Main route of the window and of the whole design in a new session
       from the same database, and a second call in one session
     - Confirmed (above).

The three nets left to the main route stopped the pre-route with met3
spacing faults after 20 iterations, two against the supply grid's via pads
and one within its own net::

   srcs: net:VDD net:clock_tree_1_1_1_2   bbox = (2209.5100, 1874.2450) - (2210.2200, 1874.7800) on Layer met3
   srcs: net:pclk_delay_2                 bbox = (355.0550, 28.5650) - (355.4300, 28.8800) on Layer met3
   srcs: net:VDD net:clock_tap_11         bbox = (1090.1200, 987.0000) - (1090.7900, 987.1950) on Layer met3

Pictures
--------

``rule1_preroute_pin_stop.png`` shows ``_29_/A`` on the database of the stop
(first ``full`` trial, ef9d608's pre-route), and
``rule1_preroute_pin_window.png`` the same pin after the first window trial,
both 32 um square and centred on the pin. Cell outlines are light grey and
routing-cell boundaries dashed. The chosen pin is dark green, the other pins
of ``_00_`` light green, and other pins pale grey. The net's guides are
outlines, li1 yellow, met1 blue, met2 cyan. Frozen clock wiring is filled,
met3 orange and met4 brown, with via cuts in black. Access points are
crosses, magenta for ``_29_/A``, dark red for the net's other pins and grey
for the rest. The picture of the stop has no access point at all. The
nearest frozen shape, of ``clock_tap_135``, lies 12.3 um from the pin, and
the next net's 22.9 um. The pictures were made by
``scripts/pin_picture.py``::

   openroad -no_init -no_splash -exit -threads 1 -python scripts/pin_picture.py \
     --odb 5_2_full.odb --pin _29_/A --png runs/rule1_preroute_pin_stop.png --size 32 --scale 28

Full route with the pre-route
-----------------------------

The ``main`` trial routed release 1.2 in full from the pre-route's
database, in a new session at four threads. It ended with no violation in
its 16th iteration, counted from 0, and then gave the 216 frozen nets their
wires back::

   [INFO DRT-0199]   Number of violations = 31803.
   [INFO DRT-0199]   Number of violations = 14770.
   [INFO DRT-0199]   Number of violations = 4100.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:47:34, elapsed time = 00:46:42, memory = 2687.77 (MB), peak = 2914.27 (MB)
   Clock pre-route: 216 frozen clock nets released

``scripts/check_rules.py`` on the resulting ``5_2_main.odb`` counts 19 for
rule 1, all in runs that join two cells of the three nets that the
pre-route left to the main route::

   lower-layer runs: 1448, of which 1445 reach the pins of one cell and stay inside its placement box
   lower-layer shapes in runs that join two cells of the net: 19
   spacing below 2 times the minimum: 0
   nets with violations: 3
     clock_tap_11: 8
     clock_tree_1_1_1_2: 7
     pclk_delay_2: 4

The antennas were counted by ``check_antennas`` in a bare session on the
trial's database and on release 1.2's ``5_2_route.odb``. The pre-route's
second global route drops the jumpers that the repair before it put into
the guides (251 jumper guides on 233 nets in the repaired database, none
after the pre-route), and the other nets are routed on new guides that the
repair never saw. 88 of the 337 nets over the ratio had jumpers before.

.. list-table:: Release 1.2 against the full route with the pre-route, both before fill and without the antenna repair after routing
   :header-rows: 1

   * - Database
     - Rule 1
     - Rule 1, strict reading
     - Rules 2, 3, 4
     - Router violations at the end
     - Nets over the antenna ratio (clock nets)
   * - release 1.2, ``5_2_route.odb``
     - 5,506
     - 5,099
     - 0, 0, 0
     - 0
     - 91 (11)
   * - pre-route, main route in a new session, ``5_2_main.odb``
     - 19
     - 13
     - 0, 0, 0
     - 0
     - 337 (24)

The route meets one condition for the flow, no violation at its end. A flow
change was drafted from it: the antenna count, the repairs of
``flow/antenna_repair.tcl`` and the pre-route at the end of the global route
step, so that the detailed route step starts a new session, the release of
the frozen nets in the hook after detailed routing, and the antenna repair
after detailed routing off. That repair cannot run on the frozen special
nets, and its detailed route in the same session would remove the released
nets' wires (the second call above). The draft is not in the flow, and
release 1.3 routes without the pre-route, for three reasons:

- The full route with the pre-route ended after release 1.3's run had
  started.
- Without the repair after routing it leaves 337 nets over the antenna
  ratio, against none on release 1.3's trial with the repair
  (``clock_antennas.rst``).
- It was run with the repairs before routing of 2356d4f, not with release
  1.3's clock diodes.

The pre-route itself was kept as ``scripts/clock_preroute.tcl`` for the
trials.

Guides written back
-------------------

A variant of the pre-route writes the other nets' guides back as they were
before it, with their jumper and pin marks, instead of routing them
globally again, as b2cbe03 did. It was not kept. Its
pre-route ended as above, its main route in the same session stopped in the
same way, and its main route in a new session passed the guide step with
the repair's guides::

   [INFO DRT-0150] Reading design.
   #stdCellPinNoAp        = 2
   #stdCellPinCnt         = 122308
   [INFO DRT-0157] Number of guides:     311145
   [INFO DRT-0195] Start 0th optimization iteration.

This route converged more slowly than the ``main`` trial, about as the
release did (32,787, 19,379, 18,337 and 5,091 in its first four
iterations). It was stopped in its fifth iteration to report in time, so
neither its end, its rule 1 count nor its antennas are known::

   [INFO DRT-0199]   Number of violations = 35281.
   [INFO DRT-0199]   Number of violations = 21771.
   [INFO DRT-0199]   Number of violations = 20689.
   [INFO DRT-0199]   Number of violations = 7253.

So b2cbe03's stop had the same cause. The draft above still routes the
other nets globally again, since that is the variant that has been routed to
the end.

Commands
--------

The two trial scripts are those of commit 6fba6a8 (``git show
6fba6a8:scripts/preroute_trial.tcl``, ``git show
6fba6a8:scripts/clock_preroute.tcl``). The pre-route has since moved into the
flow as ``flow/clock_preroute.tcl`` (``release_1_4.rst``). The trials ran
from a checkout with the release's ``5_1_grt.odb``,
``5_1_grt.sdc`` and ``macros/`` copied into the scratch build ``$B``::

   PREROUTE_TRIAL=full PREROUTE_SCRIPT=scripts/clock_preroute.tcl \
     make orfs-run RUN_SCRIPT=scripts/preroute_trial.tcl WORK_HOME=$B NUM_CORES=4
   PREROUTE_TRIAL=window PREROUTE_WINDOW="1580 1290 1680 1370" PREROUTE_END_ITER=20 \
     PREROUTE_SCRIPT=scripts/clock_preroute.tcl \
     make orfs-run RUN_SCRIPT=scripts/preroute_trial.tcl WORK_HOME=$B NUM_CORES=4
   PREROUTE_TRIAL=main PREROUTE_END_ITER=40 PREROUTE_SCRIPT=scripts/clock_preroute.tcl \
     make orfs-run RUN_SCRIPT=scripts/preroute_trial.tcl WORK_HOME=$B NUM_CORES=4
   openroad -no_init -no_splash -exit -python scripts/check_rules.py \
     --odb $B/results/sky130hd/bgs/base/5_2_main.odb --report rules.rpt

``scripts/pin_guides.py`` prints a net's guides, pin shapes and access points
for the comparisons of hypotheses a and b. The first ``full`` trial set
``PREROUTE_SCRIPT`` to ef9d608's ``flow/clock_preroute.tcl`` (``git show
ef9d608:flow/clock_preroute.tcl``).

What was not run
----------------

- The drafted flow change has not run as a flow. The trials ran the same
  steps in ``make orfs-run`` sessions (repairs and pre-route in one, the main
  route and the release in the next), not ``make route`` with hooks.
- The antenna count rises from 91 to 337 nets with the pre-route. The
  variant that writes the other nets' guides back, jumpers included, was
  stopped after four iterations, so whether it keeps the antennas of
  release 1.2 is not known.
- The three nets that the pre-route leaves (``clock_tree_1_1_1_2`` and
  ``clock_tap_11`` at the grid's via pads, ``pclk_delay_2`` within its own
  net) were not given room, and carry the 19 counts.
- No trial ran fill, the final timing, the extraction, the antenna repair
  after routing with the pre-route, or the sign-off checks. Rule 1 was
  counted on the routed database before fill.
- The full trials ran at three and four threads, the release at eight.
