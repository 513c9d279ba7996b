Gelnhausen-BGS specification
============================

Gelnhausen-BGS is the ambient-light estimator and histogram background
subtractor of a 64x64 SPAD flash lidar. It sits between the TDC array readout
and the peak detector, one instance per chip. While a row is measured it builds
a 64-bin histogram for each of the row's 64 pixels from four event lanes, and
counts each pixel's out-of-gate events as its ambient estimate. At the row end
it stores the ambient counts in a map of the whole frame, filters the map with
a 3x3 box, turns the filtered count into a per-bin photon probability, removes
the pile-up-shaped expected background from every bin, clears the histograms
and streams the result to the peak detector.

The block is one flat level, ``bgs`` (top module ``bgs``), in sky130hd with
eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It is clocked by ``clk``
(75 MHz) and configured over APB3 on ``pclk`` (25 MHz, asynchronous). The ports
and registers are specified in the interface description; this document gives
the behaviour behind them, the number formats, the floorplan and the clocking.

RTL freeze is declared at commit 1e2ad09. A later change of the RTL needs a
reason from a report, a review or a failing test.

Overview of operation
---------------------

A row has three phases.

1. Accumulation. ``ev_ready`` is high. Each cycle every lane can deliver one
   event. In-gate events increment a 16-bit bin of the lane's histogram bank,
   out-of-gate events increment one of the lane's 16 ambient counters.
2. Row end. A beat with ``ev_row_end`` high is accepted, with or without
   events. ``ev_ready`` falls in the next cycle. The lane pipelines empty.
3. Drain. The row's ambient counts are written into the ambient map. Each
   pixel's 3x3 box sum gives p, the generators produce the expected background
   of every bin, the bins are read, reduced, cleared and sent as 512 beats of
   eight bins on ``hist_data``. When the last clear has been written,
   ``ev_ready`` rises again if ``CTRL.ENABLE`` is set.

The units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``bgs_lane``
     - 4
     - event input register, gate split, histogram read-modify-write with word
       forwarding, 16 ambient counters, histogram bank
   * - ``bgs_sram_512x32``
     - 8
     - wrapper of the kit macro (port 1 reads, port 0 writes, ``dout0`` unused)
   * - ``bgs_ambient_map``
     - 1
     - the four ambient banks, the row write and the neighbour-row reads
   * - ``bgs_box_filter``
     - 1
     - 3x3 box sum per pixel with edge rows and columns replicated
   * - ``bgs_prob``
     - 1
     - p and q from the box sum and ``RECIP``
   * - ``bgs_generator``
     - ``NUM_GENERATORS`` (2 or 4, built with 2)
     - expected background, two bins a cycle, with its seed unit
   * - ``bgs_drain``
     - 1
     - drain sequencer, bank reads and clears, saturating subtract, beat
       assembly, output skid buffer
   * - ``bgs_ctrl``
     - 1
     - clear after reset, row-end interlock, ``ev_ready``
   * - ``bgs_apb_bridge``, ``bgs_regs``
     - 1, 1
     - APB3 slave on ``pclk``, request handshake into the core, register file
   * - ``bgs_clock_gate``, ``bgs_sync2``, ``bgs_reset_sync``
     - several
     - wrappers of ``sky130_fd_sc_hd__sdlclkp``, two-flop synchronizer, reset
       synchronizer with test bypass

Histogram accumulation
----------------------

Lane l serves pixels 16l to 16l+15 of the current row. Its bank is a
512x32 macro that holds word ``{pixel[3:0], bin[5:1]}``, with the bin of even
index in bits 15:0 and the odd bin in bits 31:16. A bin counts up to 65535 and
then holds (saturates).

An event is accepted at edge t when ``ev_valid[l]`` and ``ev_ready`` are both
high. The pipeline of an in-gate event is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - t
     - the input register captures valid, pixel, bin and gate
   * - t+1
     - port 1 captures the read address; the macro drives ``dout1`` after the
       falling edge
   * - t+2
     - the read register next to the macro captures ``dout1``
   * - t+3
     - the write register captures the incremented word (forwarding applied)
   * - t+4
     - port 0 captures the write; the array is written at the falling edge
       that follows

A bin write therefore completes four cycles after its event is accepted,
within the five that the requirements allow.

A read captured at edge t+1 sees writes captured by port 0 at edge t or
earlier. A write captured at the same edge as a read of the same word makes
the macro return undefined data for the whole word, whichever half is written.
An event therefore misses the results of the three events accepted before it
(distances 1, 2 and 3), and forwarding works on whole words. The write
register and two history registers (``hist1``, ``hist2``) each hold a valid
bit, the 9-bit word address and the 32-bit word. The history advances every
cycle: ``hist1`` takes the write register and ``hist2`` takes ``hist1``. An
out-of-gate event, an empty lane or a cycle with ``ev_ready`` low enters the
write register as invalid. At the increment, the read word is replaced by the
newest valid entry whose address matches, in the order write register,
``hist1``, ``hist2``. The half selected by ``bin[0]`` is incremented with
saturation and the other half is passed through. Port 0 writes the whole word
(all four byte masks) when the write register is valid.

Every event of a lane is counted exactly once, whatever the distance between
hits on one bin or on the two bins of one word. The testbench checks
distances 1 to 4 on one bin and on both halves of one word.

