Clock tree built by script
==========================

The second pass missed the clock targets with a trunk and the tree builder
below it: 4.171 ns of insertion and 1.898 ns of skew at ss, because each gated
branch was three buffer levels deep and the ungated sinks sat on chains of
delay buffers (runs/cts_base.rst). The tree is now built by
``flow/clock_tree.tcl`` from the legal placement, with every sink on a clock
gate and the gates as the leaves. Synthesis gates every enabled register
group (runs/clock_gating.rst), which gives 122 gates; 95 of them sat below
a unit gate and are joined to the root clock with the AND of both enables,
and the drain's unit gate is then left without a load and removed.

The trials below were timed on the placement of commit 94a86e0's netlist
(34,693 cells), in one openroad session with the ss and ff libraries, the
flow SDC with propagated clocks, and the placement's wire estimate with
clock wires on met4 (``set_wire_rc -clock -layer met4``; the platform's
default of met5 has a ninth of the resistance). Arrivals are the late ones
at ss, with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stages above the gates
     - Sinks a gate
     - Insertion (ns)
     - Spread (ns)
     - Cause of the spread or delay
   * - 1
     - root 2, west 2, centre 4, one ``clkbuf_16`` a column; gate, then a
       leaf ``clkbuf_8``
     - 16 a leaf
     - up to 5.04
     - 2.4
     - column 3's tap drove 87 gates (1.48 ns input slew at the gates)
   * - 2
     - root 4, centre 4, two ``clkbuf_16`` a column, taps of 10 gates;
       gate, leaf
     - 12 a leaf
     - 2.56 to 3.56
     - 1.00
     - the gates of the SRAM pins were placed at the macros' centres
   * - 3
     - as 2, with sinks at their pins and the leaves removed, so that the
       gates drive the sinks
     - 12
     - 2.56 to 3.19
     - 0.63
     - column drivers on the band reach the south band's taps over 1 mm
   * - 4
     - as 3, regions of 12 taps with their own drivers, and quadrants
     - 12
     - 2.84 to 3.40
     - 0.55
     - one stage more, and 28 region drivers spread over the die
   * - 5
     - root 2, centre 8, two ``clkbuf_16`` on the band for every eight taps
       of a column within 900 um, taps of 10 gates within 300 um
     - 12 within 100 um
     - 2.68 to 3.07
     - 0.39
     - clock pin slew 174 ps at tt, over the 150 ps limit
   * - 6 (built)
     - as 5
     - 8 within 80 um
     - 2.67 to 3.09
     - 0.42
     - slew 130 ps at tt
   * - 7
     - as 6, taps sized down where their gates were early
     - 8
     - up to 3.25
     - 0.43
     - did not converge: a smaller tap overtook the latest, and went back
   * - 8
     - as 6, gates sized to their loads (``sdlclkp_1`` for two sinks,
       ``_2`` for four)
     - 8
     - 2.63 to 3.09
     - 0.45
     - slew 292 ps at tt

Trial 6 is built, and is the tree of release 1.0. Its stages, from the stage report of that placement:

.. code-block:: text

   port driver out / root in    arrival 0.128           slew max 0.165
   root out                     arrival 0.604           slew max 0.341
   centre out                   arrival 1.316           slew max 0.182
   column out                   arrival 2.066 .. 2.196  slew max 0.222
   tap out                      arrival 2.333 .. 2.677  slew max 0.166
   gate out                     arrival 2.672 .. 3.088  slew max 0.204
   register clock pins     3627 arrival 2.672 .. 3.089  slew max 0.216
   sram clock pins           16 arrival 2.716 .. 2.965  slew max 0.216

The project's clock check counts skew as the latest late arrival minus the
earliest early one, so the 5% derates add about 0.27 ns to the spread of
0.42 ns. The flow's own report of the clock tree stage read 2.41 to 3.09 ns,
0.68 ns of derated skew, against the 0.7 ns limit.

The APB clock's chain was first one ``clkdlybuf4s50_2`` for each 0.9 ns of
gap to the core clock's mean, which left ``pclk`` up to half a cell (0.45 ns)
away. It now takes coarse cells while the gap is over one, then ``clkbuf_2``
cells until it is under half of one, against the mean arrival at the register
file: one coarse and five fine cells left 2.95 ns against 3.01 ns.

