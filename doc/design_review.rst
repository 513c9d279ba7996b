Gelnhausen-BGS design review
============================

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. They worked concrete cases through it (area
and pins against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards) and reported only
faults that they could show with a failing case. The plan was fixed before
the RTL was written. DR-1 to DR-12 are the findings of the first review, and
R2-1 to R2-4 those of a second review of the plan. CR-1 to CR-10 are the
findings of the review of the clock tree built by script and of clock gating
throughout, which changed the plan's clocking after RTL freeze. Any later
change to the architecture gets the same review and adds its rows here.
MU-1 and MU-2 are the two mutants that survived the sign-off's mutant check
on release 1.0, with the test or proof that now covers each. CK-1 to CK-8
are the findings of the review of the core clock tree with one driver a net,
which replaced release 1.0's parallel trunk, and CK-9 to CK-15 those of the
review of its third design (root at the west end of the band, gates kept at
the size that holds the leaf slew at tt) and of the routing changes of
release 1.2. In both, the reviewer had the requirements and the changed plan
only. SO-1 to SO-6 are the faults that release 1.2's sign-off run and the
trials after it showed, with the fixes of release 1.3. SO-7 to SO-14 are
those of the clock pre-route that release 1.4 puts into the flow, from its
trial and from release 1.4's own build, SO-15 to SO-17 those found while
closing them for release 1.5, and SO-18 to SO-20 those found while making
the pre-route the default for release 1.6. They come from those runs and
trials, not from a separate review. RT-1 is a fault of the APB bridge found
in simulation after release 1.6, SO-21 the fault that the release 1.7
build of its repair showed, and SO-22 the cause of the later clock of the
band block build that mended it.