The valid bits are not cleared at a row end. The events of the row-end beat
are still in the pipeline at that edge and their writes are captured at t+4.
Because ``ev_ready`` is low from t+1, only invalid entries follow, and by edge
t+3 every forwarding entry holds either a result that port 0 writes by t+4 or
an invalid entry. No entry can be valid when the drain clears a word, so the
first event of the next row reads the cleared word. The drain starts reading
no earlier than edge t+5.

Ambient counters and map
------------------------

Each lane keeps 16 saturating 16-bit counters in flip-flops. An out-of-gate
event accepted at edge t increments the counter of its pixel at edge t+1. The
counters hold their values during the drain and are cleared at the edge at
which port 0 captures the drain's last clear.

The ambient map holds a 16-bit count for each of the 4,096 pixels of a frame.
Row r lives in ambient bank ``r mod 4`` at words ``(r div 4) * 32 + c / 2``,
with the even column c in bits 15:0. During the drain of row r the 64 counts
are written there, one word a cycle. Rows above r hold this frame's counts,
rows below r still hold the previous frame's, which is what the filter needs.
After reset the map is zero.

Box filter
~~~~~~~~~~

For pixel c of row r the box sum is

   S = sum over dr, dc in {-1, 0, 1} of A(clamp(r + dr), clamp(c + dc))