Routed, the built tree missed both limits (runs/route_pass3.rst,
runs/release_1_0.rst): 3.625 ns and 1.239 ns at ss on the release run. Timing
charges each of the centre stage's eight parallel ``clkbuf_16`` with the whole
net, 1.0 pF of routed wire and 78 column-driver inputs, and the column drivers
at the far ends of the band see 1.7 ns of slew. Trunks with one driver a net
were then timed on the release run's placement, in the same way as the
trials above:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk above the column drivers
     - Insertion (ns)
     - Spread (ns)
     - Cause
   * - 9
     - one ``clkbuf_16`` at the port; eleven at the band's centre, each
       with six column drivers on a net of its own
     - 2.34 to 3.18
     - 0.84
     - the far groups' nets are 1.4 mm longer than the near ones
   * - 10
     - as 9, with a binary tree of ``clkbuf_16`` at the centres of the
       halves, quarters and eighths of the band
     - 3.57 to 4.15
     - 0.58
     - three more stages of about 0.7 ns each at ss
   * - 11
     - one ``clkbuf_16`` at the port whose net runs along the band, and a
       ``clkbuf_16`` at the centre of each group of six column drivers
     - 2.57 to 3.08
     - 0.51
     - the root's net carries 0.96 ns of slew at its far end
   * - 12
     - as 11, with a root for each half of the band
     - 2.31 to 3.08
     - 0.77
     - the east root's net is longer than the west one's
   * - 13
     - as 11, with a ``clkbuf_16`` at the band's centre that drives the
       band
     - 3.13 to 3.71
     - 0.58
     - one stage more, and 1.0 ns in that stage

None of them was better than the built tree by enough to be routed in the
time left, so release 1.0 keeps trial 6, and the clock targets stand as
misses in signoff/pending.


SRAM read clock against the read registers
------------------------------------------

Each bank's read data is taken by registers on other gates than the bank's
``clk1``, so their clock can arrive later than the macro's (design review
CR-10). On the release run, with the handoff's extracted parasitics and the
functional constraints, the rising arrival at ``clk1`` and at the clock pins
of the registers reached from bits 0, 5, 10, 15, 16, 21, 26 and 31 of
``dout1`` through at most three cells were:

.. list-table::
   :header-rows: 1

   * - Bank
     - ``clk1`` at ss (ns)
     - Read registers at ss (ns)
     - ``clk1`` at ff (ns)
     - Read registers at ff (ns)
   * - lane 0
     - 3.428
     - 3.227 to 3.454
     - 1.205
     - 1.132 to 1.222
   * - lane 1
     - 3.019
     - 3.311 to 3.459
     - 1.023
     - 1.154 to 1.209
   * - lane 2
     - 3.204
     - 3.125 to 3.246
     - 1.086
     - 1.049 to 1.105
   * - lane 3
     - 3.165
     - 3.186 to 3.306
     - 1.089
     - 1.095 to 1.131
   * - ambient 1
     - 3.547
     - 3.578 to 3.587
     - 1.222
     - 1.235 to 1.240
   * - ambient 2
     - 3.072
     - 3.084 to 3.144
     - 1.032
     - 1.019 to 1.044

The read registers of ambient banks 0 and 3 sit behind more than three cells
and were not traced. The latest read register follows its bank's ``clk1`` by
up to 0.44 ns at ss (lane 1) and 0.19 ns at ff. The macro's Liberty gives its
read data after the falling edge, so timing sees half a cycle of hold here,
and the project's SRAM model holds the data until 1 ns after the next rising
edge; a macro that changed its outputs sooner after the rising edge than the
0.44 ns would be missed by every check that the project runs.


Trees with one driver a net
---------------------------