The last column names the testbench run or flow check that you can rerun to
see the case covered.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 30 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - ``hist_ready`` falls for one cycle. The registered stall reaches the
       read stage a cycle late, the word read just before arrives while both
       skid entries are full, and ``dout1`` is gone at the next edge. One
       word that was already cleared is lost, and a skid buffer popped on the
       registered ready repeats a beat.
     - The drain pipeline advances on one registered enable, and in a stall
       port 1 reads the held address again. A word is cleared only after its
       data has been registered in a cycle in which the pipeline advanced.
       The skid buffer pops on the live ``hist_ready``.
     - ``+test=backpressure``: ``hist_ready`` low for one cycle at each of the
       512 beat positions, then random patterns, every beat checked against
       the model
   * - DR-2
     - serious
     - The last event of a row is pixel 9, bin 40, count 4. The drain clears
       the word, but the write register still holds it without a valid bit,
       so the next row's first event on that bin forwards 4 and writes 5.
     - Every forwarding entry carries a valid bit, and port 0 writes only a
       valid entry. After a row end only bubbles enter, so every entry has
       been written or is invalid before the drain starts (see R2-2).
     - ``+test=forwarding``: the same pixel and bin as the last event of one
       row and the first of the next, in the first cycle with ``ev_ready``
       high
   * - DR-3
     - serious
     - Pixel 5, bin 20 at t and pixel 5, bin 21 at t+3 share word 170. Port 0
       writes the word at the edge at which port 1 reads it, so the second
       increment uses undefined data. A tag on the bin misses this, and the
       kit's model returns the old half, so a testbench on it passes.
     - Forwarding compares the 9-bit word address and keeps the whole word
       in the write and history registers. The increment takes the half that
       ``bin[0]`` selects.
     - ``+test=forwarding``: distances 1 to 4 on one bin and on both halves
       of one word, with a testbench assertion that no increment uses a read
       that met a same-edge write to its word without a forwarding match
   * - DR-4
     - serious
     - Four generators need six 24 x 23 seed products a pixel within 32
       cycles. A bit-serial multiplier takes 23 cycles a product, so a drain
       would last about 2,200 cycles and the first beat would leave more than
       140 cycles after the row end.
     - The seed multiplier retires six bits a cycle (four cycles a product),
       p runs two pixels ahead, and the size table counts the seed units.
     - ``+test=workload``: drain cycles and latency from row end to first
       beat, and the cell count per generator from the first synthesis
   * - DR-5
     - serious
     - The 75 used met4 pins of a macro, taken modulo 3.68 um, leave no free
       position, so at no x offset are they all off the reserved tracks.
     - The reservation holds outside the macro footprints and a 2 um
       pin-access band at each macro's north and south edges, where a chip
       route ends at the macro anyway. Stubs drop to met3 inside the band and
       are listed by pin. The integration notes state where the reservation
       holds.
     - rule-check script on the routed database: rule 3 at zero with the
       band stubs listed, and seen to fail once on a database with a wire on
       a reserved track
   * - DR-6
     - serious
     - ``presetn`` falls 1 ns before the core edge that writes ``RECIP`` from
       the held request. A reset on the held address and data gives the
       register mixed bits. A core reset likewise clears the read data while
       the bridge samples it, and the read returns zeros without an error.
     - The held request and the core's response register have no reset, and
       the bridge reads the core's reset only as a synchronized level.
     - ``+test=resets``: each reset asserted at every core cycle of a write
       and of a read handshake. A write happens once or not at all with the
       right value, and no read returns wrong data without ``apb_pslverr``.
   * - DR-7
     - serious
     - The core clock travels at least 4.7 mm from the southwest corner to
       the northeast sinks. A single ``clkbuf_16`` trunk in 1 mm stages costs
       about 0.6 ns/mm at ss, so with clock gate, leaf and derate the far
       sinks reach 3.5 to 4.2 ns, and lane 3 needs 1.8 ns below its tap where
       1.0 ns was planned.
     - The logic sits in a middle band that carries the clock spine, so the
       far sinks are about 4.2 mm away, with the ``hist_`` pins beside it on
       the east edge. The trunk is hand-built from pairs of ``clkbuf_16``
       about every 1.5 mm. The budget is taken to the farthest sink with its
       clock gate, leaf and derate.
     - clock script on the routed database: insertion and skew at every
       corner, with the farthest sink named, and the run record of the clock
       tree stage
   * - DR-8
     - minor
     - After ``presetn`` is released, the master's setup phase is sampled
       before the bridge's synchronizer releases. The bridge sees only the
       access phase, and ``apb_pready`` never rises.
     - The bridge starts an access on ``apb_psel`` whenever it is idle, in
       either phase.
     - ``+test=resets``: a setup phase in the first ``pclk`` cycle after
       ``presetn`` rises
   * - DR-9
     - minor
     - Stitching by location can end a chain on the first stage of a reset
       synchronizer at the southwest corner, which fails the crossings check.
     - A synchronizer's stages stay consecutive and in order, and no chain
       ends on a first stage.
     - scan check in CI on the placed database, and the scan shift
       simulation through every chain
   * - DR-10
     - minor
     - With ``NUM_GENERATORS`` = 2 the outline at 45% is about 2,927 um wide,
       less than the 2,940 um that four macros with 60 um channels and 14 um
       end rows need.
     - The specification states the width floor, and the channels narrow to
       50 um first.
     - floorplan check in CI (``scripts/check_floorplan.py``): the macro row
       fits and the end rows are at least 14 um
   * - DR-11
     - minor
     - The grid generator puts VSS half a pitch from VDD. At an odd multiple
       of 3.68 um (25.76 um) every VSS strap lands on a reserved track when
       VDD is clear. Strap offsets count from the core origin, tracks from
       the die origin.
     - The strap pitch is an even multiple of 3.68 um (29.44 um), and the
       offsets are aligned to the track grid of the die origin.
     - rule-check script, rule 3, on the floorplan database and on the
       routed one
   * - DR-12
     - minor
     - With two generator sequences in flight the multiplier takes a new
       operand every cycle, so a two-cycle multicycle exception on it would
       be false.
     - The multiplier has an internal pipeline register and each half closes
       in one cycle, so no exception is needed.
     - placed and signoff timing at ss, with no exception on the generator
   * - R2-1
     - serious
     - The output of the reset synchronizer of ``rst_n`` on ``pclk`` falls
       with ``rst_n``, at any time against ``pclk``. If the bridge reads it
       directly, the state flop of a waiting write can return to idle while
       the ``apb_pready`` or ``apb_pslverr`` flop misses the reset or goes
       metastable. The access then ends without a response, or completes
       without an error. Zero-delay simulation shows all flops agreeing.
     - Fixed. The bridge reads the core's reset only through a ``bgs_sync2``
       on ``pclk``, and the minimum length of ``rst_n`` covers the added
       delay.
     - ``+test=resets``: ``rst_n`` asserted in every ``pclk`` cycle of a
       waiting access, each access ending with ``apb_pslverr`` or with the
       right result, and the clock-domain crossing check of sign-off
   * - R2-2
     - serious
     - A bin holds 10. An event for it is accepted at t-3 and a row end at
       t, and its result 11 enters the write register at edge t. With all
       valid bits cleared at the row end, port 0 drops the write at t+1 and
       the drain reads 10. Tests with idle cycles before the row end pass.
     - Fixed in the specification before the RTL was written. The valid bits
       are not cleared at a row end. The bubbles that follow it flush the
       history, and the drain starts reading at t+5.
     - ``+test=forwarding``: a row end in the same beat as events, and the
       row ends of ``+test=workload``
   * - R2-3
     - serious
     - The readout ends row 5 with ``ev_valid`` = 0000, ``ev_row_end`` = 1 and
       ``ev_ready`` high. Under a rule that a beat transfers only when valid
       and ready are both high, the row end is ignored. Row 5 is never sent,
       and row 6's events are added to its histograms.
     - Fixed. A row end is accepted whenever ``ev_row_end`` and ``ev_ready``
       are high, whatever ``ev_valid`` is.
     - ``+test=control``: row-end beats without events, and rows without
       any event
   * - R2-4
     - minor
     - The host clears ``ENABLE`` during row 5. The plan allowed
       ``ev_ready`` to fall at once, or beats to be accepted and dropped,
       which loses the row end of row 5 and adds row 6 to its histograms.
       The reset value was not given.
     - Fixed. ``ENABLE`` resets to 0 and acts only at row boundaries. A row
       that has started always drains, and ``ev_ready`` rises after the
       clear or a drain only while ``ENABLE`` is 1.
     - ``+test=control``: ``ENABLE`` cleared and set during a row, during a
       drain and during the clear after reset
   * - CR-1
     - serious
     - Synthesis ties the test enable of every inferred gate low. In shift
       mode a lane counter behind a joined gate whose enable is a pixel hit
       from shifted data gets no clock, so its flip-flops hold and the chain
       through them breaks.
     - Fixed. After the floorplan, ``flow/scan_replace.tcl`` joins the test
       enable of every clock gate to ``scan_en`` and removes the tie cells
       left without a load. Gate copies take the original's nets.
     - ``scripts/scan_shift.sh`` through every chain on the routed database,
       and a query in the run record that no gate but a balance gate has a
       tied test enable
   * - CR-2
     - serious
     - The gates' loads are sized for the 150 ps clock pin slew at the
       typical corner. At ss an ``sdlclkp_4`` reaches 150 ps at 23 fF, which
       eight sinks over 80 um exceed, and the root net's far end sees about
       0.3 ns.
     - No change. The 150 ps limit is sign-off's clock pin slew at the
       typical corner. The SDCs set no clock-path slew limit
       (``set_max_transition -clock_path``), so no tree pin is held to
       150 ps at ss, and every pin is held to the 1.0 ns design limit at
       every corner. ``scripts/check_clock.py`` reports the slew at every
       tree pin at ss, tt and ff in both modes.
     - Sign-off's clocks and electrical checks, ``scripts/check_clock.py``
   * - CR-3
     - serious
     - ``pclk`` was matched to the core clock's mean at ss within half a
       ``clkdlybuf4s50_2`` (0.45 ns). The delay cells scale by 2.6 from ss to
       ff and the core tree's buffers and wires by less, so at ff a
       ``pclk`` to ``clk`` hop in shift mode misses hold by about 0.1 ns.
     - Fixed in part. The chain now ends with ``clkbuf_2`` cells until
       ``pclk`` is within half of one (about 0.09 ns) of the core clock's
       mean at the register file. What shift mode still misses at ff is
       repaired after the clock tree in a session with the shift
       constraints (``flow/shift_hold.tcl``), so a few hold buffers on those
       paths remain possible.
     - Sign-off's slack check, shift mode at ss and ff
   * - CR-4
     - serious
     - Clock nets without antenna diodes, on met3 and met4 only: a tap
       placed under the centre of an ambient bank and fed through a channel
       carries about 340 um of met3 to one ``clkbuf_16`` input, a ratio of
       640 against 400.
     - See runs/routing_rules.rst for the repair that the flow uses on the
       clock nets, and signoff/pending for what is left.
     - Sign-off's antenna check, and rule 1 of ``scripts/check_rules.py``
   * - CR-5
     - minor
     - ``clockgate -min_net_size 4`` counts flip-flop cells. At word level a
       32-bit register with one enable is one cell and is left ungated.
     - No change. The pass runs after the flow's ``techmap``, on single-bit
       flip-flops, so the threshold counts bits. The specification says so.
     - The synthesis log, and runs/clock_gating.rst (no enable multiplexer
       flip-flop is left in the netlist)
   * - CR-6
     - minor
     - With a propagated clock, the register-to-``hist_`` path loses the
       insertion delay from its 6.9 ns budget.
     - No change. The port budgets count from the mean clock arrival at the
       registers (the SDCs' ``at_mean_arrival``), so the insertion delay is
       outside the budget.
     - Sign-off's sdc and slack checks
   * - CR-7
     - minor
     - ``buf_2`` driving two ``clkbuf_16`` inputs takes at least 0.21 ns at
       ss, so a 0.13 ns port driver stage would be the typical corner.
     - Checked. The stage table was timed again with the ss library alone
       and gave 0.128 ns. The driver is the SDC's ``set_driving_cell`` with
       no input transition.
     - runs/clock_tree.rst
   * - CR-8
     - minor
     - The 0.5 ns skew budget at placement leaves no room under the 5%
       derates: 0.42 ns of spread becomes about 0.68 ns.
     - The project's clock check counted derated skew (latest late minus
       earliest early arrival), so the budget at placement was 0.4 ns of
       spread. Since release 1.1 the check counts the tree skew without
       derates, as the specification states, and the derates belong to the
       setup and hold checks.
     - ``scripts/check_clock.py`` on the routed database
   * - CR-9
     - minor
     - If the lane gate's enable followed ``ev_ready``, the history would
       stop at t+1 after a row end with valid entries in it.
     - No change. The lane gate's enable keeps the history and counters
       clocked through the row end and the drain's clear, as the testbench
       shows on the RTL and on both netlists.
     - ``+test=forwarding`` and ``+test=workload``, sign-off's gatesim
   * - CR-10
     - minor
     - The SRAM's read data is lost after the next rising edge, which no
       timing arc models. A read register on a later gate than the macro's
       ``clk1`` could take the next word.
     - Measured. The run record gives each bank's ``clk1`` arrival and the
       latest arrival at its read registers, at ss and ff.
     - runs/clock_tree.rst
   * - MU-1
     - minor
     - Mutant: ``apb_psel`` stuck at 1 in the bridge's access term
       (``apb_psel & apb_penable``). It shows only when the master leaves a
       transfer that the bridge has started and an access phase of another
       slave follows, in which the mutant raises ``apb_pready`` with
       ``apb_psel`` low. In a legal APB3 transfer ``apb_psel`` stays high
       from the start to ``apb_pready``, so no run saw it.
     - No change to the design. The interface description gives the outcome
       of a transfer that the master leaves: the core performs it,
       ``apb_pready`` stays low through other slaves' access phases, and the
       next own access ends with its answer and is not performed itself.
       That last point is a weakness for a master that can leave transfers,
       which APB3 does not allow.
     - ``+test=edges``: a read left after its setup phase and a write left
       in its access phase, each followed by an access phase of another
       slave of 13 cycles and an own access checked for the answer of the
       one that was left
   * - MU-2
     - none
     - Mutant: ``match_write_q`` of a lane without its reset. It differs from
       the design only from the assertion of the lane's reset to the next
       ``clk`` edge. ``inc_valid_q`` is already 0 then, so the word that it
       selects enters an invalid write entry, which port 0 never writes and
       no forwarding uses. After a core reset ``ev_ready`` stays low through
       the 512 cycles of the clear, so the first event after the release
       meets recomputed matches. The sign-off's proof on the whole block did
       not decide in its time.
     - None needed, the mutant is equivalent at the lane's boundary and
       therefore at the ports.
     - ``make proof``: an SBY miter of the lane against a copy whose
       ``match_write_q`` loses its reset, with both banks given the same
       read word, from a start of zeros and with free inputs, reset and clock
       (abc pdr, multiclock). It compares ``rd_data``, the ambient counts and
       every bank pin that acts (port 1 enable and address, port 0 enable, and
       address and data with the enable). A copy with ``match_write_q`` stuck
       at 0 must fail in the same run. ``+test=resets`` gives ``rst_n`` in
       mid-traffic with an event beat waiting for the release.
   * - CK-1
     - serious
     - The latest sink arrives 3.92 ns after the port (derated) on the
       placement, against 3.5 ns, while the earliest takes 3.24 ns through
       the same nine cells, so the cells alone do not set the floor. The
       register file near the clock pin gets its clock from the root at the
       centre and back across the ambient row.
     - Not met. The plan states the stage budget and where the slowest paths
       lose time (the long level-3 and level-4 nets, the 1.38 ns feed). A
       branch of the south band from the feed was tried (trial 32) and made
       the spread worse. The insertion miss stands in signoff/pending with
       its figure.
     - ``scripts/check_clock.py`` at ss names the latest sink; the stage
       report of the clock tree step and of global routing
       (runs/clock_tree.rst)
   * - CK-2
     - serious
     - The balance could delay the latest gate: a resized cell changes its
       parent's load and its own pins' wire estimate, and the latest path
       needs a tap of at least 0.597 ns.
     - The balance times every gate of the tree after each round, takes a
       round back that delays the latest gate by more than 20 ps, and stops
       the flow if the latest gate ends more than 20 ps later than it began.
       The release 1.1 trial logged 3.945 ns before and 3.915 ns after.
     - The clock tree step's log (``Clock balance`` lines)
   * - CK-3
     - serious
     - The tree is balanced on the placement's estimate with small margins,
       and level-3 nets to the south band or the north channel detour
       through the channels after routing; shift-mode hold is repaired
       before routing.
     - Clock wires are estimated on met3 and met4, which the global routes
       matched within 0.05 ns a stage on trial 47. Hold in both modes is
       repaired again on the global routes with a 0.15 ns margin
       (runs/long_nets.rst). The tree is not balanced again after routing.
     - ``scripts/check_clock.py`` on the routed database at ss, tt and ff in
       both modes; the stage reports at the clock tree step and at global
       routing
   * - CK-4
     - minor
     - The port net's slew is 0.478 ns, over the 0.40 ns that the balance
       allows inside the tree, and no script measures the slew at every
       pin of the tree.
     - No change. The 0.40 ns applies to the cells that the balance resizes.
       The SDC sets no clock-path slew limit, so the 1.0 ns limit of every
       pin applies, which the sign-off's electrical check measures at each
       corner, and the sign-off's clocks check holds the clock pins to
       150 ps at tt.
     - Sign-off electrical and clocks checks
   * - CK-5
     - minor
     - Rule 1 counted from "the root", which now names the inverter at the
       centre, so read literally it left out the port and feed nets and the
       ``pclk`` tree.
     - The rule counts from the ``clk`` and ``pclk`` ports. The check walks
       the trees from the ports.
     - ``scripts/check_rules.py`` rule 1 on the routed database
   * - CK-6
     - minor
     - The falling edges at the SRAM clock pins are judged but not balanced,
       and the plan did not say from which edge they are measured.
     - The arrival at a falling-edge pin is measured from the falling edge of
       ``clk`` at the port. The falling edge passes the same cells, so its
       spread follows the rising edge's.
     - ``scripts/check_clock.py`` names the edge of the earliest and latest
       sink
   * - CK-7
     - minor
     - The ``hist_`` output budget of 6.9 ns ignores about 3.9 ns of clock
       latency.
     - No change. The port budgets count from the mean clock arrival at the
       registers, and the sign-off holds the port registers within 300 ps of
       that mean.
     - Sign-off slack and clocks checks (port skew)
   * - CK-8
     - minor
     - The balance sizes and checks slews at ss only, so the spread and the
       clock pin slew at tt and ff are not seen by it.
     - No change to the balance. The clock check measures the tree skew at
       ss, tt and ff, and the sign-off's clocks check the clock pin slew at
       tt.
     - ``scripts/check_clock.py`` at tt and ff
   * - CK-9
     - serious
     - The insertion limit is still missed. On the global routes the third
       design's latest sink is 3.867 ns at ss with the late derate. Release
       1.1 came out 0.198 ns earlier extracted than on its global routes,
       which puts the third design at about 3.67 ns. The balance only slows
       cells, so it cannot shorten the latest path.
     - No fix in this design. Cutting a stage (level 4 driving the gates)
       was tried as fanouts of four and eight and came out later
       (runs/clock_tree.rst). The miss stays listed with the lower bound and
       its cause.
     - ``scripts/check_clock.py``, clock-insertion row of the pending list
   * - CK-10
     - minor
     - The stage table described the old tree with its 2.6 mm trunk, and the
       root's net (1,662 um, 0.428 pF) switches with 0.422 ns of slew at ss,
       over the balance's own 0.40 ns limit inside the tree, which the
       balance checks only on the cells that it resizes.
     - The table now comes from release 1.2's clock tree step. The root's
       slew is left, because the limit is the balance's own and the
       sign-off's slew checks cover every clock pin.
     - Sign-off slew checks, clock tree step report
   * - CK-11
     - serious
     - The tt rule applies only when a gate is made smaller. Gates that keep
       ``sdlclkp_4`` are never held to it, and 25 of 409 of them have a
       leaf load whose 1.4 times is over 0.041 pF (``clock_gate_2``:
       0.0397 pF estimated, 0.0556 pF at 1.4 times, 172 ps at tt).
     - Not fixed in release 1.2. Copying the gate of such a leaf, so that
       each copy drives a lighter net, is the fix. On release 1.2 no
       ``sdlclkp_4`` leaf broke the limit; the two pins over 150 ps (152.9
       ps) sit behind an ``sdlclkp_2`` that the rule allowed.
     - Sign-off clocks check (clock pin slew at tt)
   * - CK-12
     - serious
     - A net that the clock pre-route leaves with a violation is routed with
       all layers, and the router then joins its pins on met1 and met2 (27
       counts on four such nets in the trial).
     - Moot for release 1.2, since the pre-route stopped the full route
       (DRT-0218) and is not in the flow. A pre-route must move such a
       cell and route its net again rather than fall back.
     - ``scripts/check_rules.py`` rule 1, runs/rule1_trials.rst
   * - CK-13
     - serious
     - With the clock nets frozen as special wiring during the antenna
       repair after routing, their own antennas are never repaired, and
       met3 runs of up to 1 mm into clock inputs stay over the ratio.
     - Moot with the pre-route out of the flow, but the clock nets' antennas
       stay: the repair after routing is off in release 1.2 (DRT-0352 in
       the flow's session), and jumpers on met3 runs would need met5.
       Diodes reached by their own via stacks would keep rule 1 and are
       the fix.
     - Sign-off antenna check
   * - CK-14
     - serious
     - Tree skew after routing is projected over 0.7 ns at ss. The third
       design's tree skew is 0.628 ns on the global routes, and release 1.1
       grew by 0.093 ns from there to extraction. The taps cannot be slowed
       further without breaking the 0.22 ns slew at the gates' clock pins.
     - No change in release 1.2; the routed figure decides. Release 1.2
       came out at 0.610 ns on the global routes and 0.607 ns extracted at
       ss, within the limit.
     - ``scripts/check_clock.py`` (tree skew at ss, tt and ff)
   * - CK-15
     - minor
     - The plan said that the 15 ps under 150 ps covers a slower input slew,
       but ``sdlclkp_1``'s output slew moves from 0.1352 to 0.1356 ns as its
       input slew goes from 53 to 150 ps. The comparison of the root's
       positions also read backwards.
     - Both sentences are corrected. The margin covers the leaf wire's
       resistance and the estimate's error.
     - doc/plan.rst, Clocking
   * - SO-1
     - serious
     - Clock inputs above the gates over the antenna ratio: 16 inputs on
       release 1.2's first detailed route (``clock_tap_buffer_117/A``, a
       ``clkbuf_8``, at 6.95 times the met3 limit), which the flow's repair
       gives jumpers only. Two of them were at 0.07 and 0.10 of the limit
       on their global routes, so the global routes cannot pick them.
     - A diode beside every tap and tree input other than ``clkinv_8`` and
       ``clkinv_16`` at the clock tree step, and one more before detailed
       routing beside every input over half its limit on the global routes
       (``flow/clock_diodes.tcl``, runs/clock_antennas.rst).
     - Sign-off's antenna check (release 1.3: no net over the ratio);
       ``scripts/antenna_step.py``
   * - SO-2
     - serious
     - A bank input stays over the ratio after five rounds of the repair
       after routing (``din0[31]`` of lane 2, met4 14,541.7 against
       12,893.5), since the bank's view gives it 0.06 um2 of gate area.
     - A ``buf_2`` beside each bank input still over the ratio after the
       rounds, and a detailed route of the changed nets
       (``flow/bank_input_eco.tcl``).
     - Sign-off's antenna check (release 1.3: no bank input needed the
       buffer)
   * - SO-3
     - serious
     - Two register clock pins at 152.9 ps at tt behind an ``sdlclkp_2``
       whose routed leaf carried 1.83 times its estimated load, where the
       gate-size rule allowed for 1.4 times.
     - The rule takes 1.85 times the estimate, the worst ratio on release
       1.2 (``scripts/leaf_load.py``).
     - Sign-off's clocks check (release 1.3: 121.3 ps at tt, none over)
   * - SO-4
     - minor
     - The root net (1,662 um, 0.428 pF) switches with 0.42 ns of slew at
       ss, over the balance's own 0.40 ns. No single cell drives it faster.
     - None. A root split into one inverter for each first-level cell cut
       the slew to 0.374 ns and the insertion delay by 0.027 ns on the
       estimate, but put the tree skew at 0.713 ns, over 0.7 ns.
     - Clock tree step report, runs/clock_antennas.rst
   * - SO-5
     - serious
     - With the clock nets' double spacing in its model, the global router
       swung around a few overflows at the ambient banks' read edge,
       dropped the rule of a clock net (GRT-0273) and ended with 12
       overflows, or with a heap underflow on a clock net (GRT-0183) when
       given 60 extra iterations.
     - The rule goes on the nets above the gates just before detailed
       routing, which keeps to it. The global route then converged with no
       overflow, but the level nets came out with 2.7% more wire, which
       with the diodes put the insertion delay 0.1 ns later on release 1.3.
     - The flow's global route step, which stops on overflow;
       ``scripts/check_rules.py`` rule 1 spacing count
   * - SO-6
     - minor
     - The repair after routing rewired clock nets above the gates and added
       about 190 rule 1 counts on them (runs/antenna_repair.rst).
     - Fixed in part. The nets above the gates carry their own diodes, so
       the repair puts none on them, and its wrapper reports every such net
       that it rewires anyway. The repair still moves cells to make room
       for its diodes and routes their nets again: on release 1.3 rule 1 on
       these nets rose from 6,588 on the first detailed route (kept as
       ``5_2_route_unrepaired.odb``) to 6,626, on nine nets. Holding the
       cells in place broke the padding.
     - Route step log; ``scripts/check_rules.py`` on both databases
       (runs/release_1_3.rst)
   * - SO-7
     - serious
     - Routed with the other nets, the detailed router joins neighbouring
       pins of a clock net above the gates on met1 and met2, since it keeps
       to the guides by routing cell and not by layer: rule 1 at 6,626 on
       release 1.3.
     - The nets above the gates are routed alone first, on met3 and met4
       with via access to met3, and frozen as special wiring for the main
       route (``flow/clock_preroute_step.tcl``, ``flow/clock_preroute.tcl``).
     - ``scripts/check_rules.py`` on the routed and finished layouts
       (runs/preroute_flow.rst, runs/release_1_4.rst)
   * - SO-8
     - serious
     - A second ``detailed_route`` call in one session reuses the first
       call's model: the main route after the pre-route stopped with
       DRT-0218, and a later call cleared the wires of the nets that were
       special at the first (runs/rule1_preroute.rst).
     - Every session calls the router once. The pre-route rounds, the main
       route and the antenna rounds after it are sessions of their own
       (Makefile, ``route_prepare`` and ``route_main``).
     - Route step logs of the release
   * - SO-9
     - serious
     - Via stacks of pins under a met4 strap meet the grid's met3 via pads
       (``clock_tree_1_1_1_2``, ``clock_tap_11``), and ``pclk_delay_2`` has a
       spacing fault of its own net, so the pre-route leaves three nets.
       A cell moved by one site was put back by the legalizer.
     - The cell nearest the violation moves to the nearest free place in its
       row, 1 um clear of the pad or four sites away, and every net above
       the gates is routed again in the next round.
     - Pre-route round logs (runs/preroute_flow.rst, runs/release_1_4.rst)
   * - SO-10
     - serious
     - Pre-routed wires leave clock inputs over the antenna ratio, and
       nothing after the pre-route may change a frozen net.
       ``clock_tap_buffer_59/A``, a ``clkdlybuf4s25_1`` input of 0.213 um2,
       reads 5,585 of 3,610 on met3 (side area) with its diode, and 196 of
       3,958 on met4: the 740 um met3 run of ``clock_tree_0_1_0_0`` along
       the north row is joined to it. Release 1.4 added a diode in five
       rounds, each of which lifts the limit by only about 170.
     - A diode beside an input over 0.9 of its limit that has none. An input
       that is still over with a diode gets a ring of blocked met3 around its
       cell in the next round, 1.5 um clear of every cell with a clock pin,
       so that the router joins it to the net on met4. On the trial of
       release 1.5 the input then read 49 of 2,774 on met3 and 208 of 3,958
       on met4, and all 219 nets were frozen.
     - Pre-route round logs (runs/release_1_5.rst); sign-off's antenna check
   * - SO-11
     - serious
     - In the last pre-route round, and in an antenna round after the main
       route, the antenna repair's diode placement crashed (SIGSEGV in
       ``RepairAntennas::setDiodeLoc``): it names its diodes from a count
       that starts again in each session and meets the earlier sessions'
       names. In the last pre-route round the timer, which does not see the
       frozen wires, also read -3.36 ns of setup on the global routes.
     - The repair renames earlier diodes after their database id before
       each call. The last pre-route round gives jumpers only and repairs no
       timing, and the diodes come in rounds after the main route, with the
       clock nets frozen again (``flow/antenna_eco.tcl``).
     - Sign-off's antenna, setup and hold checks
   * - SO-12
     - serious
     - In a new session the detailed router stopped an antenna round with
       DRT-1231 on a register pin (``RESET_B``) of a net that the round did
       not touch, although pin access had found access points for every
       pin.
     - The round starts again with that net's wire removed, so that the
       router routes it from scratch (up to eight nets a round).
     - Antenna round logs (runs/preroute_flow.rst)
   * - SO-13
     - serious
     - After the pre-route's second global route and the antenna step, 8
       pins missed the slew limit at ss (``u_prob/_1699_/A`` at 1.627 ns
       against 1 ns) and 2 bank outputs their load limit
       (``u_map/g_bank[3]`` ``dout1[15]`` at 58.3 fF against 27.6 fF), which
       the repairs before the pre-route could not see. With the repair on
       extracted wires, 5 pins stayed at 1.208 ns: ``repair_design`` finds
       ``u_prob/net9962`` over the limit on the SPEF but buffers it on a
       Steiner tree of 514 um, while the wire goes 1,630 um around bank 1.
     - The antenna step repairs slews and loads on an extraction read as
       SPEF, with 15% margins, routes every net of a changed cell again,
       and buffers bank outputs outside the bank. A net still over the limit
       less the margin after ``repair_design`` gets a ``buf_8`` at the middle
       of its routed wire (``flow/routed_slew.tcl``).
     - Sign-off's electrical check (runs/release_1_4.rst,
       runs/release_1_5.rst)
   * - SO-14
     - serious
     - 22 met3 shapes under the minimum area (m3.6, 0.24 um2) on the clock
       nets' rebuilt wires failed the sign-off's router and DRC checks. The
       save of a frozen wire read each patch that the router adds for
       minimum area through ``dbWire::getShape`` at the decoder's junction
       id, which gives an empty box, so every patch came back empty: all 448
       patches of release 1.4's 218 frozen wires.
     - The save reads a patch's four offsets from the wire's own data at its
       code, and the frozen wiring carries the patches too. Every freeze
       rebuilds the wire once and compares its codes and data with the
       routed wire's, and the release after the main route compares again;
       either stops the build with FLW-36 on a difference.
     - Pre-route and main route logs (no FLW-36); sign-off's routing and drc
       checks (runs/release_1_5.rst)
   * - SO-15
     - minor
     - The wire round trip itself: a check that passes on every wire proves
       nothing unless it fails on a bad one.
     - ``scripts/wire_round_trip.tcl`` rebuilds every routed wire of a
       database through the save and load of the pre-route. On release
       1.4's main route it rebuilt 37,320 nets with 3,109 patches, all the
       same; with ``BGS_PLANT=move`` (one patch shifted by one unit) and
       ``BGS_PLANT=drop`` (one patch left out) it stopped with FLW-36 on
       ``net168``. The old save changed 807 of the first 20,000 wires.
     - ``scripts/wire_round_trip.tcl`` (runs/release_1_5.rst)
   * - SO-16
     - serious
     - Release 1.3's route, brought back as the default, stopped in its
       first antenna repair after the detailed route with DRT-0297
       (``inst ANTENNA_1037 not found in db``): the repair's wrapper, which
       renames earlier diodes for the pre-route's later sessions, renamed
       diodes that the detailed router of the same session had already read.
     - A session that routes more than once keeps the names
       (``::antenna_repair_keep_names`` in ``flow/route_repair.tcl``).
     - Release 1.5's first start (runs/release_1_5.rst)
   * - SO-17
     - serious
     - The clean build with the pre-route failed the sign-off on 15 slew pins
       at ss (``wire12682/A`` at 1.052 ns against 1 ns), none over the
       limit on the antenna step's own extraction, which reads lower than
       the sign-off's. The step ended on its count against the bare limit,
       while its repair works to the limit less a 15% margin.
     - The step ends only when no pin is over its limit less the margin. On
       the same round's database and SPEF that count is the sign-off's 15
       slew pins and one bank output. The routed slew repair also joins wire
       points that meet through a pin's shape and buffers nets into a
       macro, and a bank output is buffered against the margin.
     - Antenna round logs; sign-off's electrical check on the pre-route
       trial, which passed (runs/release_1_5.rst)
   * - SO-18
     - serious
     - The antenna step's extraction read ``u_prob/net9962`` at 967 ohm and
       0.1215 pF where the sign-off reads 1,419 ohm and 0.1319 pF on the
       same database, so the step saw none of the 15 slew pins that failed
       the sign-off. The platform's rules read a quarter less resistance,
       and its ``setRC.tcl`` leaves its via figures in kilohm on the cut
       layers, which made every via a thousand times too small.
     - The step extracts with the kit's max rules and resistance per cut
       (e679daf). On release 1.5's pre-route layout its SPEF holds the
       sign-off's nets with the same capacitance each, and the same
       resistance on ``u_prob/net9962``.
     - Round 6 of trial 6, which counts the sign-off's 15 pins on that
       layout; sign-off's electrical check on release 1.6
       (runs/release_1_6.rst)
   * - SO-19
     - serious
     - With the SPEF as the session's only parasitics, ``repair_design``
       sized the buffers that it added for no wire: ``load_slew13197``, a
       ``clkbuf_1`` on 0.131 pF, left ``place11334/A`` at 2.39 ns, and two
       rounds left the same net over its limits.
     - Every net is estimated from its placement before the SPEF is read,
       so that a new net has a wire load (1e992a9). On the same database
       the repair then adds a ``buf_16``.
     - Trial 6, whose step ended one round after its repair, and release
       1.6's round 8 (runs/release_1_6.rst)
   * - SO-20
     - minor
     - The pre-route builds time 21 more endpoints than release 1.5, and 42
       more under an exception, from the same netlist and placement, so an
       exception could have come to reach paths that its reason does not
       cover.
     - None needed. The 21 are antenna diode pins on reset and clock gate
       enable nets, which only the shift mode's ``set_max_delay`` on the
       reset ports times; the other endpoints are the same pins in both
       routes, and each diode's net carries pins that the same two
       exceptions already cover.
     - Sign-off timing audits of release 1.5 and release 1.6, compared pin
       by pin (runs/release_1_6.rst)
   * - RT-1
     - serious
     - The master leaves a write of ``CTRL`` = 1 after one access-phase
       cycle, the core performs it, and ``rst_n`` alone follows at its
       minimum length. The bridge's request stayed high through the core
       reset, because only an access phase cleared it, so the core performed
       the write again as it left reset: ``ev_ready`` rose 516 ``clk`` edges
       after ``rst_n`` rose and ``CTRL`` read 1. Left writes of ``RECIP`` and
       left reads came back the same way.
     - The bridge drops its request whenever it sees the core in reset, with
       or without an access phase (4842f57), and the kept answer goes with
       it. The ``rst_n`` minimum still holds, since the request falls at the
       third ``pclk`` edge after ``rst_n`` falls.
     - Testbench run ``+test=resets`` (left writes of ``CTRL`` and
       ``RECIP`` and left reads, each followed by ``rst_n``), which fails 40
       checks with the bridge before 4842f57
   * - SO-21
     - serious
     - The pre-route laid the level net ``clock_tree_0_0_0_1`` on met3
       along bank A0's south edge inside its 2 um pin-access band. With its
       double spacing the band's met3 was closed to A0's met4 pins, and the
       main route ended with 18 violations there, which the sign-off read as
       router violations, m4.2 spacing and one LVS short, and the rule check
       as rule 3 at 2. Routing the named nets again on the routed database
       left 18 and 23.
     - The pre-route blocks met3 over every bank's north and south bands,
       2.6 um deep, while it routes the clock nets
       (``BGS_CLOCK_BAND_BLOCK=1``, the default from 8dcb757). Release
       1.8 and its band block build routed clean and sign off with rules 1
       to 4 at 0, with no clock wire in any band.
     - Sign-off routing, drc and lvs, ``scripts/check_rules.py`` and
       ``scripts/clock_bands.py``, on release 1.8 (runs/release_1_8.rst)
   * - SO-22
     - minor
     - The global route step's guides took the level net
       ``clock_tree_0_0_1`` round ambient bank A1 through the channel west
       of it (2,213 um of wire, 1,126 um the short way), since the clock
       nets share those guides with every signal net. The slew at its loads
       was 0.424 ns at ss, and the band block build's insertion at ss read
       3.667 ns against release 1.6's 3.605 ns on a tree that the tree step
       estimated 43 ps earlier.
     - The first pre-route round routes the nets above the gates globally
       again on their own, with every other net set aside (0a4e32e). On the
       same tree the net then takes the channel east of A1 (1,126 um), and
       release 1.8 reads 3.521 ns at ss.
     - ``scripts/check_clock.py`` and ``scripts/clock_wire.py`` on release
       1.8 and the band block build (runs/release_1_8.rst)