with clamp to 0..63, so that edge rows and columns are replicated. A(r, x) is
the current counter of column x, and A(r', x) for r' != r is the map word of
row r'. Rows r-1 and r+1 are always in banks other than ``r mod 4``, so the
row write never meets a filter read. S is at most 9 x 65535 and is held in 20
bits.

Per-bin probability
~~~~~~~~~~~~~~~~~~~

``RECIP`` is an unsigned fraction with 32 fraction bits, the host's value of
1 / (9 x shots x out-of-gate bins), so that p = S x RECIP x 2^-32. p is held
in 23 fraction bits:

   p_raw = min(floor(S x RECIP / 2^9), 2^23 - 1)

   q_raw = min(2^23 - p_raw, 2^23 - 1)

q = 1 - p is exact except for p_raw = 0, where q_raw is 2^23 - 1. Every
expected count is zero there, so the difference never shows.

Expected background
~~~~~~~~~~~~~~~~~~~

N is ``SHOTS`` (16 bits). E_k, the expected background of bin k, is held with
8 fraction bits in 24 bits (values below 65536). Every product is truncated
(floor). With E in units of 2^-8 and q-powers in units of 2^-23:

.. list-table::
   :header-rows: 1

   * - Value
     - Four generators
     - Two generators
   * - E_0
     - floor(N x p_raw / 2^15)
     - the same
   * - q2
     - floor(q_raw^2 / 2^23)
     - the same
   * - q4
     - floor(q2^2 / 2^23)
     - not used
   * - E_1
     - floor(E_0 x q_raw / 2^23)
     - the same
   * - E_2
     - floor(E_0 x q2 / 2^23)
     - by the recursion
   * - E_3
     - floor(E_1 x q2 / 2^23)
     - by the recursion
   * - E_(k+s), k >= 0
     - s = 4: floor(E_k x q4 / 2^23) for k >= 0 (E_4 onwards)
     - s = 2: floor(E_k x q2 / 2^23) (E_2 onwards)

The bin's background is the rounded value Er_k = floor((E_k + 128) / 256),
which is at most 65535, and the output bin is max(h_k - Er_k, 0). The two
settings of ``NUM_GENERATORS`` round differently, so the testbench reads the
generator count from the ``ID`` register. The reference model sweeps N, p and
k and checks that Er_k lies within one count of the exact N x p x (1-p)^k for
p = p_raw / 2^23. The worst distance in that sweep is 0.57 counts with four
generators and 0.62 with two (``make model``).

Row end and drain
-----------------

A row end is accepted at edge t when ``ev_row_end`` and ``ev_ready`` are both
high, whatever ``ev_valid`` is. ``ev_row`` is sampled at the same edge and
becomes ``hist_row`` of the row's beats and ``STATUS.ROW``. Events in the
row-end beat belong to the ending row. At edge t+5 the drain starts:
``RECIP`` and ``SHOTS`` are sampled, the row write into the map begins and
the filter starts on the first pixels.

Beat b (0 to 511) of a row carries, for each lane l, word j = b mod 32 of
pixel 16l + b div 32, that is bins 2j and 2j+1, in ``hist_data[32l+31:32l]``
with the even bin low. ``hist_last`` marks beat 511. Each lane bank is read
one word a cycle in beat order. A word is cleared through port 0 after its
data has been registered in a cycle in which the drain pipeline advanced.

The generators consume p one pixel ahead of the bins they produce. The filter
and ``bgs_prob`` run two pixels ahead: while pixel m is produced, each seed
unit computes the seeds of pixel m+1 and the filter computes p for pixel m+2.
Before the first beat the drain waits for the seeds of pixel 0. With
``hist_ready`` high the first beat is presented no later than 64 cycles after
the row end is accepted, and the 512 beats leave in consecutive cycles with
four generators (1,024 cycles, one beat every second cycle, with two).

When port 0 has captured the last clear, ``ev_ready`` rises in the next cycle
if ``CTRL.ENABLE`` is 1, and the ambient counters are cleared at that edge
whatever ``ENABLE`` is.
Beats still held in the output buffer leave as ``hist_ready`` allows and the
next row's accumulation proceeds meanwhile. A following drain waits until the
output buffer has room, so beats of two rows never interleave.

Generators and seed units
~~~~~~~~~~~~~~~~~~~~~~~~~

A 24 x 23 product cannot close in one 13.3 ns cycle at the slow corner, so
each generator multiplier has an internal pipeline register and the
recursion spans two cycles with two independent sequences in flight. With
four generators, generator l serves lane l with two multipliers (even and odd
bins), stepping by E_(k+4) = E_k x q4. With two, generator g serves lanes 2g
and 2g+1 in alternate cycles and steps by E_(k+2) = E_k x q2. Each half of a
multiplier closes in one cycle, so no multicycle path is needed.

The block is built with two generators. At the first synthesis four
generators gave 75,037 cells and two gave 34,524 with the settings that meet
placed timing, and two is the count nearest the planned 37,000 cells. The
drain then takes 1,024 cycles a row.

The seed unit of each generator computes the next pixel's seeds during the
current pixel. With four generators these are E_0, q2, q4, E_1, E_2 and E_3:
six products with a dependency chain three deep. The seed multiplier retires
six bits of the 23- or 24-bit operand a cycle (a 24 x 6 array, four cycles a
product), so the six products take 24 of the 32 cycles of a pixel. With two
generators the seed unit computes E_0, q2 and E_1 for two lanes in 24 of 64
cycles.

Back-pressure
~~~~~~~~~~~~~

The macro's read data is lost at the next rising edge, so a read stage cannot
hold a word. The drain pipeline, generators included, advances on one
registered enable. In a stall every stage holds and port 1 reads the held
address again. The output is a two-entry skid buffer that pops on the live
``hist_ready`` and absorbs the cycle by which the registered enable lags, so
``hist_ready`` feeds only the skid buffer's control. Once ``hist_valid`` is
high, ``hist_data``, ``hist_row`` and ``hist_last`` stay constant until the
beat transfers. No beat is lost, repeated or reordered under any pattern of
``hist_ready``.

Drain pipeline
~~~~~~~~~~~~~~

The drain has two parts that meet at the generators' p buffers. The p
engine (``bgs_box_filter`` and ``bgs_prob``) computes one p at a time and
runs free of back-pressure. The beat pipeline (``bgs_drain`` and the
generators) reads the lane banks and moves only on the registered enable
``advance``. Edge t is the edge at which the row end is accepted, and edge
t+5 is the first edge that sees ``drain_start``. At that edge ``SHOTS``,
``RECIP`` and the row are sampled, the first p starts and port 1 of every
lane bank is given word 0.

The p values of a row are computed pixel by pixel, in lane order 0, 1, 2, 3
with four generators and 0, 2, 1, 3 with two, so that each generator gets
its first lane before its second. A p starts only when its generator's
buffer is free and no p in flight is bound for it, so every finished p is
taken at once. Starts are at least four cycles apart, and each p takes
these cycles after its start at cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - the two neighbour-row banks read the outer word, the word of the one
       neighbour column that word c/2 does not hold
   * - 1
     - the same banks read word c/2, and the outer word's counter pair is
       selected
   * - 2
     - the read registers hold the outer word, the sum takes the outer
       column of the three rows, and the counter pair is written to the map
   * - 3, 4
     - the sum adds the low and then the high column of word c/2, which is
       written to the map in cycle 3
   * - 5
     - the sum S is complete and the multiplier takes S[4:0] x ``RECIP``
   * - 6 to 8
     - the multiplier adds five bits of S a cycle into a carried sum and
       shifts the retired bits out
   * - 9
     - ``p_valid`` is high and the generator takes p and q at the next edge

Rows r-1 and r+1 are read in the same cycle from banks (r-1) mod 4 and
(r+1) mod 4, which are two apart, so one lies in the west pair of banks and
the other in the east pair, and each pair has one read register. Row r and
every clamped row come from the counters. Each counter pair passes through
a register on its way to the filter and is written into bank r mod 4 from
there. Every word of the row is the centre word of two pixels, so each is
written at least twice, with the same counts. The filter never reads
bank r mod 4.

The beat pipeline has three stages. The read stage is the word that port 1
captured at the last edge. At an advancing edge the lanes' read registers
take that word and the generators step, and ``pair_first`` is high at the
first pair of a pixel so that the generators load their seeds. In the next
cycle the subtract stage forms max(h - Er, 0) for both bins of each lane,
and at the next advancing edge the beat enters the output buffer. Port 0
clears the word in the cycle after that edge. ``drain_done`` is high with
the clear of word 511, so no read register still holds a beat when the next
row's events reach it. With two generators a beat takes two steps. The read
registers load at the even step, the first lane of each generator is held
in a register, and the beat enters the buffer at the odd step.

``advance`` for the next cycle is 1 when the output buffer holds at most one
beat after this edge and, if the read stage will hold the first pair of a
pixel, every generator shows ``seeds_ready``. The first beat therefore waits
for the seeds of pixel 0, and the first pair of a later pixel waits for its
seeds if a seed unit is late. In a stall every stage holds. The lanes' read
registers load only at an advancing edge, so port 1 is given the word that
they will take at the next one: the word captured at the last edge again in
a stall, and the following word when advancing. Port 1 reads only words
ahead of the buffered beats and port 0 clears only words whose beats are
buffered, so the two ports never meet on one word at the same edge. A
following drain can start while beats of the previous row wait in the
buffer. Its beats enter the buffer behind them.

The figures below were measured in a simulation of the whole block with
``hist_ready`` high. They include the generators' seed time (25 cycles from
a p to its seeds with four generators).