The release 1.0 trunk had up to eight ``clkbuf_16`` on one net, which the
timer charges each with the whole net. The trees below have one driver on
every net. Each trial was built by a variant of ``flow/clock_tree.tcl`` on
release 1.0's placement (commit 824d264), in one openroad session with the
ss and ff libraries and the flow SDC, and timed at ss on the placement's
wire estimate. Trials 14 to 47 estimated clock wires on met4 alone, as
release 1.0 did. Arrivals are the rising clock at the register and SRAM
clock pins, without derate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree above the gates
     - Arrivals (ns)
     - Cause of the delay or spread
   * - 14
     - ``clkbuf_16`` only: port, south feed, root, two halves, 25
       branches of eight taps, 105 taps of 16 gates
     - 3.84 to 4.37
     - each half drove 12 branches over 1.5 mm (1.19 ns of slew)
   * - 15 to 18
     - ``clkbuf_16`` only, regions and branches grouped by band, with and
       without the south feed
     - 3.54 to 5.24
     - the root drove nine to 33 cells across the die
   * - 19 to 22
     - as 15 to 18 with ``clkinv_16`` and ``clkinv_8`` above the taps
     - 2.82 to 4.23
     - fewer intrinsic delays, the root still drives nine regions
   * - 23
     - ``clkinv_16`` root and four levels that halve the taps (169 taps of
       ten gates within 250 um)
     - 2.68 to 3.35
     - a level-4 cell drove eleven taps in two bands, over a row of banks
   * - 29
     - as 23, with the taps of each band on cells of their own at level 4
     - 2.68 to 3.34
     - the south band's nets, and fanout-one chains to the north channel
   * - 27, 32, 37 to 40
     - own trees for the bands, fanouts of four, larger gate copies
     - 2.44 to 3.85
     - each moved load onto the root or a longer net
   * - 47
     - as 29, balanced by sizing (``flow/clock_skew.tcl``)
     - 2.77 to 3.31
     - the floor of nine cells; the balance brings the early gates up

Trial 47 was then routed globally with the clock routing rules
(``global_route``, then ``estimate_parasitics -global_routing``), and came
out 0.7 ns later: 3.42 to 4.01 ns. The stage report put the difference in
the wire of the long nets above the taps. Horizontal clock wire routes on
met3, whose capacitance is 0.215 fF/um against met4's 0.148, and the
feed's two nets went from 0.24 to 0.31 and 0.22 to 0.37 pF. The same check
on release 1.0's own tree gave 2.89 to 3.40 ns on its global routes
(3.575 ns derated), against 3.625 ns extracted after routing, so the global
routes' estimate is within 0.05 ns of extraction there.

The clock tree step now estimates clock wires on met3 across and met4 up and
down (``set_wire_rc -clock -layers {met3 met4}``), which put trial 47 within
0.05 ns of its global routes stage by stage. Four variants were then
balanced on that estimate (latest and earliest arrival with the 5% late
derate):

.. list-table::
   :header-rows: 1

   * - Variant
     - Change from trial 47
     - Arrivals, derated (ns)
   * - v1 (built)
     - none
     - 3.26 to 3.92
   * - v2
     - taps of 16 gates within 300 um
     - 3.35 to 4.15
   * - v3
     - gate copies of twelve sinks within 100 um
     - 3.23 to 3.91, clock pin slew 0.295 ns
   * - v4
     - fanouts of two, two and four, ``clkbuf_16`` feed
     - 3.45 to 4.24

Variant v1 is the tree of the flow. With one driver a net it misses the
3.5 ns insertion limit by about 0.4 ns on the placement. The nine cells from
the port to a flip-flop cost 0.25 to 0.55 ns each at ss, and no cell of the
library drives a clock net with less than about 0.7 kOhm there
(``clkinv_16``), so the tree cannot buy back the stages that the parallel
trunk of release 1.0 saved. Its spread is within the skew limit.

Variant v1 is the tree of routed pass 4 and of release 1.1, whose clock tree
steps gave the same database. Its stages at placement, on the global routes
and extracted are in runs/route_pass4.rst. Extracted, the latest sink is
3.851 ns from the port at ss with the late derate (2.211 ns at tt, 1.501 ns
at ff), and the tree skew is 0.696, 0.406 and 0.277 ns at ss, tt and ff in
both modes, so the tree skew holds and the insertion delay misses by
0.35 ns. The stage budget in the specification is the clock tree step's
report of release 1.1.


Third design: fewer stages on the far paths
-------------------------------------------

