Gelnhausen-BGS interface
========================

``bgs`` takes events from the four lanes of the TDC array readout on ``clk``
and builds the histograms of the current row. At each row end it sends the
row's background-corrected bins to the peak detector, eight bins a beat. You
configure it over APB3 on ``pclk``, which is asynchronous to ``clk``. This
document gives what you see at the ports and registers. The behaviour behind
them and the arithmetic of the output values are in the Gelnhausen-BGS
specification, which is cited here by section.

Ports
-----

The reset value is the value of an output while the reset of its domain is
asserted. Lane l of a packed field sits at the low end for l = 0.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``ev_valid``
     - in
     - 4
     - ``clk``
     -
     - bit l is high when lane l offers an event
   * - ``ev_pixel``
     - in
     - 16
     - ``clk``
     -
     - pixel of lane l in ``[4l+3:4l]``, which is pixel 16l + value of the row
   * - ``ev_bin``
     - in
     - 24
     - ``clk``
     -
     - time bin of lane l in ``[6l+5:6l]``
   * - ``ev_gate``
     - in
     - 4
     - ``clk``
     -
     - bit l is 1 for an in-gate event (histogram) and 0 for an out-of-gate
       event (ambient count)
   * - ``ev_row_end``
     - in
     - 1
     - ``clk``
     -
     - the beat is the last one of the row
   * - ``ev_row``
     - in
     - 6
     - ``clk``
     -
     - index of the ending row, read only with ``ev_row_end``
   * - ``ev_ready``
     - out
     - 1
     - ``clk``
     - 0
     - a beat is accepted at an edge at which this is high (register
       output)
   * - ``hist_valid``
     - out
     - 1
     - ``clk``
     - 0
     - a beat is offered
   * - ``hist_ready``
     - in
     - 1
     - ``clk``
     -
     - the peak detector takes the beat
   * - ``hist_data``
     - out
     - 128
     - ``clk``
     - not reset
     - eight 16-bit bins
   * - ``hist_row``
     - out
     - 6
     - ``clk``
     - not reset
     - row of the beat
   * - ``hist_last``
     - out
     - 1
     - ``clk``
     - not reset
     - marks beat 511 of the row
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, at most 25 MHz, at any phase against ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     -
     - APB3 select, enable and direction
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     -
     - byte address (bits 1:0 are ignored)
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 0
     - read data, 0 in every cycle without ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - end of the access
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - error response, valid with ``apb_pready`` and 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     -
     - bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - shift
     -
     - inputs of the eight scan chains, ignored in functional operation
   * - ``scan_out``
     - out
     - 8
     - shift
     -
     - outputs of the eight scan chains (0 in the RTL, which has no chains)

``hist_data``, ``hist_row`` and ``hist_last`` are meaningful only while
``hist_valid`` is high, and a testbench must not compare them at any other
time.

Event input
-----------

Lane l serves pixels 16l to 16l+15 of the current row. Every combination of
field values is legal.

A beat is accepted at a ``clk`` edge at which ``ev_ready`` is high. At that
edge the block takes the event of every lane whose ``ev_valid`` bit is high,
and a row end if ``ev_row_end`` is high, whatever ``ev_valid`` is. An in-gate
event adds one to bin ``ev_bin`` of its pixel, and an out-of-gate event adds
one to the pixel's ambient count. Both saturate at 65535. The fields of a
lane whose ``ev_valid`` bit is low are ignored. Nothing is sampled at an edge
at which ``ev_ready`` is low, so the readout must hold a beat until
``ev_ready`` is high.

The events of a row-end beat belong to the ending row. ``ev_row`` is sampled
with the row end and becomes ``hist_row`` of all the row's beats and
``STATUS.ROW``. The block accepts any row index in any order. The index
addresses the ambient map, and the background of row r uses what the map
holds for rows r-1 and r+1 at that time (specification, section Ambient
counters and map). After the clear that follows reset the map is zero.

``ev_ready`` is a register output and changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition
     - ``ev_ready``
   * - ``rst_n`` asserted, and the clear after reset
     - low
   * - the clear is done, no drain is in progress and ``CTRL.ENABLE`` is 1
     - high from the next edge
   * - high, and no row end accepted
     - stays high, whatever ``ENABLE`` is
   * - a row end is accepted at edge t
     - low from edge t, so the row-end beat is the last one accepted
   * - the drain of the row writes its last clear
     - high from that edge if ``ENABLE`` is 1