.. list-table::
   :header-rows: 1

   * - Event
     - Four generators
     - Two generators
   * - ``hist_valid`` of beat 0 high from edge
     - t+55
     - t+48
   * - beats 0 to 511 presented
     - 512 consecutive cycles
     - every second cycle, 1,023 cycles
   * - ``drain_done`` high in the cycle after edge
     - t+566
     - t+1070
   * - ``ev_ready`` high from edge
     - t+567
     - t+1071

With four generators a single cycle of ``hist_ready`` low delays every later
beat of the row by one cycle. With two generators the output buffer absorbs
it, except at beat 511.

Configuration
-------------

The register file is in the core domain. An APB access is held in the
``pclk`` domain and passed to the core by a four-phase request and
acknowledge through two-flop synchronizers. The bridge starts an access on
``apb_psel`` whenever it is idle and the acknowledge is low, in either APB
phase. It captures address, data and direction in holding registers, raises
the request and waits. The core performs the access when its synchronized
request rises, stores read data and error in a response register and raises
the acknowledge. The bridge raises ``apb_pready`` in the access phase once the
synchronized acknowledge is seen, drops the request, and is idle again once
the acknowledge has fallen. An access takes about six ``pclk`` cycles.

The holding registers and the core's response register have no reset. The
handshake qualifies them, and a reset of one domain must not change what the
other domain is sampling.

An unmapped address, a write to a read-only register, or any access while the
core is in reset ends with ``apb_pslverr``. The bridge learns the core's reset
from ``rst_n`` through a reset synchronizer on ``pclk`` followed by a
``bgs_sync2``, so that it only ever reads a synchronized level, even while the
reset is being asserted. When it sees the core in reset it drops a pending
request, with or without an access phase, so that no access taken before an
``rst_n`` is performed after it, and answers the access with an error.

``RECIP`` and ``SHOTS`` may be written at any time. A drain uses the values
sampled at its start. ``CTRL.ENABLE`` resets to 0 and takes effect only at row
boundaries: a row whose first beat has been accepted always finishes and
drains, and ``ev_ready`` rises, after the clear that follows reset or after a
drain, only while ``ENABLE`` is 1. Clearing ``ENABLE`` while ``ev_ready`` is
high has no effect until the next row end.

Resets
------

Each reset asserts asynchronously and is released through its own
synchronizer (two stages on the clock of its domain). In test mode the
synchronizers are bypassed.

``rst_n`` resets the core. The row in progress is discarded, ``hist_valid``
falls without a last beat, ``ev_ready`` falls, and the registers take their
reset values. After release the core writes zero into all eight macros in 512
cycles, and ``ev_ready`` stays low until then. Through the synchronized level
in the ``pclk`` domain, the bridge ends a pending access with an error, and
answers every access with an error, while the core is in reset.

``presetn`` resets the bridge alone. The core registers keep their values. A
write that has reached the core is performed exactly once, and one that has
not is dropped. ``apb_pready`` is low while the bridge is in reset and while
its synchronizer releases.

The minimum lengths follow from the synchronizers and the handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 160 ns (4 ``pclk`` periods, 12 ``clk`` periods)
     - the level reaches the bridge after at most two ``pclk`` edges, the
       bridge drops its request at the next, and the request must be low
       before the core leaves reset, so that no access is performed after it
       was answered with an error: three ``pclk`` periods and a margin of one
   * - ``presetn``
     - 80 ns (2 ``pclk`` periods)
     - the core sees the request fall within three ``clk`` edges (40 ns) and
       drops its acknowledge, which is low before the bridge leaves reset
       two ``pclk`` edges after release
   * - both
     - both lengths
     - each domain as above

Clear after reset
~~~~~~~~~~~~~~~~~

After ``rst_n`` is released, ``bgs_ctrl`` sweeps word addresses 0 to 511 once,
writing zero through port 0 of all eight macros in the same cycle, and then
sets ``STATUS.CLEAR_DONE``. Events, row ends and drains wait for it.

Scan and clock gating
---------------------

Every flip-flop is scanned, in eight chains balanced within one flip-flop, stitched by
placement after global placement. The chain that passes between ``pclk`` and
``clk`` flip-flops has a lockup latch there. The stages of a synchronizer stay
consecutive and in order, and no chain ends on a first stage. ``scan_en`` and
``test_mode`` are held at 0 in functional mode. In shift mode both clock
ports are driven at 40 ns from one source.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with the test enable on
``scan_en``, so that every flip-flop is clocked in shift mode. The RTL places
one behind ``bgs_clock_gate`` for each generator and its seed unit (open only
during a drain), one for the drain, one for each lane's counters and
forwarding history, and one for the register file. Synthesis gates every
further group of four or more flip-flops that share an enable (Yosys
``clockgate`` after the generic mapping to single-bit flip-flops and ahead
of the mapping to kit cells, so that the threshold counts bits), and enabled
registers have no enable multiplexers. Synthesis ties the inferred gates'
test enables low, and the flow joins them to ``scan_en`` after the
floorplan. A group under four flip-flops keeps its multiplexers,
since a gate would cost more than they do. A register with a synchronous
reset that overrides its enable is not gated, because its clock must run
whenever the reset is asserted.