The third attempt at the insertion limit kept one driver a net and the gates
as leaves, and looked for the stages that set the latest arrival. Each
variant below was built by a copy of ``flow/clock_tree.tcl`` on release 1.1's
placement (``3_place.odb`` of d0f6940) in one openroad session with the ss
and ff libraries and the flow SDC, and the figure is the latest gate output
that ``flow/clock_skew.tcl`` reports before it sizes anything (ss, placement
estimate on met3 and met4, the SDC's 5% late derate). The balance then
brings the early gates up to it, so it sets the insertion delay.

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree above the taps
     - Latest gate output (ns)
   * - release 1.1
     - root at the gates' centre, four levels of two
     - 3.945
   * - fanouts of four
     - root at the centre, two levels of four (inverters)
     - 4.063
   * - fanouts of eight and four
     - root at the centre, two levels
     - 4.435
   * - fanouts of four, larger taps
     - as above, taps of 16 gates within 320 um
     - 4.269
   * - buffers at the lower levels
     - fanouts 2/8, 4/4, 2/2/4 and 2/4 with ``clkbuf_16`` loads
     - 4.056 to 4.896
   * - levels from the taps up
     - groups of the level below by count and span, root at their centre
     - 4.132 to 4.342
   * - halving at the middle or the mean
     - four levels of two, cut at the middle of the extent or at the mean
     - 4.770 and 3.984
   * - halving by two-means
     - four levels of two, parts refined by nearest centre
     - 3.817 to 3.925
   * - root 200 um east, 200 to 1,200 um west
     - four levels of two, root moved along the band
     - 4.027 (east), 3.864 to 3.680 (west)
   * - root at the west end, no feed cell
     - ``clkinv_16`` at the port drives the root
     - 3.685 to 3.727
   * - root at the west end, bands apart
     - the root drives a cell for each band
     - 3.853 and 3.925
   * - root at the west end, taps of 6 to 20 gates
     - taps of 6/150, 8/200, 12/300, 14/350, 16/400 and 20/450 (gates/um)
     - 3.656 to 3.847

A net's delay follows all the wire that it carries, not only the wire on the
latest path, so every variant that gave a level more loads spread its nets
over a larger area and came out later. With the root at the gates' centre
the feed carried the clock 2.6 mm from the port, and the first level then
carried it back west and south. The latest paths before the change ran
through nets of levels 3 and 4 of 1.1 to 1.4 mm (0.32 to 0.41 pF, 0.44 and
0.46 ns) and the tap and gate of a loaded leaf (0.41 ns each). With the root
at the west end, the port and feed stages fell from 1.06 to 0.68 ns
(decomposition of every gate's path on the unbalanced tree). The flow now
places the root on the band's centre line above the centre of the westmost
ambient bank and the feed cell at that bank's southwest corner. Taps of
twelve gates were within 0.03 ns of ten and put more clock pins on each
net above the gates, so the taps stay at ten gates within 250 um.

The same trees were then compared on their global routes (``global_route``
with the flow's layer adjustments and clock rules, then ``estimate_parasitics
-global_routing``), sinks at ss:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest sink, no derate (ns)
     - Latest sink, 5% late derate (ns)
     - Tree skew (ns)
   * - release 1.1 (``4_cts.odb`` of d0f6940)
     - 3.856
     - 4.049
     - 0.603
   * - root at the west end (flow of b2cbe03)
     - 3.683
     - 3.867
     - 0.628

The gates now keep a size whose leaf net switches within 135 ps at tt with
1.4 times the estimated load (doc/plan.rst). With that floor the balance left
the gate outputs at 2.974 to 3.650 ns at placement, a spread of 0.68 ns,
because the taps cannot be made slower without breaking the 0.22 ns slew at
the gates' clock pins.

A delay cell ahead of each early tap was tried to close that spread
(``insert_buffer`` with ``clkdlybuf4s50_1``, stepped to faster cells where
it overshot). In the same session the timer's arrivals at the gates behind
the inserted cells did not follow later changes of the inserted cells:
stepping one from ``clkbuf_1`` to ``clkbuf_2``, and removing it, left the
arrival at 3.889902 ns in each case, both after ``odb`` edits and after
``replace_cell`` and ``remove_buffers``. The step is not in the flow, since
its result could not be trusted.

A lower bound for the insertion delay on this floorplan: the farthest gate
is 4,307 um from the ``clk`` pin (Manhattan distance on release 1.1's
placement), and the best delay per millimetre that a ``clkinv_16`` stage
reached on met3 and met4 at ss was about 0.36 ns/mm (the release 1.1 feed,
1,225 um in 0.444 ns). With a tap and a gate at their smallest delays in the
stage table (0.19 and 0.26 ns), that is 4.307 x 0.36 + 0.45 = 2.0 ns, or
2.1 ns with the late derate. The tree spends 1.5 to 1.8 ns more than that
on fanning out to 3,700 sinks with one driver a net. Every branch of a
level adds the load of its own wire to the stage, and the far sparse parts
of the band need long nets at levels 3 and 4.