When ``ENABLE`` is 0 at the end of the clear or of a drain, ``ev_ready`` stays
low until the core performs a write of 1 to ``ENABLE``, and rises one
``clk`` cycle later. ``ENABLE`` is 0 after reset, so no beat is accepted until
you set it. ``STATUS.DRAINING`` is high from edge t until the edge of
the last clear, and ``ROW_COUNT`` increments at that edge.

Back-pressure on ``hist_ready`` stalls the drain, so ``ev_ready`` then stays
low for longer. ``ev_ready`` can rise while the last beats of the row are
still waiting in the output.

Histogram output
----------------

After each accepted row end the block sends 512 beats, numbered b = 0 to
511. A beat transfers at a ``clk`` edge at which ``hist_valid`` and
``hist_ready`` are both high. All ``hist_`` outputs are register outputs and
do not depend on ``hist_ready`` in the same cycle. Once ``hist_valid`` is
high, it stays high and ``hist_data``, ``hist_row`` and ``hist_last`` stay
constant until the beat transfers. Only ``rst_n`` ends a beat without a
transfer. You may hold ``hist_ready`` low for any time and in any pattern,
and no beat is lost, repeated or reordered.

Beat b carries the same word of one pixel from each lane. With j = b mod 32
and pixel 16l + b div 32 of lane l:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bits
     - Content
   * - ``hist_data[32l+15:32l]``
     - bin 2j of the pixel
   * - ``hist_data[32l+31:32l+16]``
     - bin 2j+1 of the pixel
   * - ``hist_row``
     - ``ev_row`` of the row end
   * - ``hist_last``
     - 1 in beat 511, 0 in the others

Each output bin is max(h - Er, 0), where h is the row's count in that bin and
Er is the expected background derived in the specification, sections Box
filter, Per-bin probability and Expected background. The two generator counts
round differently, so a testbench reads the count from ``ID[7:0]``. The
latency from the row end to the first beat and the beat rate are given in the
specification, section Row end and drain. The bins are cleared as they are
read, so the next row starts from zero. Beats of two rows never interleave.

Register access
---------------

The bridge is an APB3 slave on ``pclk``. The master drives a setup phase of
one cycle (``apb_psel`` high, ``apb_penable`` low) and then the access phase
(both high) until ``apb_pready`` is high, and holds address, direction and
write data through both. The bridge always inserts wait states. It starts
an access at the first ``pclk`` edge at which ``apb_psel`` is high while it is
idle, in the setup phase or in the access phase, and captures address,
direction and write data there. ``apb_pready`` is high for exactly
one cycle, in the access phase, with ``apb_prdata`` and ``apb_pslverr``
valid. An access takes about six ``pclk`` cycles including the setup phase.
The count varies with the phase of ``clk`` against ``pclk``, so your
testbench must wait for ``apb_pready`` rather than count cycles. An access
that follows another at once may wait a few more cycles while the previous
handshake completes.