Where an inferred gate sits below an RTL gate, the flow gives it the upper
gate's clock and the AND of both enables. Both enables are latched in the
same low phase, so the flip-flops see the same clock edges, and every gate
then sits one level above its flip-flops. A unit gate whose flip-flops all
sit behind inferred gates is then left with no load and is removed.

Floorplan
---------

The outline follows from the first synthesis: cell area and the eight macros
(683.1 x 416.5 um each, 2.28 mm2 together) at 45% starting utilization, as
cells and macros over the core, in a 3:2 rectangle, long east-west. A row of
four macros with 60 um channels and 14 um end rows needs a core at least
2,940 um wide; where the outline comes out narrower the channels narrow to
50 um first. The figures of the built outline are in the flow's floorplan
report and the run records.

Two rows of four macros divide the core into a narrow north channel, a middle
band of about 650 um and a south band.

- The histogram banks H0 to H3 form the north row in lane order from west to
  east, mirrored (MX), so that their read pins face the middle band.
- The ambient banks A0 to A3 form the south row, unmirrored (R0), so that
  their read pins face the middle band and their write pins the south band.
- The middle band holds the event input registers, the lanes, the generators,
  the drain, the filter and p, and the output registers at the east edge.
- The south band holds the ambient counters' map write, the control, the
  bridge, the registers and the APB pins.

The global placer places the logic inside this floorplan, with the pins and
macros fixed. Regions along the data flow (each lane under its bank, the
map's registers at the ambient banks, the output registers at the east
edge) were tried: they placed each unit where it belongs, but added 28% of
wire and left setup 1.67 ns short on the global routes, so they are not used,
and most of the logic sits in one mass in the middle band. The bank rows'
edges sit half of the bank's remainder over the 6.9 um routing grid past a
grid line, so that no bank pin reaches into a routing cell that the bank
covers, and global routing needs no allowance for overflow.

Pins: events on the north edge above the channels, ``hist_`` on the east edge
beside the middle band, APB on the south edge, ``clk`` and ``rst_n`` at the
southwest corner, scan and ``test_mode`` on the west edge.

Clocking
--------

Both clock trees are built by ``flow/clock_tree.tcl`` from the legal
placement, with no tree builder, and every clock net has one driver. Every
register and SRAM clock pin hangs on a clock gate, and the gates are the
tree's leaves. Each gate is copied so that every copy drives at most eight
sinks within 80 um, and registers without an enable hang on balance gates of
the same cell with the enable tied high, so that every sink sees the same
cells at every corner. The SRAM clock pins are sinks of balance gates like
the registers beside them, each within 80 um of its gate.

The core clock enters at the southwest corner. Above the gates it has nine
stages, and every path from the ``clk`` pin to a gate passes one cell of each:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Placement and load
   * - port
     - one ``clkbuf_16`` beside the ``clk`` pin
     - the feed, about 380 um up the core's west edge
   * - feed
     - one ``clkinv_16`` beside the southwest corner of the westmost ambient
       bank
     - the root, about 1.1 mm up the west edge and into the band
   * - root
     - one ``clkinv_16`` on the band's centre line, above the centre of the
       westmost ambient bank
     - the two cells of the first level, which carry the clock east
   * - levels 1 to 4
     - ``clkinv_16``, each at the centre of the cells that it drives
     - two cells of the level below, found by halving the taps of the
       level's part across its longer side into equal counts; at level 4
       the taps of each band get a cell of their own, so that no net
       crosses a row of banks to its taps
   * - tap
     - one ``clkbuf_16`` for every ten gates within 250 um
     - the gates
   * - gate
     - ``sdlclkp_4``, or a smaller gate that still drives its leaf net in
       time (below)
     - at most eight sinks within 80 um

The six inverters give every path an even count, so the gates see the
rising edge of ``clk``. Inverters serve the long nets above the taps because
a ``clkinv_16`` switches a load about 0.7 ns/pF faster than a ``clkbuf_16``
does with 1.1 ns/pF, with about half the intrinsic delay, at the slow
corner.

The root sits at the west end of the band rather than at the centre of the
gates. From there the first level's nets carry the clock east, where a root
at the centre needed a trunk of 2.6 mm from the port and then the same
distance back out to the west and south sinks. On release 1.1's placement
this put the latest clock sink 0.18 ns earlier on the global routes (3.867
instead of 4.049 ns with the late derate on the same estimate,
runs/clock_tree.rst).

``flow/clock_skew.tcl`` then balances the tree by sizing. Level by level
from the root, each cell whose gates the clock reaches more than 60 ps
before the latest gate gets a smaller cell of its kind, as long as its gates
stay at least 30 ps before the latest, the slew at the clock pins stays at
most 0.22 ns and the slew inside the tree at most 0.40 ns (ss). Taps can end
as delay buffers (``clkdlybuf4s25_1``, ``clkdlybuf4s50_1``). A gate becomes
``sdlclkp_2`` or ``sdlclkp_1`` only where the smaller gate still drives its
leaf net within 135 ps at tt with the load taken at 1.85 times its placement
estimate. On release 1.2 the routed leaf nets carried 1.02 times their
estimate on average and 1.83 times at worst (runs/clock_antennas.rst). From the
tt Liberty tables at an input slew of 53 ps, that is a load of at most
0.041 pF for ``sdlclkp_4``, 0.024 pF for ``sdlclkp_2`` and 0.0125 pF for
``sdlclkp_1``. The 15 ps under the sign-off's 150 ps limit covers the leaf
wire's resistance and the error of the estimate, since the gate's output
slew hardly moves with its input slew. Each size is tried on every candidate of a level at
once and taken back where it overshoots, and the check repeats until no size
is taken back, because taking a size back loads the parent net again.

