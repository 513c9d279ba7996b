Rule 1 trials on release 1.1
============================

Release 1.1 counts 5,921 for rule 1 under the pin-access reading
(``routing_rules.rst``, section "Release 1.1"). Almost all of it is pin
access: the detailed router joins neighbouring pins of one net above the
gates on met1 and met2, or climbs to met3 just outside the pin's cell. These
trials tried the two planned cures, placement and pin drops, and a third
that the router does honour: routing the nets above the gates first, with
met3 as the lowest routing layer.

How the trials were run
-----------------------

A full detailed route takes about 35 minutes at eight threads, so each
trial routed in detail only the nets that rule 1 judges. The trials ran in a
scratch build at four threads with OpenROAD 26Q2, on copies of release 1.1's
``4_cts.odb`` and ``5_1_grt.odb``.

- The short trials start from ``4_cts.odb``. ``flow/clock_routing.tcl``
  finds the 220 nets above the gates and gives them their rule. Those nets
  and the 1,016 gate output nets, which compete with them for pin access,
  are routed globally and in detail. The other 35,551 nets are set special,
  so the routers skip them and see only their pins. A trial takes about two
  minutes.
- The last trial starts from ``5_1_grt.odb`` with the full global routes.
  It runs the pre-route of the clock nets as the flow would, then routes in
  detail the 1,046 nets that lie wholly inside a window of 200 x 150 um in
  the dense middle band (x 1,250 to 1,450 um, y 1,330 to 1,480 um), with the
  clock nets frozen.

The short trials leave out the signal nets' metal, so a clock route meets
less congestion than in the full route. The counts are therefore lower than
the release's, and only the trials among themselves compare. No trial ran the
repairs before detailed routing (antennas, slews, hold), fill or timing.
Rule 1 was counted by ``scripts/check_rules.py`` on each trial's database.
Rules 2, 3 and 4 were also counted and were 0 in every trial, but rules 3
and 4 see only the routed nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule 1
     - Joins two cells
     - Outside the cell
     - No pin
     - Spacing
   * - release 1.1, full route
     - 5,921
     - 4,718
     - 1,106
     - not given
     - 0
   * - short trial, no cure
     - 5,225
     - 4,158
     - 1,055
     - 12
     - 0
   * - placement cure
     - 4,547
     - 3,269
     - 1,271
     - 7
     - 0
   * - pin drops as special wiring
     - 5,371
     - 4,158
     - 1,055
     - 12
     - 146
   * - pin drops as FIXED regular wiring
     - stopped, DRT-1231
     -
     -
     -
     -
   * - routing to the guides by layer, no cure
     - 5,045
     - 3,940
     - 1,093
     - 12
     - 0
   * - routing to the guides, placement cure
     - 4,333
     - 3,044
     - 1,281
     - 8
     - 0
   * - met1 and met2 made 2 um wide by the clock rule
     - 4,282
     - 2,743
     - 1,498
     - 41
     - 0
   * - met3 as lowest layer, via access to met3
     - 1
     - 0
     - 0
     - 0
     - 1
   * - pre-route, then the main route of the window
     - 0 on 216 nets, 4 not routed
     - 0
     - 0
     - 0
     - 0
   * - pre-route, then the 4 nets left, with the flow's layers
     - 27
     - 27
     - 0
     - 0
     - 0

Placement cure
--------------

A trial script, which is not kept in the flow, walked the nets above the
gates from the ports. It moved each clock cell whose input pin shared or
touched a routing cell (6.9 um) with another pin of its net to the nearest
place, by whole sites and rows within 30 um, where the pin was two routing
cells away from the rest. It preferred a routing cell that held no pin of
another clock net, then legalized with the padding. On ``4_cts.odb`` it
moved 392 of the 1,234 clock cells, 9.33 um on average and 24.76 um at most
(``clock_gate_428``). The farthest register of a gate came at most 21.0 um
nearer or farther, against the 80 um leaf span. Legalization pushed some
pins back, and three rounds of spreading and legalizing left 89 of the 539
touching pairs::

    Clock spread: 539 pin pairs of one net share or touch a routing cell before spreading
    Clock spread: pass 3 moved 76 cells, 5 found no place, 89 pin pairs still share or touch a routing cell after legalization
    Clock spread: 392 of 1234 clock cells moved, mean 9.33 um, largest 24.76 um (clock_gate_428)