The bus may be shared with other slaves. The bridge takes part only in
transfers in which ``apb_psel`` is high. While ``apb_psel`` is low it ignores
``apb_penable``, ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata``, also
through the access phase of another slave, and holds ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` at 0. The one exception is a transfer that
the master leaves in the cycle in which ``apb_pready`` rises (below).

APB3 does not let the master leave a transfer before ``apb_pready``, but the
outcome is defined if it does. A transfer that the bridge has started is
performed by the core, a write included, unless an ``rst_n`` comes first,
and one that it has not started is ignored. The bridge keeps the answer and
holds ``apb_pready`` at 0, also through the access phases of other slaves,
until the next access phase in which ``apb_psel`` is high. That transfer
ends with the answer of the transfer that was left (its ``apb_prdata`` and
``apb_pslverr``), and its own address, direction and data are not used. If
the master leaves in the cycle in which ``apb_pready`` rises, ``apb_pready``
is high for that cycle with ``apb_psel`` low and the answer is lost. A
``presetn`` or an ``rst_n`` drops the kept answer, and the next access is
taken as a new one.

A read returns the register value at the ``clk`` edge at which the core
performs the access, a few cycles before ``apb_pready``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Access
     - ``apb_pslverr``
     - ``apb_prdata``
     - Effect
   * - read of a register in the map
     - 0
     - register value
     - none
   * - write of ``CTRL``, ``RECIP`` or ``SHOTS``
     - 0
     - 0
     - register written, reserved bits ignored
   * - write of ``ID``, ``STATUS`` or ``ROW_COUNT``
     - 1
     - 0
     - none
   * - any access to an address outside the map
     - 1
     - 0
     - none
   * - any access while the core is in reset
     - 1
     - 0
     - none

The bridge counts the core as in reset from the assertion of ``rst_n`` until
the release has passed its two synchronizers in series. Counting the first
``pclk`` edge after ``rst_n`` rises as the first, an access whose setup phase
the idle bridge samples at the third edge or earlier ends with
``apb_pslverr``, and one sampled at the fourth edge or later is performed.
The core leaves reset earlier, so every access that the bridge passes on
finds the core out of reset.

Registers
---------

The registers are in the core domain and are reset by ``rst_n`` only. The
bridge decodes ``apb_paddr[11:2]``, and all registers are 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Offset
     - Name
     - Access
     - Reset value
   * - 0x000
     - ``ID``
     - RO
     - 0x4247_0104 (0x4247_0102 when built with two generators)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
   * - 0x00C
     - ``RECIP``
     - RW
     - 0
   * - 0x010
     - ``SHOTS``
     - RW
     - 0
   * - 0x014
     - ``ROW_COUNT``
     - RO
     - 0

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``ID``
     - 31:16
     -
     - 0x4247
   * - ``ID``
     - 15:8
     - version
     - 0x01
   * - ``ID``
     - 7:0
     - generators
     - ``NUM_GENERATORS`` (2 or 4)
   * - ``CTRL``
     - 0
     - ``ENABLE``
     - lets ``ev_ready`` rise after the clear or a drain
   * - ``CTRL``
     - 31:1
     -
     - read 0, writes ignored
   * - ``STATUS``
     - 0
     - ``CLEAR_DONE``
     - the clear after reset has finished
   * - ``STATUS``
     - 1
     - ``DRAINING``
     - a row end has been accepted and its drain has not written its last
       clear
   * - ``STATUS``
     - 2
     - ``ACCEPTING``
     - the value of ``ev_ready``
   * - ``STATUS``
     - 13:8
     - ``ROW``
     - ``ev_row`` of the last accepted row end
   * - ``STATUS``
     - 7:3, 31:14
     -
     - read 0
   * - ``RECIP``
     - 31:0
     -
     - reciprocal with 32 fraction bits (specification, section Per-bin
       probability)
   * - ``SHOTS``
     - 15:0
     - N
     - shot count of the expected background
   * - ``SHOTS``
     - 31:16
     -
     - read 0, writes ignored
   * - ``ROW_COUNT``
     - 31:0
     -
     - drains finished since the core reset, wraps at 2^32

A drain uses the ``RECIP`` and ``SHOTS`` values that it samples at its start,
edge t+5 after the row end at edge t.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on the clock of its domain. You can assert either reset alone,
at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - The row in progress and any drain are discarded. ``ev_ready`` and
       ``hist_valid`` fall at once, without a last beat, and the registers
       take their reset values. The bridge ends an access in flight and
       answers every access with an error, as given under Register access.
       After release the core clears all histograms and the ambient map.
   * - ``presetn``
     - The bridge alone is reset. ``apb_pready`` stays low while ``presetn``
       is low and while the bridge's synchronizer releases. The core,
       its registers, the event input and the output are not affected.

Each reset must stay low for at least its minimum length, derived in the
specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - the longer of 4 ``pclk`` and 12 ``clk`` periods (160 ns)
   * - ``presetn``
     - 2 ``pclk`` periods (80 ns at 25 MHz)

When both resets are applied together, each must meet its own length, and
the order of assertion and of release is free.

The clear after reset starts when the core's synchronizer releases, at the
second ``clk`` edge after ``rst_n`` rises. It writes zero to all 512 words of
every bank, one word a cycle at the 4th to 515th ``clk`` edges after
``rst_n`` rises, and sets ``STATUS.CLEAR_DONE`` at the 515th, so
``ev_ready`` can be high from the 516th. Events and row ends wait for it,
while APB accesses are performed as usual.

In functional operation ``apb_pready`` rises no earlier than the fifth
``pclk`` edge after ``presetn`` rises, and no earlier than the eighth if
``rst_n`` has stayed high since before ``presetn`` fell, because the bridge's
synchronizer releases at the second edge, its synchronized copies of the
acknowledge and of the core's reset level restart with it and follow the core
from the fourth, an access starts at the fifth edge at the earliest, and the
acknowledge of an access that the core performs needs two more edges to pass
its synchronizer.

Test inputs
-----------

In functional operation you hold ``scan_en`` and ``test_mode`` at 0, and
``scan_in`` is ignored. Scan shift is described in the Gelnhausen-BGS
integration notes, section Reset, clocking and test.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. The distance of two events is the number of ``clk`` cycles between
their acceptance on the same lane.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two events on one bin at distance 1, 2, 3, 4 or more
     - each is counted exactly once
   * - events on the two bins of one word (bins 2j and 2j+1 of one pixel) at
       distance 1, 2, 3, 4 or more
     - each is counted exactly once in its own half, and the other half is
       unchanged
   * - events of different lanes in one beat
     - independent, because each lane has its own pixels and bank
   * - an in-gate event on a bin that holds 65535
     - the bin holds 65535
   * - an out-of-gate event on a pixel whose ambient count is 65535
     - the count holds 65535
   * - a row end in the same beat as events
     - the events belong to the ending row
   * - a row end with ``ev_valid`` all 0
     - accepted, and the row drains as usual
   * - a row that has no events at all
     - drains as 512 beats with every bin 0
   * - a beat offered while ``ev_ready`` is low, with events, a row end or
       both
     - not accepted, and the readout must hold it
   * - the last event of one row and the first event of the next on the same
       pixel and bin
     - the first event of the new row counts 1
   * - ``hist_ready`` low while ``hist_valid`` is high
     - the beat is held unchanged until it transfers
   * - a row end accepted while beats of the previous row still wait in the
       output
     - the new drain waits for room in the output, and the rows stay in order
   * - a write of ``RECIP`` or ``SHOTS`` while a drain is in progress
     - the drain keeps the values sampled at its start, and the new value
       takes effect at the next drain
   * - ``ENABLE`` cleared while ``ev_ready`` is high
     - no effect until the next row end, then that row drains and
       ``ev_ready`` stays low
   * - ``ENABLE`` set during a drain or during the clear after reset
     - ``ev_ready`` rises when the drain or the clear has finished
   * - a read of ``STATUS`` or ``ROW_COUNT`` in the cycle in which it changes
     - the old or the new value, the order is free
   * - an APB access during the clear after reset
     - performed as usual, because the registers are out of reset
   * - an APB access while the core is in reset
     - ``apb_pslverr``, read data 0, no effect
   * - an APB access whose setup phase the idle bridge samples at the first,
       second or third ``pclk`` edge after ``rst_n`` rises
     - ``apb_pslverr``, because the bridge has not yet seen the release. One
       sampled at the fourth edge or later is performed
   * - ``rst_n`` asserted during an APB access
     - the access ends with ``apb_pslverr``, or normally if the core had
       already performed it. A read never returns wrong data without
       ``apb_pslverr``, and the registers then take their reset values.
   * - a write to a read-only register
     - ``apb_pslverr``, no effect
   * - ``presetn`` asserted during an APB access
     - a write is performed exactly once or not at all, with the value
       written. The access gets no response, and ``apb_pready`` is low while
       the bridge is in reset. An access still presented after the release
       is taken as a new one.
   * - an APB access whose setup phase is sampled at the first ``pclk`` edge
       after ``rst_n`` and ``presetn`` rise together
     - either performed as usual or ended with ``apb_pslverr``, the outcome
       is free, because the bridge's own release and its view of the core's
       release pass synchronizers of the same depth
   * - an APB access whose setup phase is sampled at the first ``pclk`` edge
       after ``presetn`` rises, or later
     - performed as usual, with ``apb_pready`` once the bridge is out of
       reset
   * - the master leaves an APB access before ``apb_pready``, and
       transfers of other slaves follow
     - performed if the bridge had started it, unless an ``rst_n`` came
       first. ``apb_pready`` stays low
       through the other slaves' access phases, and the next access with
       ``apb_psel`` high ends with the answer of the one that was left,
       unless a reset came between, and is not performed itself
   * - ``rst_n`` asserted during accumulation, a drain or the output of a
       row
     - the row is discarded, ``hist_valid`` falls without ``hist_last``, and
       the clear after release zeroes the histograms and the ambient map