Clock wires are estimated on met3 across and met4 up and down (``set_wire_rc
-clock -layers {met3 met4}``) in the clock tree step. Estimated on met4
alone, as release 1.0 did, the tree came out 0.5 ns earlier than on its
global routes.

The stages after the clock tree step of release 1.3 (runs/release_1_3.rst),
on the placement's wire estimate at the slow corner with the 5% late derate,
rising edge of ``clk``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Longest net (um)
     - Largest load (pF)
     - Delay (ns)
     - Output slew (ns)
   * - port
     - 1 ``clkbuf_16``
     - 376
     - 0.097
     - 0.337
     - 0.172
   * - feed
     - 1 ``clkinv_16``
     - 1,092
     - 0.226
     - 0.278
     - 0.246
   * - root
     - 1 ``clkinv_16``
     - 1,662
     - 0.428
     - 0.421
     - 0.422
   * - level 1
     - 2 ``clkinv_16``
     - 682
     - 0.186
     - 0.351 to 0.357
     - 0.227 to 0.236
   * - level 2
     - 4 ``clkinv_16``
     - 901
     - 0.244
     - 0.297 to 0.311
     - 0.225 to 0.244
   * - level 3
     - 8, of which 2 smaller
     - 1,523
     - 0.383
     - 0.278 to 0.430
     - 0.199 to 0.398
   * - level 4
     - 24, of which 17 smaller
     - 1,243
     - 0.301
     - 0.139 to 0.438
     - 0.076 to 0.333
   * - tap
     - 169, of which 162 smaller
     - 247
     - 0.094
     - 0.278 to 0.860
     - 0.092 to 0.217
   * - gate
     - 998, of which 376 smaller
     - 90
     - 0.039
     - 0.255 to 0.486
     - 0.066 to 0.208

The latest sink is then 3.663 ns from the port with the late derate
(``u_prob/recip_q[22]``), against the 3.5 ns limit, and the tree skew is
0.635 ns. The diodes on the tap and tree inputs cost 0.013 ns of it. Every path spends 1.04 ns from the port to the
root's output, 0.65 ns in the first two levels, and at least 0.5 ns in the
tap and the gate. The slowest paths add the longest nets of levels 3 and 4
(1.2 to 1.5 mm, up to 0.38 pF), which the halving by count leaves in the
sparse parts of the band. No cell of the library drives a clock net with
less than about 0.7 kOhm at the slow corner (``clkinv_16``), and a level
that drives more cells spreads its net over more wire, so fewer levels did
not help (runs/clock_tree.rst).

A lower bound for the insertion delay on this floorplan is about 2.1 ns with
the derate: the farthest gate is 4,307 um from the ``clk`` pin, a
``clkinv_16`` stage on met3 and met4 reaches about 0.36 ns/mm at ss, and a
tap and a gate add at least 0.45 ns. The difference is the cost of fanning
out to 3,700 sinks with one driver a net.

The two clock targets are measured on the routed database with the hand-off
SPEF by ``scripts/check_clock.py``, which ``make signoff`` runs. The sinks are
the register clock pins and the SRAM ``clk0`` and ``clk1`` pins, at each
active edge (the falling edges of the SRAM clock pins included, each measured
from the falling edge of ``clk`` at the port).

- The insertion delay is the latest arrival of ``clk`` at a sink with the 5%
  late derate. The target of 3.5 ns is for ss, and the script holds every
  corner to it.
- The skew is the tree skew, as a clock tree report gives it: at one corner
  and mode, the latest minus the earliest arrival of ``clk`` at its sinks,
  with no timing derate. It must be at most 0.7 ns at ss, tt and ff, in
  functional and shift mode.

On-chip variation between two sinks is not part of the skew. It belongs to
the setup and hold checks, which apply the 5% derates to both clock paths,
and in which OpenSTA removes the pessimism of the shared path by default.
The tree skew takes the late arrival at every sink.

The script also reports two figures that are not judged. The first is the
latest late minus the earliest early arrival without derates, which is the
skew that ``report_clock_latency`` gives. The second is the derated skew with
CRPR. It is the largest late arrival at one sink (late derate) minus the
early arrival at another (early derate), less the late minus early arrival
at the deepest pin that the two clock paths share, which is the credit that
the timer gives. Note that the timer finds the shared pin on the paths
themselves.

``pclk`` serves the bridge and its synchronizers beside the APB pins. Its
tree is a ``clkbuf_16`` at the port, a chain of delay cells, one tap and its
gates. In shift mode the tester drives both clock
ports from one source, so the configuration crossings are timed as paths of
one clock. ``flow/clock_balance.tcl`` adds ``clkdlybuf4s50_2`` cells ahead of
the tap while ``pclk``'s mean arrival at its registers is more than one cell
ahead of the core clock's mean arrival at the register file, then
``clkbuf_2`` cells until it is within half of one (3.79 ns against 3.87 ns
with two and four cells on that placement). The crossings then need few or
no hold buffers. Cells scale differently from ss to ff, so a hold repair in
shift mode follows the flow's own repair after the clock tree
(``flow/shift_hold.tcl``).