Rule 1 fell by 13%. The joins that are left mostly run on met2 between
pins two or three routing cells apart, through routing cells whose only
guides are on met3 and met4 (for example ``clock_tap_40``, a met2 wire from
y = 1,208.8 to 1,239.2 um at x = 1,290.0 um, where the net has met1 and met2
guides at its pins only). The detailed router keeps to the guides by routing
cell and not by layer. This held with ``followGuide`` set in every
iteration (``drt::step_dr``), which lowered the count by only 3% to 5%.
Giving met1 and met2 a width of 2 um in the clock rule did not keep the
router off them either. It drew 2 um wide met2 wires instead. The placement
cure is therefore not used in the flow.

Pin drops
---------

A trial script, which is not kept in the flow, wrote a via stack on
1,285 of the 1,452 pins of the nets above
the gates. Each stack ran li1, mcon, met1, via and met2 to a via2 whose met3
landing lay on a met3 track inside the pin's cell, clear of the cell's own
shapes, the supply grid and the other clock nets' landings at 0.8 um. The
167 pins without room were mostly on ``clkbuf_16`` and ``clkinv_16``, whose
met1 obstructions fill the cell.

Written as FIXED regular wiring, the stacks stopped the detailed router in
its first iteration on a pin that carried one, both when every pin had a
stack and when only the input pins had::

    [ERROR DRT-1231] Pin clock_tap_buffer_22/X does not have access point
    [ERROR DRT-1231] Pin g_gen\[1\].u_generator/u_seed_unit/_645_/CLK does not have access point

Written as special wiring of the nets, the stacks were ignored. The routes
were the same as without them, to the micron (99,929 um of wire and 14,668
vias in both), and the rule check then counted 146 spacing faults between
the routed met3 and the other nets' landings. Access points written into
the database as hints were not tried. Note that the router does take the
access points that it finds stored there instead of working out its own
(below), so such hints could be tried later.

Pre-route of the clock nets
---------------------------

The router has no lowest layer for a single net, but it has one for the
whole design, and ``-via_access_layer met3`` lets it reach a pin below that
layer through a via stack at the pin's access point. Routing the nets above
the gates on their own with ``set_routing_layers -signal met3-met4`` left no
wire on met1 or met2 at all::

    Total wire length on LAYER met1 = 0 um.
    Total wire length on LAYER met2 = 0 um.
    lower-layer runs: 1455, of which 1455 reach the pins of one cell and stay inside its placement box

``flow/clock_preroute.tcl`` (commits b2cbe03 to ef9d608, then taken out of
the flow) did this at the end of ``flow/antenna_repair.tcl``, after the
repairs and their incremental global routes. It set the other nets aside as special nets, keeping their guides
in memory, and routed the clock nets for at most 20 iterations. Each clean
clock net was then copied into special wiring and made special, so that the
main route would leave it in place and keep to it. The copies on met3 and met4
are widened by 0.5 um, the clock rule's spacing less the default one,
because the router keeps only the default spacing to another net's special
wiring. The nets that are left with violations go back to the main route
with the flow's layers. ``flow/clock_release.tcl``, in the flow's hook after
detailed routing, removed the copies and made the nets ordinary again,
with the wires that the pre-route gave them.

Two faults of the tools had to be avoided. The access points that the global
route step stores made the router crash while writing its own back with
most nets set aside (``Signal 11`` in ``odb::dbITerm::setAccessPoint``), so
the script drops them first. A guide file written by ``write_guides`` and read
back by ``read_guides`` loses the mark of the guides that reach a pin, and
the router then stopped with ``[ERROR DRT-0218] Guide is not connected to
design``, so the guides are kept in memory instead.

On ``5_1_grt.odb`` the pre-route took about 320 s. Four nets were left
with met3 spacing faults after 20 iterations, three to the supply grid's
via pads on the rails and one within its own net::

    Clock pre-route: 216 nets frozen, 4 left to the main route: clock_tree_1_1_1_2, pclk_delay_3, clock_tap_11, clock_tap_5

