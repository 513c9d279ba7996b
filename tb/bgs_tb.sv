`timescale 1ns/1ps
// Gelnhausen-BGS testbench
module bgs_tb;
  import bgs_tb_pkg::*;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RECIP = 12'h00C;
  localparam logic [11:0] ADDR_SHOTS = 12'h010;
  localparam logic [11:0] ADDR_ROW_COUNT = 12'h014;

  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_RECIP = 3;
  localparam int REG_SHOTS = 4;
  localparam int REG_ROW_COUNT = 5;

  localparam int RING = 16384;
  localparam real PCLK_PERIOD = 40.0;
  localparam real CORE_RESET_MIN = 160.0;
  localparam real APB_RESET_MIN = 80.0;
  // First pclk edges after presetn rises at which apb_pready may be high in
  // functional operation, for any response and for one that the core gives
  localparam int APB_FIRST_RESPONSE_EDGE = 5;
  localparam int APB_FIRST_CORE_RESPONSE_EDGE = 8;

  // Bench bounds that the specification leaves open
  // A drain cannot finish before this many of its beats have transferred, because the
  // read pipeline and the two-entry output buffer hold far fewer words.
  localparam int DRAIN_BUSY_BEATS = 256;
  // With hist_ready high throughout, the last clear comes within a few beats of the end.
  localparam int DRAIN_BUSY_BEATS_FREE = 448;
  // ev_ready must be high this many cycles after the clear or a drain has surely ended.
  localparam int READY_DEADLINE = 32;
  // DRAINING and ROW_COUNT are taken as settled this many cycles after the last beat.
  localparam int DRAIN_SETTLE = 16;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_BURSTS,
    READY_SCRIPT
  } ready_mode_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [3:0]   ev_valid;
  logic [15:0]  ev_pixel;
  logic [23:0]  ev_bin;
  logic [3:0]   ev_gate;
  logic         ev_row_end;
  logic [5:0]   ev_row;
  logic         ev_ready;
  logic         hist_valid;
  logic         hist_ready;
  logic [127:0] hist_data;
  logic [5:0]   hist_row;
  logic         hist_last;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bgs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev_valid),
    .ev_pixel    (ev_pixel),
    .ev_bin      (ev_bin),
    .ev_gate     (ev_gate),
    .ev_row_end  (ev_row_end),
    .ev_row      (ev_row),
    .ev_ready    (ev_ready),
    .hist_valid  (hist_valid),
    .hist_ready  (hist_ready),
    .hist_data   (hist_data),
    .hist_row    (hist_row),
    .hist_last   (hist_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real clk_period;
  real clk_high;
  real clk_low;
  real pclk_phase;
  real pclk_rises [$];
  real pclk_stretch;
  real watchdog_ns;
  bgs_random rng;
  bgs_model model;
  bgs_stimulus stim;
  int generators;
  int failures;

  // Cycle engine state
  bit engine_on = 1'b0;
  bit judge_reset = 1'b0;
  longint cycle;
  longint release_cycle;
  bit sample_ready;
  bit prev_ready;
  bit prev_row_end_accepted;
  bit ready_seen_since_release;
  int ready_stuck;
  bit garbage_mode;
  bit row_end_offered;
  longint last_row_end_cycle;
  longint events_accepted;

  // Output policy and scoreboard
  ready_mode_t ready_mode;
  int ready_percent;
  int burst_high_max;
  int burst_low_max;
  bit burst_state;
  int burst_left;
  int stall_left;
  int script_position [int];
  int script_length [int];
  bit script_done [int];
  hist_beat_t expect_q [$];
  int expect_seq_q [$];
  int expect_index_q [$];
  int row_seq;
  int latest_seq;
  int rows_since_reset;
  logic [5:0] status_row;
  longint accept_cycle [int];
  bit prior_pending [int];
  longint first_present [int];
  int beats_done [int];
  bit late_reported [int];
  longint last_ready_low_cycle;
  longint last_transfer_cycle;
  bit prev_hist_valid;
  bit prev_hist_transfer;
  hist_beat_t prev_hist;
  longint beats_transferred;
  int drain_cycles_max;
  int latency_max;
  int latency_checked;
  int spans_checked;

  // Accumulation windows of the workload
  bit window_open;
  bit window_full;
  longint window_cycles;
  longint window_events;
  longint accum_cycles;
  longint accum_events;
  int windows_counted;
  int windows_partial;

  // Reference file comparison
  bit file_check;
  hist_beat_t file_all [$];
  hist_beat_t file_q [$];
  int file_rows_checked;

  // Register shadows
  logic [31:0] reg_value [6];
  logic [31:0] reg_saved [6];
  bit reg_amb [6];
  logic [31:0] reg_alt [6];
  bit ctrl_pending;
  bit ctrl_pending_value;
  longint enable_known_since;
  bit cfg_busy;
  bit apb_busy;
  real apb_start_time;
  real apb_end_time;
  longint apb_start_cycle;
  longint apb_end_cycle;
  longint apb_accesses;
  longint apb_errors;
  bit abandoned_pending;
  bit abandoned_write;
  logic [11:0] abandoned_addr;
  logic [31:0] abandoned_wdata;
  real abandoned_start_time;
  longint abandoned_start_cycle;
  int abandoned_transfers;

  // Reset history
  real core_assert_time [$];
  real core_release_time [$];
  real apb_release_time;
  real apb_assert_time;
  bit apb_release_bypassed;
  int core_resets;
  int apb_resets;
  longint foreign_transfers;

  // Status prediction, one entry a clk cycle
  bit ring_valid [RING];
  longint ring_cycle [RING];
  logic [31:0] ring_value [RING];
  logic [31:0] ring_mask [RING];
  longint ring_count_low [RING];
  longint ring_count_high [RING];

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (test %s, time %0.3f ns, clk cycle %0d)", reason, test_name, $realtime, cycle);
    $error("%s", reason);
  endfunction

  function automatic string beat_text(hist_beat_t beat);
    return $sformatf("row %0d last %0d data %032h", beat.row, beat.last, beat.data);
  endfunction

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string reset_label(bit core);
    if (core)
      return "rst_n";
    return "presetn";
  endfunction

  function automatic string reg_name(logic [11:0] addr);
    case (addr[11:2])
      10'd0: return "ID";
      10'd1: return "CTRL";
      10'd2: return "STATUS";
      10'd3: return "RECIP";
      10'd4: return "SHOTS";
      10'd5: return "ROW_COUNT";
      default: return $sformatf("unmapped 0x%03h", addr);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_clk();
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  endtask

  // A stretch lengthens the low phase of one pclk cycle, which moves the phase against clk.
  task automatic run_pclk();
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      pclk_rises.push_back($realtime);
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
      if (pclk_stretch > 0.0) begin
        #(pclk_stretch);
        pclk_stretch = 0.0;
      end
    end
  endtask

  // Shift the pclk phase while the bus is idle
  task automatic shift_pclk(real amount);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    pclk_stretch = amount;
    @(posedge pclk);
    #1;
    apb_busy = 1'b0;
  endtask

  // Time of the n-th pclk rise strictly after t, from the recorded rises
  function automatic real pclk_rise_after(real t, int n);
    int low = 0;
    int high = pclk_rises.size();
    real last;
    real rise;
    while (low < high) begin
      int middle = (low + high) / 2;
      if (pclk_rises[middle] > t + 0.0005)
        high = middle;
      else
        low = middle + 1;
    end
    if (low + n - 1 < pclk_rises.size())
      return pclk_rises[low + n - 1];
    last = pclk_rises.size() > 0 ? pclk_rises[pclk_rises.size() - 1] : pclk_phase - PCLK_PERIOD;
    if (low < pclk_rises.size())
      return last + (low + n - pclk_rises.size()) * PCLK_PERIOD;
    rise = last + ($floor((t - last) / PCLK_PERIOD) + 1.0) * PCLK_PERIOD;
    if (rise <= t + 0.0005)
      rise += PCLK_PERIOD;
    return rise + (n - 1) * PCLK_PERIOD;
  endfunction

  // Distance from t to the nearest clk edge
  function automatic real clk_edge_distance(real t);
    real half = clk_period;
    real offset = t - $floor(t / half) * half;
    real to_fall = offset < half - offset ? offset : half - offset;
    real rise_offset = offset - clk_low;
    real to_rise = rise_offset < 0 ? -rise_offset : rise_offset;
    return to_fall < to_rise ? to_fall : to_rise;
  endfunction

  // Move to a time that is clear of clk edges, at least 1 ns after a pclk rise and at least 3 ns before the next
  task automatic move_clear_of_edges();
    for (int step = 0; step < 200; step++) begin
      real now = $realtime;
      if (clk_edge_distance(now) > 0.7 && pclk_rise_after(now - 1.0, 1) - now > 3.0)
        return;
      #0.5;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Cycle engine: samples and drives the clk ports at every falling edge

  // A left write of CTRL counts as in flight until its answer is collected or a reset drops it
  function automatic bit abandoned_ctrl(bit value);
    return abandoned_pending && abandoned_write && abandoned_addr[11:2] == 10'(REG_CTRL) && abandoned_wdata[0] == value;
  endfunction

  function automatic bit enable_possible();
    return reg_value[REG_CTRL][0] || (ctrl_pending && ctrl_pending_value) || (reg_amb[REG_CTRL] && reg_alt[REG_CTRL][0])
           || abandoned_ctrl(1'b1);
  endfunction

  function automatic bit enable_known();
    return reg_value[REG_CTRL][0] && !(ctrl_pending && !ctrl_pending_value) && !reg_amb[REG_CTRL] && !abandoned_ctrl(1'b0);
  endfunction

  function automatic bit drain_known_busy();
    int limit = DRAIN_BUSY_BEATS;
    if (rows_since_reset == 0)
      return 1'b0;
    if (first_present.exists(latest_seq) && last_ready_low_cycle < first_present[latest_seq])
      limit = DRAIN_BUSY_BEATS_FREE;
    return beats_done[latest_seq] < limit;
  endfunction

  function automatic bit drain_surely_over(int margin);
    if (rows_since_reset == 0)
      return 1'b1;
    return beats_done[latest_seq] == 512 && cycle - last_transfer_cycle >= margin;
  endfunction

  function automatic void record_status(bit valid);
    int slot = int'(cycle % RING);
    logic [31:0] value = '0;
    logic [31:0] mask = '1;
    longint since = cycle - release_cycle;
    ring_valid[slot] = valid;
    ring_cycle[slot] = cycle;
    if (!valid)
      return;
    if (since <= 512)
      value[0] = 1'b0;
    else if (since > 512 + READY_DEADLINE || ready_seen_since_release)
      value[0] = 1'b1;
    else
      mask[0] = 1'b0;
    if (rows_since_reset == 0 || sample_ready)
      value[1] = 1'b0;
    else if (drain_known_busy())
      value[1] = 1'b1;
    else if (drain_surely_over(DRAIN_SETTLE))
      value[1] = 1'b0;
    else
      mask[1] = 1'b0;
    value[2] = sample_ready;
    value[13:8] = status_row;
    ring_value[slot] = value;
    ring_mask[slot] = mask;
    if (!mask[1]) begin
      ring_count_low[slot] = rows_since_reset - 1;
      ring_count_high[slot] = rows_since_reset;
    end else if (value[1]) begin
      ring_count_low[slot] = rows_since_reset - 1;
      ring_count_high[slot] = rows_since_reset - 1;
    end else begin
      ring_count_low[slot] = rows_since_reset;
      ring_count_high[slot] = rows_since_reset;
    end
  endfunction

  function automatic bit status_matches(longint first, longint last, logic [31:0] value);
    for (longint c = first; c <= last; c++) begin
      int slot = int'(c % RING);
      if (ring_valid[slot] && ring_cycle[slot] == c && ((ring_value[slot] ^ value) & ring_mask[slot]) == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit count_matches(longint first, longint last, logic [31:0] value);
    for (longint c = first; c <= last; c++) begin
      int slot = int'(c % RING);
      if (ring_valid[slot] && ring_cycle[slot] == c && longint'(value) >= ring_count_low[slot] && longint'(value) <= ring_count_high[slot])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit decide_hist_ready(bit waiting);
    bit ready = 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_RANDOM: ready = rng.chance(ready_percent);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = burst_state ? rng.range(1, burst_high_max) : rng.range(1, burst_low_max);
        end
        burst_left--;
        ready = burst_state;
      end
      READY_SCRIPT: begin
        if (hist_valid && !waiting && expect_q.size() > 0) begin
          int seq = expect_seq_q[0];
          if (script_position.exists(seq) && !script_done.exists(seq) && expect_index_q[0] == script_position[seq]) begin
            script_done[seq] = 1'b1;
            stall_left = script_length[seq] - 1;
            ready = 1'b0;
          end
        end
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  function automatic void drive_event_port(event_beat_t beat);
    ev_valid = beat.valid;
    ev_pixel = beat.pixel;
    ev_bin = beat.bin;
    ev_gate = beat.gate;
    ev_row_end = beat.row_end;
    ev_row = beat.row;
  endfunction

  function automatic void accept_row_end(event_beat_t beat);
    int seq = row_seq;
    if (cfg_busy)
      fail("bench: a row end was accepted during a configuration write");
    if (reg_amb[REG_RECIP] || reg_amb[REG_SHOTS])
      fail("bench: a row end was accepted while RECIP or SHOTS is unknown");
    model.drain(int'(beat.row), reg_value[REG_RECIP], reg_value[REG_SHOTS][15:0]);
    row_seq++;
    prior_pending[seq] = expect_q.size() > 0;
    accept_cycle[seq] = cycle;
    beats_done[seq] = 0;
    for (int index = 0; index < 512; index++) begin
      expect_q.push_back(model.beats[index]);
      expect_seq_q.push_back(seq);
      expect_index_q.push_back(index);
    end
    if (file_check) begin
      int base = 512 * file_rows_checked;
      if (base + 512 > file_all.size()) begin
        fail($sformatf("reference file: more row ends than the %0d rows in the file", file_all.size() / 512));
      end else begin
        for (int index = 0; index < 512; index++) begin
          if (model.beats[index] !== file_all[base + index]) begin
            fail($sformatf("bench model and reference file disagree, row %0d beat %0d: bench %s, file %s",
                           beat.row, index, beat_text(model.beats[index]), beat_text(file_all[base + index])));
            break;
          end
        end
      end
      file_rows_checked++;
    end
    latest_seq = seq;
    rows_since_reset++;
    status_row = beat.row;
    prev_row_end_accepted = 1'b1;
    last_row_end_cycle = cycle;
    if (window_open) begin
      if (window_full) begin
        accum_cycles += window_cycles;
        accum_events += window_events;
        windows_counted++;
      end else begin
        windows_partial++;
      end
    end
    window_open = 1'b0;
  endfunction

  function automatic void check_transfer(hist_beat_t seen);
    hist_beat_t expected = expect_q[0];
    int seq = expect_seq_q[0];
    int index = expect_index_q[0];
    if (seen !== expected)
      fail($sformatf("beat %0d of row %0d (row end %0d): expected %s, seen %s",
                     index, expected.row, seq, beat_text(expected), beat_text(seen)));
    if (file_check) begin
      if (file_q.size() == 0)
        fail("reference file: the design sent more beats than the file holds");
      else begin
        if (seen !== file_q[0])
          fail($sformatf("beat %0d of row %0d differs from the reference file: file %s, seen %s",
                         index, expected.row, beat_text(file_q[0]), beat_text(seen)));
        void'(file_q.pop_front());
      end
    end
    void'(expect_q.pop_front());
    void'(expect_seq_q.pop_front());
    void'(expect_index_q.pop_front());
    beats_done[seq]++;
    last_transfer_cycle = cycle;
    beats_transferred++;
    if (index == 511 && last_ready_low_cycle < first_present[seq]) begin
      int span = int'(cycle - first_present[seq] + 1);
      spans_checked++;
      if (span > drain_cycles_max)
        drain_cycles_max = span;
      if (generators == 4 && span != 512)
        fail($sformatf("row %0d: 512 beats with hist_ready high took %0d cycles, expected 512", expected.row, span));
      if (generators == 2 && span > 1024)
        fail($sformatf("row %0d: 512 beats with hist_ready high took %0d cycles, expected at most 1024", expected.row, span));
    end
  endfunction

  task automatic engine_step();
    event_beat_t head;
    event_beat_t offered;
    bit have_head;
    bit waiting;
    bit ready_drive;
    hist_beat_t seen;
    longint since;

    cycle++;
    sample_ready = ev_ready;
    seen.data = hist_data;
    seen.row = hist_row;
    seen.last = hist_last;
    since = cycle - release_cycle;
    row_end_offered = 1'b0;

    // Reset: ports idle, nothing accepted
    if (!rst_n) begin
      if (judge_reset) begin
        if (ev_ready !== 1'b0)
          fail("ev_ready is high while rst_n is low");
        if (hist_valid !== 1'b0)
          fail("hist_valid is high while rst_n is low");
      end
      record_status(1'b0);
      if (garbage_mode || stim.beats.size() == 0)
        drive_event_port(stim.junk_beat());
      else
        drive_event_port(stim.beats[0]);
      hist_ready = rng.chance(50);
      prev_ready = 1'b0;
      prev_row_end_accepted = 1'b0;
      prev_hist_valid = 1'b0;
      prev_hist_transfer = 1'b0;
      ready_stuck = 0;
      return;
    end

    // Input handshake rules
    if (sample_ready && since <= 512)
      fail($sformatf("ev_ready is high %0d cycles after rst_n rose, during the clear of 512 words", since));
    if (sample_ready && prev_row_end_accepted)
      fail("ev_ready is still high in the cycle after an accepted row end");
    if (prev_ready && !sample_ready && !prev_row_end_accepted)
      fail("ev_ready fell without an accepted row end");
    if (!prev_ready && sample_ready) begin
      if (!enable_possible())
        fail("ev_ready rose while CTRL.ENABLE is 0");
      if (drain_known_busy())
        fail($sformatf("ev_ready rose while the drain of the last row has sent only %0d beats", beats_done[latest_seq]));
      if (rows_since_reset > 0) begin
        window_open = 1'b1;
        window_full = 1'b1;
        window_cycles = 0;
        window_events = 0;
      end
    end
    if (sample_ready)
      ready_seen_since_release = 1'b1;
    if (enable_known()) begin
      if (enable_known_since < 0)
        enable_known_since = cycle;
    end else begin
      enable_known_since = -1;
    end
    if (!sample_ready && enable_known_since >= 0 && cycle - enable_known_since >= 4
        && since > 512 + READY_DEADLINE && drain_surely_over(READY_DEADLINE)) begin
      ready_stuck++;
      if (ready_stuck == 4)
        fail("ev_ready stays low although the clear and the drains are over and CTRL.ENABLE is 1");
    end else begin
      ready_stuck = 0;
    end

    record_status(1'b1);

    // Event port
    have_head = stim.beats.size() > 0;
    head = have_head ? stim.beats[0] : stim.empty_beat();
    if (have_head && head.row_end && cfg_busy) begin
      have_head = 1'b0;
      head = stim.empty_beat();
    end
    offered = head;
    if (!sample_ready && garbage_mode)
      offered = stim.junk_beat();
    drive_event_port(offered);
    row_end_offered = have_head && head.row_end;
    prev_row_end_accepted = 1'b0;
    if (sample_ready && window_open) begin
      window_cycles++;
      if (offered.valid != 4'hF)
        window_full = 1'b0;
    end
    if (sample_ready && have_head) begin
      int events;
      void'(stim.beats.pop_front());
      events = model.accept(head);
      events_accepted += events;
      if (window_open)
        window_events += events;
      if (head.row_end)
        accept_row_end(head);
    end
    prev_ready = sample_ready;

    // Output port
    waiting = prev_hist_valid && !prev_hist_transfer;
    ready_drive = decide_hist_ready(waiting);
    hist_ready = ready_drive;
    if (waiting) begin
      if (hist_valid !== 1'b1)
        fail($sformatf("hist_valid fell before its beat transferred (%s)", beat_text(prev_hist)));
      else if (seen !== prev_hist)
        fail($sformatf("beat changed while it waited for hist_ready: was %s, now %s", beat_text(prev_hist), beat_text(seen)));
    end
    if (hist_valid === 1'b1) begin
      if (expect_q.size() == 0) begin
        fail($sformatf("beat without an accepted row end: %s", beat_text(seen)));
      end else begin
        int seq = expect_seq_q[0];
        if (!waiting && expect_index_q[0] == 0) begin
          first_present[seq] = cycle;
          if (!prior_pending[seq] && last_ready_low_cycle < accept_cycle[seq]) begin
            latency_checked++;
            if (cycle - accept_cycle[seq] > latency_max)
              latency_max = int'(cycle - accept_cycle[seq]);
          end
          if (!prior_pending[seq] && last_ready_low_cycle < accept_cycle[seq] && cycle - accept_cycle[seq] > 64)
            fail($sformatf("first beat of row %0d came %0d cycles after its row end, more than 64",
                           expect_q[0].row, cycle - accept_cycle[seq]));
        end
        if (ready_drive)
          check_transfer(seen);
      end
    end else if (hist_valid !== 1'b0) begin
      fail("hist_valid is unknown");
    end
    if (expect_q.size() > 0 && expect_index_q[0] == 0 && hist_valid !== 1'b1) begin
      int seq = expect_seq_q[0];
      if (!prior_pending[seq] && last_ready_low_cycle < accept_cycle[seq] && cycle - accept_cycle[seq] > 64
          && !late_reported.exists(seq)) begin
        late_reported[seq] = 1'b1;
        fail($sformatf("no beat of row %0d within 64 cycles of its row end", expect_q[0].row));
      end
    end
    if (!ready_drive)
      last_ready_low_cycle = cycle;
    prev_hist_valid = hist_valid === 1'b1;
    prev_hist_transfer = (hist_valid === 1'b1) && ready_drive;
    prev_hist = seen;
  endtask

  always @(negedge clk)
    if (engine_on)
      engine_step();

  // ------------------------------------------------------------------
  // APB master

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One transfer. With aligned set it starts now, else 1 ns after the next pclk rise.
  // A completed transfer returns 1 ns before the rise that ends it, and the caller ends the
  // access phase after that rise.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit aligned,
                              input bit hold_through_reset,
                              output logic [31:0] rdata, output bit err, output bit done);
    int waits = 0;
    rdata = '0;
    err = 1'b0;
    done = 1'b0;
    if (!aligned) begin
      @(posedge pclk);
      #1;
    end
    apb_start_time = $realtime;
    apb_start_cycle = cycle;
    apb_end_time = $realtime;
    apb_end_cycle = cycle;
    if (!presetn && !hold_through_reset)
      return;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : rng.next();
    apb_psel = 1'b1;
    apb_penable = 1'b0;

    // Setup phase
    #(pclk_rise_after($realtime, 1) - $realtime - 1.0);
    if (!presetn && !hold_through_reset) begin
      apb_end_time = $realtime;
      apb_idle();
      return;
    end
    #2;
    apb_penable = 1'b1;

    // Access phase
    forever begin
      #(PCLK_PERIOD - 2.0);
      if (!presetn && !hold_through_reset) begin
        apb_end_time = $realtime;
        apb_end_cycle = cycle;
        apb_idle();
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        done = 1'b1;
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("APB %s of %s: no apb_pready within 100 pclk cycles", direction(write), reg_name(addr)));
        apb_idle();
        apb_end_time = $realtime;
        return;
      end
      #2;
    end
    apb_end_time = $realtime;
    apb_end_cycle = cycle;
  endtask

  // Transfer to another slave of the shared bus: apb_psel stays low through
  // the setup phase and an access phase of waits + 1 cycles
  task automatic apb_foreign_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int waits);
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    repeat (waits + 1)
      @(posedge pclk);
    #1;
    apb_penable = 1'b0;
  endtask

  // Own transfer that the master leaves after the setup phase and the given
  // number of access-phase cycles, which APB3 does not allow. It starts after
  // eight idle cycles, by which the bridge is idle.
  task automatic apb_abandoned_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int access_cycles);
    repeat (8)
      @(posedge pclk);
    #1;
    abandoned_start_time = $realtime;
    abandoned_start_cycle = cycle;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    if (access_cycles > 0) begin
      apb_penable = 1'b1;
      repeat (access_cycles)
        @(posedge pclk);
      #1;
    end
    apb_idle();
  endtask

  // Relation of an access to the core resets:
  // 0 none, 1 rst_n asserted during the access, 2 begun in the tail of a release,
  // 3 begun while the bridge must count the core as in reset
  function automatic int core_reset_relation(real start_time, real end_time);
    real capture = pclk_rise_after(start_time, 1);
    // The bridge cannot take an access before its own synchronizer has released.
    if (capture < pclk_rise_after(apb_release_time, 3))
      capture = pclk_rise_after(apb_release_time, 3);
    for (int index = 0; index < core_assert_time.size(); index++) begin
      real asserted = core_assert_time[index];
      real released = core_release_time[index];
      if (asserted > start_time && asserted <= end_time)
        return 1;
      if (asserted <= start_time) begin
        if (released < 0.0 || capture <= pclk_rise_after(released, 2))
          return 3;
        if (capture <= pclk_rise_after(released, 6))
          return 2;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] write_mask(int index);
    case (index)
      REG_CTRL: return 32'h0000_0001;
      REG_SHOTS: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void set_register(int index, logic [31:0] value);
    reg_value[index] = value;
    reg_amb[index] = 1'b0;
  endfunction

  function automatic void check_response(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] rdata, bit err, bit done,
                                          real start_time, real end_time, longint start_cycle, longint end_cycle);
    int index = int'(addr[11:2]);
    bit mapped = index <= 5;
    bit writable = index == REG_CTRL || index == REG_RECIP || index == REG_SHOTS;
    int relation = core_reset_relation(start_time, end_time);
    string name = $sformatf("%s (access from %0.3f to %0.3f ns)", reg_name(addr), start_time, end_time);
    logic [31:0] masked = wdata & write_mask(index);

    if (!done) begin
      if (write && writable && relation != 1) begin
        if (masked != reg_value[index]) begin
          reg_amb[index] = 1'b1;
          reg_alt[index] = masked;
        end
      end
      return;
    end
    apb_accesses++;
    if (err)
      apb_errors++;
    if (done && (write || err) && rdata !== 32'h0)
      fail($sformatf("APB %s of %s: apb_prdata %08h with apb_pready, expected 0", direction(write), name, rdata));

    if (relation == 3 && !err) begin
      fail($sformatf("APB %s of %s while the core is in reset ended without apb_pslverr", direction(write), name));
      return;
    end
    if (write) begin
      if (!writable) begin
        if (!err)
          fail($sformatf("write of %s ended without apb_pslverr", name));
        return;
      end
      if (relation == 0 && err) begin
        fail($sformatf("write of %s ended with apb_pslverr", name));
        return;
      end
      if (relation == 1 || err)
        return;
      set_register(index, masked);
      return;
    end

    if (!mapped) begin
      if (!err)
        fail($sformatf("read of %s ended without apb_pslverr", name));
      return;
    end
    if (err) begin
      if (relation == 0)
        fail($sformatf("read of %s ended with apb_pslverr", name));
      return;
    end
    case (index)
      REG_ID: begin
        logic [31:0] expected = {16'h4247, 8'h01, 8'(generators)};
        if (generators != 0 && rdata !== expected)
          fail($sformatf("ID read %08h, expected %08h", rdata, expected));
      end
      REG_STATUS: begin
        if (!status_matches(start_cycle, end_cycle, rdata))
          fail($sformatf("STATUS read %08h matches no cycle of the access (ROW %0d, ACCEPTING %0d, DRAINING %0d, CLEAR_DONE %0d expected near %08h)",
                         rdata, rdata[13:8], rdata[2], rdata[1], rdata[0], ring_value[int'(end_cycle % RING)]));
      end
      REG_ROW_COUNT: begin
        if (!count_matches(start_cycle, end_cycle, rdata))
          fail($sformatf("ROW_COUNT read %0d, expected %0d or %0d", rdata,
                         ring_count_low[int'(end_cycle % RING)], ring_count_high[int'(end_cycle % RING)]));
      end
      default: begin
        logic [31:0] expected = relation == 1 ? reg_saved[index] : reg_value[index];
        if (reg_amb[index] && relation != 1) begin
          if (rdata !== reg_value[index] && rdata !== reg_alt[index])
            fail($sformatf("%s read %08h after an interrupted write, expected the old %08h or the new %08h",
                           name, rdata, reg_value[index], reg_alt[index]));
          set_register(index, rdata);
        end else if (rdata !== expected) begin
          fail($sformatf("%s read %08h, expected %08h", name, rdata, expected));
        end
      end
    endcase
  endfunction

  // Requests to the APB master process, which holds the only copy of the transfer code
  bit apb_request;
  bit apb_request_done;
  bit request_write;
  bit request_aligned;
  bit request_hold;
  bit request_foreign;
  bit request_abandoned;
  int request_access_cycles;
  int request_waits;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit response_err;
  bit response_done;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit aligned,
                            input bit hold_through_reset,
                            output logic [31:0] rdata, output bit err, output bit done);
    if (!aligned) begin
      while (apb_busy)
        @(negedge pclk);
    end else if (apb_busy) begin
      fail("bench: aligned APB access while the bus is busy");
    end
    apb_busy = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_aligned = aligned;
    request_hold = hold_through_reset;
    request_foreign = 1'b0;
    request_abandoned = 1'b0;
    apb_request_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_request_done);
    rdata = response_rdata;
    err = response_err;
    done = response_done;
    apb_busy = 1'b0;
  endtask

  initial begin : apb_master
    apb_request = 1'b0;
    apb_request_done = 1'b0;
    forever begin
      int index;
      wait (apb_request);
      apb_request = 1'b0;
      if (request_foreign) begin
        apb_foreign_transfer(request_write, request_addr, request_wdata, request_waits);
        foreign_transfers++;
        apb_request_done = 1'b1;
        continue;
      end
      index = int'(request_addr[11:2]);
      if (request_abandoned) begin
        if (request_write && (index == REG_RECIP || index == REG_SHOTS) && !cfg_busy)
          fail("bench: RECIP or SHOTS written without the row-end interlock");
        abandoned_write = request_write;
        abandoned_addr = request_addr;
        abandoned_wdata = request_wdata;
        abandoned_pending = 1'b1;
        apb_abandoned_transfer(request_write, request_addr, request_wdata, request_access_cycles);
        abandoned_transfers++;
        apb_request_done = 1'b1;
        continue;
      end
      if (request_write && (index == REG_RECIP || index == REG_SHOTS) && !cfg_busy)
        fail("bench: RECIP or SHOTS written without the row-end interlock");
      if (request_write && index == REG_CTRL) begin
        ctrl_pending = 1'b1;
        ctrl_pending_value = request_wdata[0];
      end
      apb_transfer(request_write, request_addr, request_wdata, request_aligned, request_hold,
                   response_rdata, response_err, response_done);
      ctrl_pending = 1'b0;

      // The first own transfer after an abandoned one ends with the abandoned one's answer
      if (abandoned_pending && response_done) begin
        check_response(abandoned_write, abandoned_addr, abandoned_wdata, response_rdata, response_err, response_done,
                       abandoned_start_time, apb_end_time, abandoned_start_cycle, apb_end_cycle);
        abandoned_pending = 1'b0;
      end else begin
        check_response(request_write, request_addr, request_wdata, response_rdata, response_err, response_done,
                       apb_start_time, apb_end_time, apb_start_cycle, apb_end_cycle);
      end
      if (response_done) begin
        #2;
        apb_idle();
      end
      apb_request_done = 1'b1;
    end
  end

  // A transfer of another slave, which the bridge must ignore
  task automatic apb_foreign(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int waits);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_foreign = 1'b1;
    request_waits = waits;
    apb_request_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_request_done);
    request_foreign = 1'b0;
    apb_busy = 1'b0;
  endtask

  // An own transfer that the master leaves before apb_pready
  task automatic apb_abandon(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int access_cycles);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_foreign = 1'b0;
    request_abandoned = 1'b1;
    request_access_cycles = access_cycles;
    apb_request_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_request_done);
    request_abandoned = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_foreign_random();
    logic [11:0] addr = rng.chance(70) ? 12'(rng.below(6) * 4) : 12'(rng.next());
    apb_foreign(rng.chance(60), addr, rng.next(), rng.below(4));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit done;
    apb_access(1'b1, addr, data, 1'b0, 1'b0, rdata, err, done);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit done;
    apb_access(1'b0, addr, 32'h0, 1'b0, 1'b0, data, err, done);
  endtask

  task automatic apb_check(logic [11:0] addr);
    logic [31:0] data;
    apb_read(addr, data);
  endtask

  task automatic read_all_registers();
    apb_check(ADDR_ID);
    apb_check(ADDR_CTRL);
    apb_check(ADDR_STATUS);
    apb_check(ADDR_RECIP);
    apb_check(ADDR_SHOTS);
    apb_check(ADDR_ROW_COUNT);
  endtask

  // Take the row-end interlock so that no drain samples RECIP or SHOTS mid-write
  task automatic cfg_lock();
    forever begin
      if (!cfg_busy && !row_end_offered && cycle - last_row_end_cycle >= 8) begin
        cfg_busy = 1'b1;
        return;
      end
      @(negedge pclk);
    end
  endtask

  task automatic cfg_unlock();
    cfg_busy = 1'b0;
  endtask

  task automatic configure(logic [31:0] recip, logic [15:0] shots);
    cfg_lock();
    apb_write(ADDR_RECIP, recip);
    apb_write(ADDR_SHOTS, {16'(rng.next()), shots});
    cfg_unlock();
  endtask

  task automatic set_enable(bit value);
    apb_write(ADDR_CTRL, {31'(rng.next()), value});
  endtask

  // True when rst_n has stayed high since before the last presetn assertion
  function automatic bit core_quiet_since_apb_reset();
    int last = core_assert_time.size() - 1;
    if (!rst_n)
      return 1'b0;
    if (last < 0)
      return 1'b1;
    return core_release_time[last] >= 0.0 && core_release_time[last] < apb_assert_time;
  endfunction

  // APB protocol rules, checked just before each pclk rise
  always @(negedge pclk) begin
    #(PCLK_PERIOD / 2.0 - 1.0);
    if (judge_reset) begin
      if (!presetn && apb_pready !== 1'b0)
        fail("apb_pready is high while presetn is low");
      if (presetn && apb_pready === 1'b1 && $realtime - apb_release_time < 2.0 * PCLK_PERIOD)
        fail("apb_pready is high while the bridge's reset synchronizer releases");
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready is high outside the access phase");
      if (apb_pready === 1'b1 && apb_psel !== 1'b1 && apb_penable === 1'b1)
        fail("apb_pready answered the access phase of another slave (apb_psel low)");
      if (presetn && apb_pready === 1'b1 && !apb_release_bypassed) begin
        if ($realtime < pclk_rise_after(apb_release_time, APB_FIRST_RESPONSE_EDGE))
          fail($sformatf("apb_pready is high before pclk edge %0d after presetn rose", APB_FIRST_RESPONSE_EDGE));
        else if (core_quiet_since_apb_reset() && $realtime < pclk_rise_after(apb_release_time, APB_FIRST_CORE_RESPONSE_EDGE))
          fail($sformatf("apb_pready is high before pclk edge %0d after presetn rose, with rst_n high throughout",
                         APB_FIRST_CORE_RESPONSE_EDGE));
      end
      if (apb_pready !== 1'b1 && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata is %08h without apb_pready", apb_prdata));
      if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0)
        fail("apb_pslverr is high without apb_pready");
      if (presetn && apb_pready !== 1'b0 && apb_pready !== 1'b1)
        fail("apb_pready is unknown");
    end
  end

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_assert_time.push_back($realtime);
    core_release_time.push_back(-1.0);
    core_resets++;
    for (int index = 0; index < 6; index++)
      reg_saved[index] = reg_value[index];
    reg_value[REG_CTRL] = '0;
    reg_value[REG_RECIP] = '0;
    reg_value[REG_SHOTS] = '0;
    for (int index = 0; index < 6; index++)
      reg_amb[index] = 1'b0;
    abandoned_pending = 1'b0;
    model.clear_all();
    expect_q.delete();
    expect_seq_q.delete();
    expect_index_q.delete();
    rows_since_reset = 0;
    status_row = '0;
    ready_seen_since_release = 1'b0;
    window_open = 1'b0;
    prev_hist_valid = 1'b0;
    prev_hist_transfer = 1'b0;
    prev_ready = 1'b0;
    prev_row_end_accepted = 1'b0;
    stall_left = 0;
    release_cycle = cycle + 1000000;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_time[core_release_time.size() - 1] = $realtime;
    release_cycle = cycle;
  endtask

  // presetn drops the kept answer of a left transfer, and a left write leaves the old or the new value
  task automatic apb_reset_assert();
    presetn = 1'b0;
    apb_assert_time = $realtime;
    apb_resets++;
    if (abandoned_pending) begin
      check_response(abandoned_write, abandoned_addr, abandoned_wdata, 32'h0, 1'b0, 1'b0,
                     abandoned_start_time, $realtime, abandoned_start_cycle, cycle);
      abandoned_pending = 1'b0;
    end
  endtask

  task automatic apb_reset_release();
    presetn = 1'b1;
    apb_release_time = $realtime;
    apb_release_bypassed = test_mode;
  endtask

  // Core reset of the given length at a time clear of clk edges
  task automatic core_reset_pulse(real length, bit flush);
    move_clear_of_edges();
    core_reset_assert();
    if (flush)
      stim.beats.delete();
    #(length);
    move_clear_of_edges();
    core_reset_release();
  endtask

  // APB reset; the release is followed by a setup phase in the first pclk cycle
  task automatic apb_reset_pulse(real length, bit access_after, logic [11:0] addr);
    logic [31:0] rdata;
    bit err;
    bit done;
    apb_reset_assert();
    #(length);
    move_clear_of_edges();
    apb_reset_release();
    if (access_after && !apb_busy)
      apb_access(1'b0, addr, 32'h0, 1'b1, 1'b0, rdata, err, done);
  endtask

  // Wait until the bridge counts the core as out of reset
  task automatic wait_bridge_ready();
    real released = core_release_time.size() > 0 ? core_release_time[core_release_time.size() - 1] : 0.0;
    real ready_time = pclk_rise_after(released, 7);
    if ($realtime < ready_time)
      #(ready_time - $realtime);
  endtask

  // ------------------------------------------------------------------
  // Waits

  task automatic wait_ready(int limit, string what);
    for (int count = 0; count < limit; count++) begin
      if (sample_ready && rst_n)
        return;
      @(negedge clk);
    end
    fail($sformatf("ev_ready did not rise within %0d cycles (%s)", limit, what));
  endtask

  task automatic wait_accepted(int seq, int limit);
    for (int count = 0; count < limit; count++) begin
      if (row_seq > seq)
        return;
      @(negedge clk);
    end
    fail($sformatf("row end %0d was not accepted within %0d cycles", seq, limit));
  endtask

  task automatic wait_queue_below(int size, int limit);
    for (int count = 0; count < limit; count++) begin
      if (stim.beats.size() <= size)
        return;
      @(negedge clk);
    end
    fail($sformatf("event beats were not accepted within %0d cycles", limit));
  endtask

  task automatic wait_beats(int seq, int count_wanted, int limit);
    for (int count = 0; count < limit; count++) begin
      if (beats_done.exists(seq) && beats_done[seq] >= count_wanted)
        return;
      @(negedge clk);
    end
    fail($sformatf("row end %0d: %0d beats did not transfer within %0d cycles", seq, count_wanted, limit));
  endtask

  task automatic wait_drained(int limit);
    for (int count = 0; count < limit; count++) begin
      if (stim.beats.size() == 0 && expect_q.size() == 0)
        return;
      @(negedge clk);
    end
    fail($sformatf("rows did not drain within %0d cycles (%0d event beats and %0d output beats left)",
                   limit, stim.beats.size(), expect_q.size()));
  endtask

  // ------------------------------------------------------------------
  // Start of every run

  task automatic start_run();
    logic [31:0] id;
    bit err;
    bit done;

    // Power up with both resets high, so that their fall resets every flop
    rst_n = 1'b1;
    presetn = 1'b1;
    #(3.0 * PCLK_PERIOD);
    core_reset_assert();
    apb_reset_assert();
    judge_reset = 1'b1;
    engine_on = 1'b1;
    #(100.0 + rng.below(200));
    move_clear_of_edges();
    apb_reset_release();
    #(60.0 + rng.below(100));
    move_clear_of_edges();
    core_reset_release();
    wait_bridge_ready();

    // Generator count from ID
    generators = 0;
    apb_access(1'b0, ADDR_ID, 32'h0, 1'b0, 1'b0, id, err, done);
    if (!done || err || id[31:8] !== 24'h4247_01 || (id[7:0] != 8'd2 && id[7:0] != 8'd4)) begin
      fail($sformatf("ID read %08h (error %0d), expected 0x424701 with 2 or 4 generators", id, err));
      $finish;
    end
    generators = int'(id[7:0]);
    model.generators = generators;
    $display("run %s: seed %0d, clk %0.3f ns, pclk phase %0.3f ns, %0d generators", test_name, seed, clk_period, pclk_phase, generators);

    // Reset values
    read_all_registers();
  endtask

  task automatic finish_run();
    wait_cycles(20);
    if (stim.beats.size() != 0)
      fail($sformatf("%0d event beats were never accepted", stim.beats.size()));
    if (expect_q.size() != 0)
      fail($sformatf("%0d expected beats never arrived", expect_q.size()));
    if (file_check && file_q.size() != 0)
      fail($sformatf("%0d beats of the reference file never arrived", file_q.size()));
    $display("run %s: %0d row ends, %0d events, %0d beats checked, %0d APB accesses (%0d with apb_pslverr), %0d core and %0d APB resets, %0d cycles",
             test_name, row_seq, events_accepted, beats_transferred, apb_accesses, apb_errors, core_resets, apb_resets, cycle);
    if (foreign_transfers > 0)
      $display("run %s: %0d transfers to other slaves ignored", test_name, foreign_transfers);
    if (latency_checked > 0)
      $display("run %s: first beat at most %0d cycles after its row end over %0d rows with hist_ready high, %0d rows checked for consecutive beats",
               test_name, latency_max, latency_checked, spans_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Workload: four events a cycle for whole rows across a frame wrap

  task automatic test_workload();
    int rows [6] = '{61, 62, 63, 0, 1, 2};
    configure(32'h000A_0000, 16'd40);
    set_enable(1'b1);
    ready_mode = READY_HIGH;
    for (int index = 0; index < 6; index++)
      stim.workload_row(rows[index], 1200);
    $display("workload: 6 rows of 1200 beats with four events each, rows 61 to 2");
    for (int index = 0; index < 6; index++) begin
      wait_accepted(index, 4000);
      $display("workload: row %0d accepted at cycle %0d", rows[index], cycle);
    end
    wait_drained(4000);
    if (windows_partial != 0)
      fail($sformatf("workload: %0d accumulation windows had a lane without an event", windows_partial));
    if (windows_counted != 5)
      fail($sformatf("workload: %0d accumulation windows after a drain, expected 5", windows_counted));
    if (spans_checked != 6)
      fail($sformatf("workload: %0d rows were drained with hist_ready high throughout, expected 6", spans_checked));
    $display("FIGURE accum_events %0d", accum_events);
    $display("FIGURE accum_cycles %0d", accum_cycles);
    $display("FIGURE drain_cycles %0d", drain_cycles_max);
    $display("FIGURE generators %0d", generators);
  endtask

  // ------------------------------------------------------------------
  // Back-pressure

  task automatic test_backpressure();
    int base;
    int missed = 0;

    // One row per beat position, hist_ready low for one cycle when that beat is offered
    configure(32'h0048_D156, 16'd300);
    set_enable(1'b1);
    ready_mode = READY_SCRIPT;
    base = row_seq;
    for (int position = 0; position < 512; position++) begin
      script_position[base + position] = position;
      script_length[base + position] = 1;
      stim.stall_row(position % 64, position);
    end
    $display("backpressure: 512 rows, hist_ready low for one cycle at beat 0 to 511 in turn");
    for (int position = 0; position < 512; position += 64) begin
      wait_accepted(base + position + 63, 64 * 2000);
      $display("backpressure: stalls at beats %0d to %0d done by cycle %0d", position, position + 63, cycle);
    end
    wait_drained(4000);
    for (int position = 0; position < 512; position++)
      if (!script_done.exists(base + position))
        missed++;
    if (missed != 0)
      fail($sformatf("backpressure: %0d beat positions never saw their stall", missed));

    // Random patterns on dense rows
    for (int index = 0; index < 10; index++) begin
      int seq = row_seq;
      int row = (20 + index) % 64;
      configure(32'h0000_2000 + rng.below(32'h0010_0000), 16'(rng.below(400)));
      if (index == 6) begin
        ready_mode = READY_LOW;
        stim.random_row(row, 400, 90, 80, 40, 1'b1);
        wait_accepted(seq, 4000);
        wait_cycles(150);
        ready_mode = READY_HIGH;
        $display("backpressure: hist_ready low from the row end for 150 cycles");
      end else if (index == 7 || index == 8) begin
        // Stall the last beats while a short row ends behind them
        ready_mode = READY_SCRIPT;
        script_position[seq] = 503 + index;
        script_length[seq] = 300;
        stim.random_row(row, 400, 90, 80, 40, 1'b1);
        stim.random_row(row + 1, 5, 100, 80, 0, 1'b1);
        wait_accepted(seq + 1, 8000);
        $display("backpressure: row %0d ended while row %0d still had %0d beats waiting",
                 row + 1, row, 512 - beats_done[seq]);
        wait_drained(8000);
        continue;
      end else begin
        stim.random_row(row, 400, 90, 80, 40, rng.chance(50));
        wait_accepted(seq, 4000);
        case (index % 6)
          0: begin ready_mode = READY_RANDOM; ready_percent = 50; end
          1: begin ready_mode = READY_RANDOM; ready_percent = 90; end
          2: begin ready_mode = READY_RANDOM; ready_percent = 15; end
          3: begin ready_mode = READY_BURSTS; burst_high_max = 1; burst_low_max = 1; end
          4: begin ready_mode = READY_BURSTS; burst_high_max = 8; burst_low_max = 3; end
          default: begin ready_mode = READY_BURSTS; burst_high_max = 60; burst_low_max = 40; end
        endcase
        $display("backpressure: row %0d with hist_ready pattern %0d", row, index % 6);
      end
      wait_drained(20000);
    end
    ready_mode = READY_HIGH;
  endtask

  // ------------------------------------------------------------------
  // Forwarding

  task automatic test_forwarding();
    configure(32'h0000_0000, 16'd0);
    set_enable(1'b1);
    ready_mode = READY_HIGH;
    for (int shift = 0; shift < 4; shift++) begin
      stim.distance_row(8 + shift, shift);
      wait_drained(20000);
      $display("forwarding: distances 1 to 4, gap order %0d, checked", shift);
    end
    for (int index = 0; index < 2; index++) begin
      stim.run_row(12 + index);
      wait_drained(20000);
    end
    $display("forwarding: runs on one bin and one word checked");
    for (int before_end = 0; before_end <= 3; before_end++) begin
      stim.boundary_rows(20 + 2 * before_end, before_end, 0, 1'b0);
      wait_drained(20000);
    end
    for (int after_start = 1; after_start <= 3; after_start++) begin
      stim.boundary_rows(30 + 2 * after_start, 0, after_start, 1'b0);
      wait_drained(20000);
    end
    stim.boundary_rows(40, 0, 0, 1'b1);
    wait_drained(20000);
    stim.boundary_rows(42, 1, 0, 1'b1);
    wait_drained(20000);
    $display("forwarding: last events of a row repeated at the start of the next checked");

    // The same patterns under a background
    configure(32'h0008_0000, 16'd120);
    stim.distance_row(50, 1);
    stim.run_row(51);
    wait_drained(20000);
    $display("forwarding: patterns with background checked");
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic configure_random();
    configure(32'h0004_0000 + rng.below(32'h0040_0000), 16'(rng.range(1, 300)));
  endtask

  // Access RECIP and assert a reset k clk cycles after the access starts
  int sweep_errors;
  int sweep_normal;
  int sweep_aborted;

  task automatic sweep_step(bit core, bit write, int delay, bit hold);
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit err;
    bit done;
    shift_pclk(0.001 * rng.below(13333));
    if (reg_value[REG_RECIP] == 0)
      apb_write(ADDR_RECIP, rng.next() | 32'h1);
    new_value = rng.next();
    if (new_value == reg_value[REG_RECIP])
      new_value = ~new_value;
    fork
      begin
        apb_access(write, ADDR_RECIP, new_value, 1'b0, hold, rdata, err, done);
        if (!done)
          sweep_aborted++;
        else if (err)
          sweep_errors++;
        else
          sweep_normal++;
      end
      begin
        wait (apb_psel === 1'b1);
        repeat (delay)
          @(negedge clk);
        #(0.5 + 0.25 * rng.below(22));
        if (core) begin
          core_reset_assert();
          #(CORE_RESET_MIN);
          move_clear_of_edges();
          core_reset_release();
        end else begin
          logic [31:0] first_data;
          bit first_err;
          bit first_done;
          apb_reset_assert();
          #(APB_RESET_MIN);
          move_clear_of_edges();
          apb_reset_release();
          if (!apb_busy)
            apb_access(1'b0, ADDR_RECIP, 32'h0, 1'b1, 1'b0, first_data, first_err, first_done);
        end
      end
    join
    if (core) begin
      wait_bridge_ready();
      apb_check(ADDR_RECIP);
    end else begin
      if (!apb_busy) begin
        apb_access(1'b0, ADDR_RECIP, 32'h0, 1'b0, 1'b0, rdata, err, done);
      end
      if (write) begin
        apb_write(ADDR_RECIP, ~reg_value[REG_RECIP]);
        apb_check(ADDR_RECIP);
      end
    end
  endtask

  // Cycles after the accepted row end: the pipeline emptying, the drain start, the p engine
  // and seeds before the first beat, the beats, the last clears and the rise of ev_ready
  int drain_reset_offsets [] = '{1, 2, 3, 4, 5, 6, 7, 9, 12, 20, 30, 40, 50, 54, 56, 58, 64, 128, 300,
                                 500, 560, 563, 565, 566, 567, 568, 570, 580};

  task automatic drain_reset_sweep();
    int row = 36;
    for (int step = 0; step < drain_reset_offsets.size(); step++) begin
      int seq = row_seq;
      int offset = drain_reset_offsets[step];
      stim.random_row(row, 40, 90, 40, 20, 1'b1);
      wait_accepted(seq, 4000);
      while (cycle < accept_cycle[seq] + offset)
        @(negedge clk);
      core_reset_pulse(CORE_RESET_MIN, 1'b1);
      wait_bridge_ready();
      configure_random();
      set_enable(1'b1);
      row = (row + 1) % 64;
      stim.random_row(row, 40, 90, 40, 20, 1'b1);
      wait_drained(20000);
      row = (row + 2) % 64;
    end
    $display("resets: rst_n at %0d points of a drain, from %0d to %0d cycles after the row end, each followed by a row next to it",
             drain_reset_offsets.size(), drain_reset_offsets[0], drain_reset_offsets[drain_reset_offsets.size() - 1]);
  endtask

  // Fail if ev_ready rises within count cycles of the last release of rst_n
  task automatic check_ready_low_after_release(int count, string what);
    while (cycle - release_cycle < count) begin
      @(negedge clk);
      if (rst_n && sample_ready) begin
        fail($sformatf("ev_ready rose %0d clk cycles after rst_n rose, with no write of ENABLE after the reset (%s)",
                       cycle - release_cycle, what));
        return;
      end
    end
  endtask

  // Leave a write of CTRL = 1 and assert rst_n delay ns after the setup-phase edge
  task automatic left_write_reset_step(int access_cycles, real delay);
    string what = $sformatf("write of CTRL = 1 left after %0d access cycles, rst_n %0.0f ns after the setup-phase edge",
                            access_cycles, delay);
    shift_pclk(0.001 * rng.below(13333));
    fork
      apb_abandon(1'b1, ADDR_CTRL, 32'h1, access_cycles);
      begin
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        #(delay);
        while (clk_edge_distance($realtime) < 0.7)
          #0.5;
        core_reset_assert();
        #(CORE_RESET_MIN);
        move_clear_of_edges();
        core_reset_release();
      end
    join
    check_ready_low_after_release(700, what);
    read_all_registers();
  endtask

  // Leave a transfer, let the core perform it and its answer return, then rst_n alone
  task automatic left_transfer_reset(bit write, logic [11:0] addr, logic [31:0] wdata);
    shift_pclk(0.001 * rng.below(13333));
    apb_abandon(write, addr, wdata, 1);
    repeat (4)
      @(negedge pclk);
    core_reset_pulse(CORE_RESET_MIN, 1'b1);
    wait_bridge_ready();
  endtask

  // Transfers left before apb_pready, then a reset
  // Nothing that the bridge took before an rst_n may be performed after it, and the
  // next access after either reset is taken as a new one.
  task automatic left_transfer_resets();
    logic [31:0] data;
    bit err;
    bit done;
    int delays [8] = '{2, 8, 16, 26, 42, 50, 60, 72};

    cfg_lock();

    // rst_n before the core has performed the left write or before its answer has returned
    for (int step = 0; step < 8; step++)
      left_write_reset_step(delays[step] < 40.0 ? 0 : 1, delays[step]);
    $display("resets: rst_n at 8 points up to 72 ns after the setup phase of a write of CTRL = 1 left before apb_pready, ev_ready low for 700 cycles after each release");

    // Left write of CTRL = 1 performed before the reset
    $display("resets: write of CTRL = 1 left after one access cycle and performed, then rst_n");
    shift_pclk(0.001 * rng.below(13333));
    apb_abandon(1'b1, ADDR_CTRL, 32'h1, 1);
    wait_ready(100, "write of CTRL = 1 left after one access cycle");
    repeat (4)
      @(negedge pclk);
    core_reset_pulse(CORE_RESET_MIN, 1'b1);
    check_ready_low_after_release(700, "write of CTRL = 1 left and performed before the reset");
    read_all_registers();
    set_enable(1'b1);
    wait_ready(READY_DEADLINE, "write of ENABLE = 1 after the reset");

    // Left write of RECIP performed before the reset
    $display("resets: write of RECIP left after one access cycle and performed, then rst_n");
    left_transfer_reset(1'b1, ADDR_RECIP, 32'h0123_4567);
    read_all_registers();

    // Left read of RECIP, then a read of ID, a write of SHOTS or a read of RECIP first
    $display("resets: read of RECIP left after one access cycle, then rst_n and a read of ID");
    apb_write(ADDR_RECIP, 32'h89AB_CDEF);
    left_transfer_reset(1'b0, ADDR_RECIP, 32'h0);
    read_all_registers();
    $display("resets: read of RECIP left after one access cycle, then rst_n and a write of SHOTS");
    apb_write(ADDR_RECIP, 32'h7654_3210);
    left_transfer_reset(1'b0, ADDR_RECIP, 32'h0);
    apb_write(ADDR_SHOTS, 32'h0000_5A5A);
    apb_check(ADDR_SHOTS);
    apb_check(ADDR_RECIP);
    $display("resets: read of RECIP left after one access cycle, then rst_n and a read of RECIP");
    apb_write(ADDR_RECIP, 32'h0F0F_F0F0);
    left_transfer_reset(1'b0, ADDR_RECIP, 32'h0);
    apb_check(ADDR_RECIP);
    read_all_registers();

    // Access while the core is in reset, then a new one
    $display("resets: read of RECIP left, then rst_n and a read of SHOTS while the core is in reset");
    apb_write(ADDR_RECIP, 32'h3C3C_A5A5);
    apb_abandon(1'b0, ADDR_RECIP, 32'h0, 1);
    repeat (4)
      @(negedge pclk);
    fork
      core_reset_pulse(CORE_RESET_MIN, 1'b1);
      begin
        wait (!rst_n);
        repeat (2)
          @(posedge pclk);
        apb_access(1'b0, ADDR_SHOTS, 32'h0, 1'b0, 1'b0, data, err, done);
        if (!done || !err)
          fail($sformatf("read of SHOTS during rst_n after a left read ended %s", done ? "without apb_pslverr" : "without apb_pready"));
      end
    join
    wait_bridge_ready();
    read_all_registers();

    // Left transfers dropped by presetn
    $display("resets: read of RECIP and write of SHOTS left, each followed by presetn");
    apb_write(ADDR_RECIP, 32'h5555_AAAA);
    apb_abandon(1'b0, ADDR_RECIP, 32'h0, 1);
    repeat (4)
      @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN, 1'b0, ADDR_ID);
    read_all_registers();
    apb_abandon(1'b1, ADDR_SHOTS, 32'h0000_0C3C, 1);
    repeat (4)
      @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN, 1'b0, ADDR_ID);
    read_all_registers();
    cfg_unlock();

    // Back to traffic
    configure_random();
    set_enable(1'b1);
  endtask

  task automatic test_resets();
    int seq;
    logic [31:0] rdata;
    bit err;
    bit done;

    configure_random();
    set_enable(1'b1);

    // Rows 9 and 11 fill the map around row 10
    garbage_mode = 1'b1;
    stim.random_row(9, 300, 80, 20, 30, 1'b1);
    stim.random_row(11, 300, 80, 20, 30, 1'b1);
    wait_drained(20000);

    // rst_n in mid-traffic, with an event beat and an APB setup phase waiting for the release
    stim.random_row(10, 600, 80, 70, 30, 1'b1);
    wait_queue_below(300, 4000);
    $display("resets: rst_n during accumulation");
    move_clear_of_edges();
    core_reset_assert();
    stim.beats.delete();
    stim.random_row(10, 300, 80, 70, 30, 1'b1);
    #(CORE_RESET_MIN + rng.below(200));
    move_clear_of_edges();
    core_reset_release();
    apb_access(1'b1, ADDR_CTRL, 32'h1, 1'b1, 1'b0, rdata, err, done);
    wait_bridge_ready();
    read_all_registers();
    configure(32'h009C_0000, 16'd30);
    set_enable(1'b1);
    wait_drained(20000);
    $display("resets: row 10 after the reset checked against a cleared map");

    // rst_n during a drain, hist_ready random
    seq = row_seq;
    stim.random_row(12, 400, 80, 20, 30, 1'b1);
    wait_accepted(seq, 4000);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_beats(seq, 100 + rng.below(300), 4000);
    $display("resets: rst_n during the drain of row 12");
    core_reset_pulse(CORE_RESET_MIN, 1'b1);
    ready_mode = READY_HIGH;
    stim.random_row(13, 200, 80, 70, 30, 1'b1);
    wait_bridge_ready();
    configure(32'h009C_0000, 16'd30);
    set_enable(1'b1);
    wait_drained(20000);

    // rst_n while the output waits with hist_ready low
    seq = row_seq;
    stim.random_row(14, 200, 80, 70, 30, 1'b1);
    wait_accepted(seq, 4000);
    ready_mode = READY_LOW;
    wait_cycles(200);
    $display("resets: rst_n while a beat waits for hist_ready");
    core_reset_pulse(CORE_RESET_MIN + 40.0, 1'b1);
    ready_mode = READY_HIGH;
    wait_bridge_ready();
    configure_random();
    set_enable(1'b1);
    stim.random_row(15, 200, 80, 70, 30, 1'b1);
    wait_drained(20000);

    // presetn during accumulation and during a drain: the core goes on
    seq = row_seq;
    stim.random_row(16, 800, 80, 70, 30, 1'b1);
    wait_queue_below(400, 4000);
    $display("resets: presetn during accumulation");
    apb_reset_pulse(APB_RESET_MIN, 1'b1, ADDR_STATUS);
    wait_accepted(seq, 4000);
    wait_beats(seq, 200, 4000);
    $display("resets: presetn during a drain");
    apb_reset_pulse(APB_RESET_MIN + rng.below(100), 1'b1, ADDR_SHOTS);
    wait_drained(20000);
    read_all_registers();
    $display("resets: transfers of other slaves while the bridge leaves reset");
    apb_reset_pulse(APB_RESET_MIN, 1'b0, ADDR_ID);
    repeat (4)
      apb_foreign_random();
    read_all_registers();

    // Both resets during a drain, then both during accumulation released together
    seq = row_seq;
    stim.random_row(17, 300, 80, 70, 30, 1'b1);
    wait_accepted(seq, 4000);
    wait_beats(seq, 50, 4000);
    $display("resets: both resets during a drain");
    move_clear_of_edges();
    core_reset_assert();
    apb_reset_assert();
    stim.beats.delete();
    #(APB_RESET_MIN);
    move_clear_of_edges();
    apb_reset_release();
    apb_access(1'b0, ADDR_CTRL, 32'h0, 1'b1, 1'b0, rdata, err, done);
    #(CORE_RESET_MIN);
    move_clear_of_edges();
    core_reset_release();
    wait_bridge_ready();
    configure_random();
    set_enable(1'b1);
    stim.random_row(18, 300, 80, 70, 30, 1'b1);
    wait_queue_below(100, 4000);
    $display("resets: both resets during accumulation");
    move_clear_of_edges();
    apb_reset_assert();
    core_reset_assert();
    stim.beats.delete();
    stim.random_row(18, 100, 80, 70, 30, 1'b1);
    #(CORE_RESET_MIN);
    move_clear_of_edges();
    core_reset_release();
    apb_reset_release();
    apb_access(1'b0, ADDR_ID, 32'h0, 1'b1, 1'b0, rdata, err, done);
    wait_bridge_ready();
    configure_random();
    set_enable(1'b1);
    wait_drained(20000);

    // Long rst_n: every access in it ends with apb_pslverr
    $display("resets: accesses during a long rst_n");
    move_clear_of_edges();
    core_reset_assert();
    stim.beats.delete();
    #(200.0);
    cfg_lock();
    apb_write(ADDR_RECIP, 32'h1234_5678);
    cfg_unlock();
    apb_check(ADDR_ID);
    apb_write(ADDR_CTRL, 32'h1);
    apb_check(ADDR_ROW_COUNT);
    apb_foreign(1'b1, ADDR_CTRL, 32'h1, 2);
    apb_foreign(1'b0, ADDR_ID, 32'h0, 0);
    move_clear_of_edges();
    core_reset_release();
    wait_bridge_ready();
    read_all_registers();

    // Resets at every core cycle of a write and a read handshake
    cfg_lock();
    for (int kind = 0; kind < 2; kind++) begin
      for (int write = 0; write < 2; write++) begin
        sweep_errors = 0;
        sweep_normal = 0;
        sweep_aborted = 0;
        for (int delay = 0; delay < 40; delay++)
          sweep_step(kind == 0, write == 1, delay, 1'b0);
        $display("resets: %s asserted at each of 40 clk cycles of a %s handshake (%0d ended with apb_pslverr, %0d normally, %0d without a response)",
                 reset_label(kind == 0), direction(write == 1), sweep_errors, sweep_normal, sweep_aborted);
      end
    end
    for (int delay = 0; delay < 16; delay += 3)
      sweep_step(1'b0, 1'b1, delay, 1'b1);
    $display("resets: presetn under a write held by the master, taken again after the release");
    cfg_unlock();

    // Back to traffic
    wait_bridge_ready();
    configure_random();
    set_enable(1'b1);
    stim.random_row(30, 300, 80, 70, 30, 1'b1);
    wait_drained(20000);

    // Transfers left by the master before rst_n or presetn
    left_transfer_resets();

    // rst_n in each phase of a drain, then a row next to the one that was cut
    drain_reset_sweep();

    // Test mode bypasses the synchronizers
    $display("resets: test_mode high with scan_en low");
    test_mode = 1'b1;
    core_reset_pulse(CORE_RESET_MIN, 1'b1);
    apb_reset_pulse(APB_RESET_MIN, 1'b0, ADDR_ID);
    wait_bridge_ready();
    read_all_registers();
    configure_random();
    set_enable(1'b1);
    stim.random_row(31, 200, 80, 70, 30, 1'b1);
    wait_drained(20000);
    test_mode = 1'b0;
    core_reset_pulse(CORE_RESET_MIN, 1'b1);
    wait_bridge_ready();
    configure_random();
    set_enable(1'b1);
    stim.random_row(32, 200, 80, 70, 30, 1'b1);
    wait_drained(20000);
    garbage_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Edges

  // A row whose pixels all have p_raw = target, with every bin of one pixel a lane above its Er.
  // The rows next to it must hold zero in the map, so that every box sum is 3.
  task automatic floor_case(int row, int pixel, logic [15:0] shots, longint unsigned target);
    logic [31:0] recip = 32'((target * 512 + 2) / 3);
    int height;
    model.expected_background(target, shots);
    height = int'(model.background[0]) + 1;
    configure(recip, shots);
    stim.floor_row(row, pixel, height);
    wait_drained(20000);
    for (int lane = 0; lane < 4; lane++)
      if (model.p_of[16 * lane + pixel] != target)
        fail($sformatf("bench: floor case of row %0d has p_raw %0d in lane %0d, expected %0d",
                       row, model.p_of[16 * lane + pixel], lane, target));
    $display("edges: row %0d, N %0d, p_raw %0d, %0d events in every bin of pixel %0d checked", row, shots, target, height, pixel);
  endtask

  task automatic test_edges();
    logic [31:0] data;
    int rows [8] = '{1, 0, 63, 62, 0, 63, 2, 1};
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h7F8};

    // Unmapped addresses and read-only registers
    for (int index = 0; index < 10; index++) begin
      apb_check(unmapped[index]);
      apb_write(unmapped[index], rng.next());
    end
    apb_write(ADDR_ID, rng.next());
    apb_write(ADDR_STATUS, rng.next());
    apb_write(ADDR_ROW_COUNT, rng.next());
    read_all_registers();
    $display("edges: unmapped addresses and read-only registers answered with apb_pslverr");

    // Read-back, byte offsets ignored
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_CTRL, 32'h0);
    apb_check(ADDR_CTRL);
    cfg_lock();
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      apb_write(ADDR_RECIP, 32'h1 << bit_index);
      apb_check(ADDR_RECIP);
    end
    apb_write(ADDR_RECIP, 32'hFFFF_FFFF);
    apb_check(ADDR_RECIP);
    apb_write(ADDR_RECIP | 12'h3, 32'hA5C3_3C5A);
    apb_check(ADDR_RECIP | 12'h1);
    apb_write(ADDR_SHOTS, 32'hFFFF_FFFF);
    apb_check(ADDR_SHOTS);
    apb_write(ADDR_SHOTS | 12'h2, 32'h1234_5678);
    apb_check(ADDR_SHOTS | 12'h3);
    cfg_unlock();
    apb_check(ADDR_ID | 12'h1);
    apb_check(ADDR_ID | 12'h2);
    apb_check(ADDR_STATUS | 12'h3);
    apb_check(ADDR_CTRL | 12'h2);
    $display("edges: register read-back checked");

    // Transfers of other slaves on the shared bus, alone and right after own ones
    cfg_lock();
    apb_write(ADDR_RECIP, 32'h1357_9BDF);
    apb_write(ADDR_SHOTS, 32'h0000_0123);
    for (int index = 0; index < 24; index++) begin
      logic [11:0] addr = 12'(4 * (index % 6));
      apb_foreign(1'b1, addr, ~reg_value[index % 6], index % 4);
      apb_foreign(1'b0, addr, rng.next(), (index + 1) % 4);
      if (index % 3 == 0)
        apb_foreign(1'b1, 12'(rng.next()), rng.next(), 0);
      apb_check(addr);
    end
    cfg_unlock();
    apb_foreign(1'b1, ADDR_CTRL, 32'h1, 3);
    read_all_registers();
    $display("edges: %0d transfers to other slaves left the registers and apb_pready alone", foreign_transfers);

    // Own transfers left by the master, then access phases of other slaves
    // while the bridge holds the request
    cfg_lock();
    apb_abandon(1'b0, ADDR_ID, 32'h0, 0);
    apb_foreign(1'b1, ADDR_CTRL, 32'h1, 12);
    apb_foreign(1'b0, ADDR_RECIP, 32'h0, 3);
    apb_check(ADDR_RECIP);
    apb_check(ADDR_RECIP);
    apb_abandon(1'b1, ADDR_SHOTS, 32'h0000_0ABC, 1);
    apb_foreign(1'b0, ADDR_SHOTS, 32'h0, 12);
    apb_write(ADDR_RECIP, 32'h2468_ACE0);
    cfg_unlock();
    read_all_registers();
    $display("edges: %0d transfers left after their setup or access phase were performed and answered in the next own transfer",
             abandoned_transfers);

    // Floor boundaries of the recursion
    // In each case one product of the even-bin or the odd-bin recursion, for four and
    // for two generators, ends 1 or 2 units below a multiple of 2^23, and the error of
    // a product that is not truncated reaches a bin at a rounding edge.
    set_enable(1'b1);
    floor_case(20, 5, 16'd4886, 17618);
    floor_case(23, 10, 16'd1532, 88714);
    floor_case(26, 7, 16'd4898, 17618);
    floor_case(29, 3, 16'd1546, 46261);
    floor_case(32, 12, 16'd2446, 35199);
    floor_case(35, 14, 16'd2457, 35199);
    $display("edges: products one or two units below a multiple of 2^23 checked");

    // Edge rows and columns across two frames
    configure(32'h0040_0000, 16'd60);
    set_enable(1'b1);
    for (int index = 0; index < 8; index++) begin
      stim.edge_row(rows[index]);
      wait_drained(20000);
      $display("edges: row %0d with events on columns 0, 15, 16, 47, 48 and 63 checked", rows[index]);
    end

    // p at zero and at the clamp, N at 0 and 65535
    configure(32'h0000_0001, 16'hFFFF);
    stim.edge_row(5);
    wait_drained(20000);
    configure(32'h0000_0000, 16'hFFFF);
    stim.edge_row(6);
    wait_drained(20000);
    configure(32'hFFFF_FFFF, 16'hFFFF);
    stim.edge_row(7);
    wait_drained(20000);
    configure(32'hFFFF_FFFF, 16'd0);
    stim.edge_row(8);
    wait_drained(20000);
    configure(32'h0200_0000, 16'hFFFF);
    stim.edge_row(9);
    wait_drained(20000);
    configure(32'h0000_0300, 16'hFFFF);
    stim.edge_row(10);
    wait_drained(20000);
    $display("edges: p near 0 and 1, N at 0 and 65535 checked");

    // Bins and counters past 65535
    configure(32'h0000_3E80, 16'hFFFF);
    stim.saturation_row(40, 65600);
    $display("edges: 65600 events on one bin and one ambient count in each lane");
    wait_drained(80000);
    configure(32'h0000_1000, 16'd0);
    stim.edge_row(41);
    wait_drained(20000);
    $display("edges: saturated bins and counts checked");
  endtask

  // ------------------------------------------------------------------
  // Control

  task automatic check_ready_stays(bit level, int count, string what);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      if (sample_ready != level) begin
        fail($sformatf("ev_ready is %0d, expected %0d (%s)", sample_ready, level, what));
        return;
      end
    end
  endtask

  task automatic test_control();
    int seq;

    // ENABLE is 0 after reset: ev_ready stays low after the clear
    garbage_mode = 1'b1;
    stim.random_row(3, 50, 80, 70, 30, 1'b1);
    wait_cycles(1200);
    if (sample_ready)
      fail("ev_ready rose after the clear with CTRL.ENABLE at 0");
    read_all_registers();
    configure(32'h0010_0000, 16'd80);
    set_enable(1'b1);
    wait_ready(4, "after a write of 1 to CTRL.ENABLE");
    wait_drained(20000);
    $display("control: ev_ready rose only after ENABLE was set");

    // ENABLE cleared while ev_ready is high takes effect at the next row end
    seq = row_seq;
    stim.random_row(5, 600, 80, 70, 30, 1'b1);
    wait_queue_below(450, 4000);
    apb_check(ADDR_STATUS);
    apb_check(ADDR_ROW_COUNT);
    set_enable(1'b0);
    apb_check(ADDR_CTRL);
    check_ready_stays(1'b1, 50, "ENABLE cleared while accepting");
    apb_check(ADDR_STATUS);
    wait_accepted(seq, 4000);
    wait_cycles(10);
    apb_check(ADDR_STATUS);
    apb_check(ADDR_ROW_COUNT);
    stim.random_row(6, 100, 80, 70, 30, 1'b1);
    wait_beats(seq, 512, 4000);
    wait_cycles(20);
    check_ready_stays(1'b0, 1000, "after the drain with ENABLE at 0");
    apb_check(ADDR_STATUS);
    apb_check(ADDR_ROW_COUNT);
    set_enable(1'b1);
    wait_ready(4, "after ENABLE was set again");
    wait_drained(20000);
    $display("control: ENABLE cleared while accepting stopped the block after the next drain");

    // A row-end beat without events, and rows with no events at all
    seq = row_seq;
    stim.random_row(7, 200, 80, 70, 30, 1'b0);
    stim.row_end(8);
    stim.row_end(9);
    stim.row_end(10);
    wait_drained(20000);
    $display("control: empty row-end beat and empty rows checked");

    // RECIP and SHOTS written during a drain take effect at the next drain
    configure(32'h0100_0000, 16'd200);
    seq = row_seq;
    stim.random_row(11, 500, 90, 90, 30, 1'b1);
    wait_accepted(seq, 4000);
    configure(32'h0000_4000, 16'd3);
    if (beats_done[seq] >= DRAIN_BUSY_BEATS)
      fail("bench: the configuration write did not land during the drain");
    stim.random_row(12, 500, 90, 90, 30, 1'b1);
    wait_accepted(seq + 1, 4000);
    configure(32'h0200_0000, 16'd1000);
    wait_drained(20000);
    $display("control: RECIP and SHOTS written during drains applied at the next drain");

    // ENABLE cleared and set again during a drain
    seq = row_seq;
    stim.random_row(13, 200, 80, 70, 30, 1'b1);
    wait_accepted(seq, 4000);
    set_enable(1'b0);
    apb_check(ADDR_STATUS);
    set_enable(1'b1);
    wait_beats(seq, 512, 4000);
    wait_ready(READY_DEADLINE + 8, "ENABLE set again during the drain");
    seq = row_seq;
    stim.random_row(14, 200, 80, 70, 30, 1'b1);
    wait_accepted(seq, 4000);
    set_enable(1'b0);
    wait_beats(seq, 512, 4000);
    check_ready_stays(1'b0, 300, "ENABLE cleared during the drain");
    apb_check(ADDR_STATUS);
    set_enable(1'b1);
    wait_ready(4, "after ENABLE was set again");
    $display("control: ENABLE changes during drains checked");

    // ENABLE set and cleared again during the clear after reset
    core_reset_pulse(CORE_RESET_MIN, 1'b1);
    wait_bridge_ready();
    set_enable(1'b1);
    set_enable(1'b0);
    stim.random_row(15, 100, 80, 70, 30, 1'b1);
    wait_cycles(700);
    if (sample_ready)
      fail("ev_ready rose after the clear although ENABLE was cleared during it");
    apb_check(ADDR_STATUS);
    configure(32'h0010_0000, 16'd80);
    set_enable(1'b1);
    wait_ready(4, "after ENABLE was set after the clear");
    wait_drained(20000);
    $display("control: ENABLE set and cleared during the clear after reset checked");

    // Row ends back to back, STATUS and ROW_COUNT read throughout
    for (int index = 0; index < 4; index++)
      stim.row_end(20 + index);
    for (int index = 0; index < 24; index++) begin
      apb_check(ADDR_STATUS);
      apb_check(ADDR_ROW_COUNT);
    end
    wait_drained(20000);
    read_all_registers();
    garbage_mode = 1'b0;
    $display("control: back-to-back row ends, STATUS and ROW_COUNT checked");
  endtask

  // ------------------------------------------------------------------
  // Replay of the reference model's frame scenario

  task automatic load_expect(string path);
    int fd;
    string line;
    byte tag;
    logic [7:0] row;
    logic [3:0] last;
    logic [127:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("model: cannot open %s", path));
      return;
    end
    void'($fgets(line, fd));
    forever begin
      if ($fscanf(fd, " %c", tag) != 1) begin
        fail($sformatf("model: %s ends without an E record", path));
        break;
      end
      if (tag == "E")
        break;
      if (tag == "H") begin
        hist_beat_t beat;
        if ($fscanf(fd, " %h %h %h", row, last, data) != 3) begin
          fail($sformatf("model: bad H record in %s", path));
          break;
        end
        beat.data = data;
        beat.row = row[5:0];
        beat.last = last[0];
        file_all.push_back(beat);
        file_q.push_back(beat);
      end else begin
        fail($sformatf("model: unknown record %c in %s", tag, path));
        break;
      end
    end
    $fclose(fd);
  endtask

  task automatic test_model();
    int fd;
    string line;
    byte tag;
    int records = 0;
    logic [31:0] recip;
    logic [15:0] shots;
    logic [3:0] valid;
    logic [15:0] pixel;
    logic [23:0] bin;
    logic [3:0] gate;
    logic [3:0] row_end;
    logic [7:0] row;
    string expect_path = generators == 2 ? "tests/cases/frame_expect_g2.txt" : "tests/cases/frame_expect_g4.txt";

    load_expect(expect_path);
    $display("model: %0d beats expected from %s", file_all.size(), expect_path);
    file_check = 1'b1;
    set_enable(1'b1);
    fd = $fopen("tests/cases/frame_stim.txt", "r");
    if (fd == 0) begin
      fail("model: cannot open tests/cases/frame_stim.txt");
      return;
    end
    void'($fgets(line, fd));
    forever begin
      if ($fscanf(fd, " %c", tag) != 1) begin
        fail("model: frame_stim.txt ends without an E record");
        break;
      end
      if (tag == "E")
        break;
      records++;
      if (tag == "C") begin
        if ($fscanf(fd, " %h %h", recip, shots) != 2) begin
          fail("model: bad C record");
          break;
        end
        wait_queue_below(0, 20000);
        wait_ready(20000, "before a C record");
        configure(recip, shots);
        $display("model: RECIP %08h SHOTS %0d from record %0d", recip, shots, records);
      end else if (tag == "B") begin
        event_beat_t beat;
        if ($fscanf(fd, " %h %h %h %h %h %h", valid, pixel, bin, gate, row_end, row) != 6) begin
          fail("model: bad B record");
          break;
        end
        beat.valid = valid;
        beat.pixel = pixel;
        beat.bin = bin;
        beat.gate = gate;
        beat.row_end = row_end[0];
        beat.row = row[5:0];
        stim.push(beat);
      end else begin
        fail($sformatf("model: unknown record %c in frame_stim.txt", tag));
        break;
      end
    end
    $fclose(fd);
    wait_drained(40000);
    if (file_rows_checked * 512 != file_all.size())
      fail($sformatf("model: %0d row ends replayed, the file expects %0d rows", file_rows_checked, file_all.size() / 512));
    $display("model: %0d records replayed, %0d rows compared with the file and with the bench model", records, file_rows_checked);
  endtask

  // ------------------------------------------------------------------
  // Random mix

  task automatic random_config();
    logic [31:0] recip;
    logic [15:0] shots;
    case (rng.below(6))
      0: recip = rng.below(32'h100);
      1: recip = rng.below(32'h0010_0000);
      2: recip = rng.below(32'h0100_0000);
      3: recip = rng.next();
      4: recip = 32'hFFFF_FFFF - rng.below(16);
      default: recip = 32'h0004_0000 + rng.below(32'h0040_0000);
    endcase
    case (rng.below(5))
      0: shots = 16'd0;
      1: shots = 16'hFFFF;
      2: shots = 16'(rng.next());
      default: shots = 16'(rng.below(500));
    endcase
    configure(recip, shots);
  endtask

  task automatic random_apb_op();
    logic [11:0] addr;
    if (rng.chance(15)) begin
      apb_foreign_random();
      return;
    end
    case (rng.below(10))
      0: addr = ADDR_ID;
      1, 2: addr = ADDR_STATUS;
      3: addr = ADDR_ROW_COUNT;
      4: addr = ADDR_CTRL;
      5: addr = ADDR_RECIP;
      6: addr = ADDR_SHOTS;
      7: addr = 12'(rng.next()) | 12'h018;
      default: addr = 12'(rng.below(6) * 4 + rng.below(4));
    endcase
    if (rng.chance(75))
      apb_check(addr);
    else if (addr[11:2] == REG_RECIP || addr[11:2] == REG_SHOTS || addr[11:2] == REG_CTRL)
      apb_check(addr);
    else
      apb_write(addr, rng.next());
  endtask

  task automatic random_reset(int kind);
    real core_length = CORE_RESET_MIN + rng.below(3) * 40.0 + 0.25 * rng.below(40);
    real apb_length = APB_RESET_MIN + rng.below(3) * 40.0 + 0.25 * rng.below(40);
    case (kind)
      0: begin
        $display("random: rst_n at cycle %0d for %0.2f ns", cycle, core_length);
        core_reset_pulse(core_length, 1'b1);
      end
      1: begin
        $display("random: presetn at cycle %0d for %0.2f ns", cycle, apb_length);
        apb_reset_pulse(apb_length, 1'b1, ADDR_STATUS);
      end
      default: begin
        $display("random: both resets at cycle %0d", cycle);
        move_clear_of_edges();
        core_reset_assert();
        apb_reset_assert();
        stim.beats.delete();
        if (rng.chance(50)) begin
          #(apb_length);
          move_clear_of_edges();
          apb_reset_release();
          #(core_length > apb_length ? core_length - apb_length : 0.0);
          move_clear_of_edges();
          core_reset_release();
        end else begin
          #(core_length > apb_length ? core_length : apb_length);
          move_clear_of_edges();
          core_reset_release();
          #(0.5 + rng.below(60));
          move_clear_of_edges();
          apb_reset_release();
        end
      end
    endcase
  endtask

  task automatic test_random();
    int rows = 36;
    int row = rng.below(64);
    bit row_live;
    random_config();
    set_enable(1'b1);
    for (int index = 0; index < rows; index++) begin
      int seq = row_seq;
      int length = rng.chance(10) ? 0 : rng.range(1, 900);
      int resets_before = core_resets + apb_resets;
      row = rng.chance(80) ? (row + 1) % 64 : rng.below(64);
      garbage_mode = rng.chance(50);
      if (rng.chance(30))
        shift_pclk(0.001 * rng.below(40000));
      if (rng.chance(30))
        random_config();
      stim.random_row(row, length, rng.range(10, 100), rng.range(40, 95), rng.range(0, 80), rng.chance(60));
      case (rng.below(5))
        0: ready_mode = READY_HIGH;
        1: begin ready_mode = READY_RANDOM; ready_percent = rng.range(10, 95); end
        2: begin ready_mode = READY_BURSTS; burst_high_max = rng.range(1, 40); burst_low_max = rng.range(1, 20); end
        3: begin ready_mode = READY_BURSTS; burst_high_max = rng.range(1, 4); burst_low_max = rng.range(1, 4); end
        default: ready_mode = READY_HIGH;
      endcase
      row_live = 1'b1;
      fork
        begin
          // APB traffic while the row runs
          while (row_live) begin
            random_apb_op();
            if (rng.chance(10)) begin
              set_enable(1'b0);
              repeat (rng.range(1, 30))
                @(negedge pclk);
              set_enable(1'b1);
            end
            repeat (rng.range(0, 20))
              @(negedge pclk);
          end
        end
        begin
          if (rng.chance(12)) begin
            int kind = rng.below(3);
            wait_cycles(rng.range(1, length + 600));
            random_reset(kind);
          end else begin
            wait_drained(40000);
          end
          row_live = 1'b0;
        end
      join
      if (core_resets + apb_resets != resets_before) begin
        wait_bridge_ready();
        if (rng.chance(50))
          read_all_registers();
        set_enable(1'b1);
        random_config();
      end
      wait_drained(40000);
      ready_mode = READY_HIGH;
      if (index % 6 == 5)
        $display("random: %0d rows done at cycle %0d", index + 1, cycle);
    end
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    real period_ns;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    ev_valid = '0;
    ev_pixel = '0;
    ev_bin = '0;
    ev_gate = '0;
    ev_row_end = 1'b0;
    ev_row = '0;
    hist_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    engine_on = 1'b0;
    judge_reset = 1'b0;
    cycle = 0;
    release_cycle = 1000000;
    sample_ready = 1'b0;
    prev_ready = 1'b0;
    prev_row_end_accepted = 1'b0;
    ready_seen_since_release = 1'b0;
    ready_stuck = 0;
    garbage_mode = 1'b0;
    row_end_offered = 1'b0;
    last_row_end_cycle = -100;
    events_accepted = 0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    burst_high_max = 4;
    burst_low_max = 4;
    burst_state = 1'b0;
    burst_left = 0;
    stall_left = 0;
    row_seq = 0;
    latest_seq = 0;
    rows_since_reset = 0;
    status_row = '0;
    last_ready_low_cycle = -1;
    last_transfer_cycle = 0;
    prev_hist_valid = 1'b0;
    prev_hist_transfer = 1'b0;
    prev_hist = '0;
    beats_transferred = 0;
    drain_cycles_max = 0;
    latency_max = 0;
    latency_checked = 0;
    spans_checked = 0;
    window_open = 1'b0;
    window_full = 1'b0;
    window_cycles = 0;
    window_events = 0;
    accum_cycles = 0;
    accum_events = 0;
    windows_counted = 0;
    windows_partial = 0;
    file_check = 1'b0;
    file_rows_checked = 0;
    for (int index = 0; index < 6; index++) begin
      reg_value[index] = '0;
      reg_saved[index] = '0;
      reg_amb[index] = 1'b0;
      reg_alt[index] = '0;
    end
    ctrl_pending = 1'b0;
    ctrl_pending_value = 1'b0;
    enable_known_since = -1;
    cfg_busy = 1'b0;
    apb_busy = 1'b0;
    apb_start_time = 0.0;
    apb_end_time = 0.0;
    apb_start_cycle = 0;
    apb_end_cycle = 0;
    apb_accesses = 0;
    apb_errors = 0;
    apb_release_time = -1000.0;
    apb_assert_time = -1000.0;
    apb_release_bypassed = 1'b0;
    foreign_transfers = 0;
    core_resets = 0;
    apb_resets = 0;
    failures = 0;
    generators = 4;
    for (int slot = 0; slot < RING; slot++)
      ring_valid[slot] = 1'b0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    clk_period = $floor(period_ns * 1000.0 + 0.5) / 1000.0;
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low = clk_period - clk_high;
    rng = new(64'(seed) * 1000 + 64'(test_name.len()) * 7 + 64'(test_name.getc(0)));
    pclk_phase = 1.0 + 0.001 * rng.below(38000);
    pclk_stretch = 0.0;
    model = new();
    stim = new(rng);

    case (test_name)
      "workload": watchdog_ns = 500_000.0;
      "backpressure": watchdog_ns = 12_000_000.0;
      default: watchdog_ns = 3_000_000.0;
    endcase
    fork
      run_clk();
      run_pclk();
      watchdog();
    join_none

    start_run();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "forwarding": test_forwarding();
      "resets": test_resets();
      "edges": test_edges();
      "control": test_control();
      "model": test_model();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