Clock nets from the port to the gate inputs route on met3 and met4 at double
spacing (rule 1 below). The nets from the gates to the sinks are the only
clock nets on lower layers. The global router sees only the layers of these
nets. Their double spacing is given to them for the detailed routes alone,
since the global router's model of the rule swung around a few overflows and
ended in a heap underflow (runs/clock_antennas.rst).

Route step
~~~~~~~~~~

``make route`` routes the 219 clock nets above the gates in detail before
all other nets and freezes them for the main route. It runs in sessions of
their own, since the detailed router keeps its model of the design from one
call to the next in a session (runs/rule1_preroute.rst):

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Does and freezes
     - Writes
   * - Global route (ORFS ``global_route.tcl``)
     - ``4_cts.odb``
     - long nets buffered, clock nets above the gates on met3 and met4
     - ``5_1_grt.odb``, copied to ``5_1_grt_global.odb``
   * - Pre-route round 1 (``flow/clock_preroute_step.tcl``)
     - ``5_1_grt_global.odb``
     - the repairs of ``flow/route_repair.tcl`` on the global routes, then
       the 219 nets above the gates routed globally again on their own, with
       every other net set aside, and in detail on met3 and met4. Each clean
       net is frozen: its wire is saved as a property of the net, rebuilt
       once and compared code for code with the routed wire (FLW-36 stops
       the step on a difference), and kept as widened special wiring.
     - ``5_1_preroute.odb``
   * - Pre-route rounds 2 to 6
     - ``5_1_preroute.odb``
     - every net above the gates thawed and routed again, with the changes
       of the round before: a cell moved off a violation, a diode beside an
       input over 0.9 of its antenna limit, or a met3 ring around an input
       that a diode did not bring under it. The clean nets are frozen again.
       The last round routes the other nets globally around the frozen
       wiring, with antenna jumpers.
     - ``5_1_preroute.odb``; the last round ``5_1_grt.odb``
   * - Main route (ORFS ``detail_route.tcl``)
     - ``5_1_grt.odb``
     - every other net routed; then ``flow/clock_release.tcl`` rebuilds the
       frozen wires and compares them with the saved codes
     - ``5_2_route.odb``, copied to ``5_2_route_main.odb``
   * - Antenna rounds (``flow/antenna_eco.tcl``)
     - ``5_2_route.odb`` of the round before
     - the clock nets frozen again, then one change a round with one
       detailed route: buffers at bank inputs, diodes and jumpers on the
       signal nets over the ratio, and once none is over, slews and loads
       repaired on a SPEF extracted in a session of its own with the kit's
       max rules and resistance per cut, as the sign-off extracts at ss,
       until no pin is over its limit less the repair's 15% margin. Every
       net is estimated from its placement before the SPEF is read, so the
       nets that the repair makes have a wire load. A round
       that the router stops with DRT-1231 on a pin starts again with that
       pin's net routed from scratch.
     - ``5_2_route.odb``; then fill cells and ``5_route.odb``, and the rule
       check on ``5_2_route_main.odb`` and ``5_2_route.odb``

The first round drops the global route step's guides of the nets above the
gates and routes them globally again with every other net set aside. On
guides shared with the signal nets, a level net can take a channel between
banks far out of its way around their congestion, and its slew and delay
at ss grow with the wire. The other nets are routed globally around the
frozen clock wiring in the last round in any case.

While the pre-route rounds route the clock nets, met3 is blocked over every
bank's north and south pin-access bands, 2.6 um deep to take in the double
spacing, and the blocks are removed before the main route. A level net laid
on met3 along a bank's edge inside the band would leave the bank's met4 pins
no met3 to drop to, and the main route would end with violations there.
``BGS_CLOCK_BAND_BLOCK=0`` leaves the bands open. The main route does not
stop on violations that its router leaves; the sign-off's routing check and
the rule check read them.

With ``BGS_CLOCK_PREROUTE=0`` the step builds release 1.3's route instead,
which is kept as the fallback, in two sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Does
     - Writes
   * - Global route (ORFS ``global_route.tcl``)
     - ``4_cts.odb``
     - long nets buffered, clock nets above the gates on met3 and met4
     - ``5_1_grt.odb``
   * - Main route (ORFS ``detail_route.tcl``)
     - ``5_1_grt.odb``
     - ``flow/route_repair.tcl``: antennas, slews, loads and hold on the
       global routes, clock diodes and the double-spacing rule. Then the
       detailed route, up to five rounds of the flow's antenna repair, each
       followed by a detailed route of the repaired nets, and a ``buf_2``
       beside each bank input still over the ratio
       (``flow/bank_input_route.tcl``)
     - ``5_2_route.odb``, then ``5_route.odb`` with fill cells

Routed with the other nets, the detailed router joins neighbouring clock
pins of one net on met1 and met2, because it keeps to the global route's
guides only by routing cell, not by layer (runs/rule1_trials.rst). This
route therefore leaves rule 1 at 6,626 counts (runs/release_1_3.rst,
runs/release_1_5.rst).