Two more problems showed in the main route. The access points that the
pre-route writes reach no signal pin, so the script drops
them again before the main route, which otherwise stopped with DRT-0218 on
the window's nets. The router also clears the regular wires of a special
net, which at first left the frozen nets with no wire after the main route,
so their wires are detached from them during the main route and attached
again by ``flow/clock_release.tcl``.

The main route of the window then routed its 1,046 nets in four iterations
(85 s) and ended with no violation. After the release the 216 frozen nets
had their pre-routed wires again, with every lower-layer run inside the
cell of its pin and no spacing fault to the window's signal metal, the
supply grid or the macros::

    lower-layer runs: 1446, of which 1446 reach the pins of one cell and stay inside its placement box
    spacing below 2 times the minimum: 0
    note: 4 trunk nets have no wires and were not evaluated: clock_tap_5, clock_tap_11, clock_tree_1_1_1_2, pclk_delay_3

The four nets that the pre-route left were routed in a separate main route
of their own, with the flow's layers and no other net. They ended with 27
counts, all in runs that join two cells of the net (8, 7, 7 and 5 shapes).
Rule 1 on the clock nets is therefore 27 where the short trial without a
cure counted 5,225.

Full routes with the pre-route
------------------------------

The pre-route then went into the flow and was run on the whole design, from
the global routes of the third clock tree (flow of b2cbe03, on release 1.1's
placement) at six threads. The pre-route itself behaved as on the trials::

    Clock pre-route: 219 nets above the gates, 37093 nets set aside
    Total wire length on LAYER met1 = 0 um.
    Total wire length on LAYER met2 = 0 um.
    Clock pre-route: 216 nets frozen, 3 left to the main route: clock_tree_1_1_1_2, pclk_delay_2, clock_tap_11

The main route stopped before its first iteration, in three variants of
the handling of the other nets' guides and access points:

.. list-table::
   :header-rows: 1

   * - Commit
     - Other nets after the pre-route
     - Result
   * - b2cbe03
     - guides written back from memory, access points dropped
     - DRT-0218 on eight nets
   * - 05b2d1f
     - routed globally again (no overflow), access points then dropped
     - DRT-0218 on the same nets
   * - ef9d608
     - access points dropped, then routed globally again
     - DRT-0218 on the same nets

::

    [WARNING DRT-0215] Pin _29_/A not covered by guide.
    [WARNING DRT-0215] Pin u_prob/_2692_/Y not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net _00_
    [ERROR DRT-0218] Guide is not connected to design for net u_prob/_0306_
    [ERROR DRT-0218] Guide is not connected to design for net g_gen\[1\].u_generator/u_seed_unit/u_multiplier/_0455_

The nets are ordinary signal nets of small cells packed near clock cells
(``_00_`` joins nine ``nand2_1`` and a ``clkinv_1`` around x = 1,620 um,
y = 1,325 um). Since a fresh global route did not help, the likely cause
is that the frozen via stacks at the clock pins take the access points of
the neighbouring pins, which the router then finds outside their guides.
That was not confirmed. The pre-route was taken out of the flow (ef18ff1),
and release 1.2 routes the clock nets with the others, as release 1.1 did.

A reroute of the clock nets after the main route was tried as well, on a
copy of release 1.1's routed database: their wires were removed and the
router was run again with ``set_routing_layers -signal met3-met4`` and
``-via_access_layer met3``. The router works out every pin's access again
under those settings and stopped on a signal pin::

    [ERROR DRT-1231] Pin u_filter/fetch_centre_q$_DFF_PN0_/RESET_B does not have access point

What failed or was not checked
------------------------------

- Rule 1 is not zero. The cure that the router honours on partial routes,
  the pre-route, stops the full detailed route with DRT-0218, and the
  reroute after the main route stops with DRT-1231. Neither is in the flow.
- The cause of DRT-0218 after the pre-route was not confirmed here. It was
  found later on release 1.2 (``rule1_preroute.rst``): the detailed router
  keeps the pre-route's pin access for a second call in the same session.
  The main route in a session of its own ended with no violation and rule 1
  at 19.
- The three nets that the pre-route left to the main route need room for
  the via stack away from the grid's via pads (``clock_tree_1_1_1_2``,
  ``clock_tap_11``) or within their own cell (``pclk_delay_2``).
- The placement cure was not tried with the redesigned tree.