A net that comes out clean in a pre-route round is frozen as special wiring,
widened on met3 and met4 by the rule's extra spacing, since the router keeps
only the default spacing to special wiring. The patches that the router adds
for minimum area are copied with the wire. Before this copy read a patch's
offsets from the decoder, 22 met3 shapes of release 1.4's clock wires were
under the minimum area (runs/release_1_5.rst).

A net that the router leaves with a violation has the cell nearest the
violation moved along its row, 1 um clear of the grid's via pad where the
violation is against one. An input that its routed wire leaves over 0.9 of
its antenna limit gets a diode beside it. A ``diode_2`` lifts the met3 limit
from 400 to about 2,770, and each further diode adds only about 170, so an
input that is still over with a diode in place gets a ring of blocked met3,
2 um wide, around its cell and the net's diodes beside it. The router then
leaves the cell on met4, and only the landing of the pin's via stack is met3
joined to the gate.

The clock nets above the gates get their own diodes
(``flow/clock_diodes.tcl``), each beside an input and joined to the net like
any other pin. The clock tree step puts one beside the input of every tap
and tree cell other than ``clkinv_8`` and ``clkinv_16``, since the global
routes do not foretell the met3 runs into those inputs. The repairs before
the main route give one more to every input on these nets that is over half
its limit on the global routes, its diodes counted.

The flow's antenna repair after routing takes the non-default rules off
every net for its incremental global route, which otherwise stops with a
heap underflow (GRT-0183) in this OpenROAD, and puts them back before the
repaired nets are routed again. It also clears the congestion mark that its
incremental route leaves on the guides, which the detailed router refuses
(DRT-0352, runs/antenna_repair.rst). A bank input that is still over the
ratio gets a ``buf_2`` beside its pin, because the bank's view gives the
input 0.06 um2 of gate area and no number of diodes covers its run. The
detailed route runs at eight threads whatever ``NUM_CORES`` is, because its
result depends on the thread count.

Power grid
----------

The grid has met1 rails, met4 straps and met5 straps, and the block's supply
pins are its met5 straps. The met4 straps of both nets sit between reserved
tracks at a pitch of 29.44 um (eight times 3.68 um), with offsets on the
die-origin track grid. The chip's grid meets the met5 straps at the east and
west ends, which are the power sources for the drop analysis. With 6 mW a
macro and 25 to 50 mW of logic the block draws 40 to 55 mA; the limit is 2%
of the supply on each rail.

Manufacturability rules
-----------------------

Each rule has its own count in one rule-check report on the routed database,
and each must be zero.

1. Every clock net from the ``clk`` and ``pclk`` ports up to the inputs of
   the clock gates (the last level of the tree) has wires only on met3 and met4 and leaves them only at pins, with twice
   the minimum spacing to other metal on those layers. At a pin means inside
   the pin's access region, which is the placement box of the cell that owns
   the pin, or the pin shapes of a port. The net's wires and vias below met3
   (li1, mcon, met1, via, met2 and via2) form runs of shapes that touch on a
   shared layer. Each run must touch the pins of exactly one cell and lie
   inside that cell's access region. The check counts every lower-layer shape
   that reaches outside the region, and every shape of a run that touches
   the pins or boxes of two cells or touches no pin. The router's li1 and
   mcon shapes are judged like met1 and met2, while the cell's own pin shapes
   are not counted. For information the report also gives the count under a
   strict reading, in which a via below met3 must land on the pin shape and
   lower-layer metal must stay inside the via stack on it.
2. Every flip-flop, and every cell with five or more signal pins, has at
   least one empty site or physical-only cell (fill, tap, decap) between it
   and any other cell in its row, on each side. Padding is set by master query
   before every legalization.
3. Every fourth met4 track (index 0 mod 4 of the met4 grid, pitch 0.92 um,
   offset 0.46 um from the die origin) is free of the block's metal. The
   macro's met4 obstruction covers its whole area, so a chip route on a
   reserved track ends at a macro's edge. The reservation holds everywhere
   outside the macro footprints and a 2 um pin-access band along each macro's
   north and south edges. Inside the band, the macro's met4 pins on reserved
   tracks are reached by met4 stubs that drop to met3; the report lists them
   by pin.
4. met5 carries only the power grid. No signal or clock net has a wire, via4
   or pin on met5.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - ``ev_`` input to register
     - 13.333 - 5.3 - 0.4 = 7.6 ns less setup, for the input buffer and about
       800 um of buffered wire through a channel
   * - register to ``hist_`` output
     - 13.333 - 6.0 - 0.4 = 6.9 ns less clock-to-output, so the output
       registers sit at the east edge
   * - SRAM read to read register
     - half a cycle, 6.67 ns, less the macro's typical output delay with 10%
       derate and 0.4 ns uncertainty
   * - increment with forwarding
     - one cycle for a 9-bit compare, a four-way select, a 16-bit saturating
       increment and the scan multiplexer
   * - generator multiply
     - one cycle for each pipeline half of the 24 x 23 product, less 0.18 ns
       for the scan flip-flop
   * - APB
     - 40 ns, 20 ns each way

The SRAM has only a typical Liberty view, so every figure that rests on it is
an estimate. Its 0.04 ns slew limit on address and mask pins is met by no cell
and is listed as a macro pin exception.
