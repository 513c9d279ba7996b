`timescale 1ns/1ps
// Scan shift testbench
module bgs_scan_tb;

  reg          scan_clock = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         ev_ready;
  wire         hist_valid;
  wire [127:0] hist_data;
  wire [5:0]   hist_row;
  wire         hist_last;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Shift mode with both clocks from one source and both resets inactive
  bgs dut (
    .clk         (scan_clock),
    .rst_n       (1'b1),
    .ev_valid    (4'd0),
    .ev_pixel    (16'd0),
    .ev_bin      (24'd0),
    .ev_gate     (4'd0),
    .ev_row_end  (1'b0),
    .ev_row      (6'd0),
    .ev_ready    (ev_ready),
    .hist_valid  (hist_valid),
    .hist_ready  (1'b0),
    .hist_data   (hist_data),
    .hist_row    (hist_row),
    .hist_last   (hist_last),
    .pclk        (scan_clock),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "bgs_scan_chains.svh"

  localparam int FILL = LONGEST + 8;
  localparam int CYCLES = 3 * FILL;
  localparam int REPORTS = 10;

  reg [CYCLES-1:0]        in_bits [0:CHAIN_COUNT-1];
  reg [CYCLES+LONGEST:0]  reversed_bits [0:CHAIN_COUNT-1];
  reg [LONGEST-1:0]       chain_mask [0:CHAIN_COUNT-1];
  reg [CYCLES:0]          out_bits [0:CHAIN_COUNT-1];
  reg [FLOP_COUNT-1:0]    misplaced = '0;
  int lockup_open_misses [0:LOCKUP_COUNT];
  int lockup_closed_misses [0:LOCKUP_COUNT];
  int lockup_holds [0:LOCKUP_COUNT];
  int reports = 0;

  // Compare every flop with the bit that should have reached it by this
  // cycle, a whole chain at a time and bit by bit only where that differs
  task automatic check_flops(input int cycle);
    reg [LONGEST-1:0] held;
    reg [LONGEST-1:0] expected;
    int flop;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      held = flop_q[chain_start(chain) +: LONGEST] & chain_mask[chain];
      expected = reversed_bits[chain][CYCLES - cycle +: LONGEST] & chain_mask[chain];
      if (held !== expected) begin
        for (int position = 0; position < expected_length(chain); position++) begin
          flop = chain_start(chain) + position;
          if (held[position] !== expected[position]) begin
            misplaced[flop] = 1'b1;
            if (reports < REPORTS) begin
              reports++;
              $display("scan_shift: cycle %0d chain %0d position %0d %0s holds %b, expected %b",
                       cycle, chain, position, flop_name(flop), held[position], expected[position]);
            end
          end
        end
      end
    end
  endtask

  // Return the flops of a chain that were ever out of place
  function automatic int misplaced_flops(input int chain);
    int count;
    count = 0;
    for (int position = 0; position < expected_length(chain); position++)
      count += misplaced[chain_start(chain) + position];
    return count;
  endfunction

  // Return the smallest delay at which scan_out repeats scan_in, or -1
  function automatic int measured_length(input int chain);
    bit agree;
    for (int delay = 0; delay <= 2 * FILL; delay++) begin
      agree = 1;
      for (int cycle = delay; cycle <= CYCLES && agree; cycle++)
        if (cycle - delay < CYCLES && out_bits[chain][cycle] !== in_bits[chain][cycle - delay])
          agree = 0;
      if (agree)
        return delay;
    end
    return -1;
  endfunction

  // Return the cycles from the first 1 of the flush to its arrival, or -1
  function automatic int flush_length(input int chain);
    for (int cycle = 2 * FILL; cycle <= CYCLES; cycle++)
      if (out_bits[chain][cycle] === 1'b1)
        return cycle - 2 * FILL;
    return -1;
  endfunction

  // Print a length, or none
  function automatic string length_text(input int length);
    if (length < 0)
      return "none";
    return $sformatf("%0d", length);
  endfunction

  // Build a pseudo-random fill, then a flush of zeros and then of ones
  task automatic build_patterns(input int seed);
    bit [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e3779b9 * (chain + 1) ^ seed;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < FILL)
          in_bits[chain][cycle] = state[0];
        else
          in_bits[chain][cycle] = cycle >= 2 * FILL;
      end
      reversed_bits[chain] = '0;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        reversed_bits[chain][CYCLES - 1 - cycle] = in_bits[chain][cycle];
      chain_mask[chain] = '0;
      for (int position = 0; position < expected_length(chain); position++)
        chain_mask[chain][position] = 1'b1;
    end
    for (int lockup = 0; lockup <= LOCKUP_COUNT; lockup++) begin
      lockup_open_misses[lockup] = 0;
      lockup_closed_misses[lockup] = 0;
      lockup_holds[lockup] = 0;
    end
  endtask

  // Report one chain against its length in the chain file
  task automatic report_chain(input int chain, output bit pass);
    int expected;
    int measured;
    int flush;
    int misses;
    int unknown;
    int out_of_place;
    expected = expected_length(chain);
    measured = measured_length(chain);
    flush = flush_length(chain);
    misses = 0;
    unknown = 0;
    out_of_place = misplaced_flops(chain);
    for (int cycle = expected; cycle <= CYCLES; cycle++) begin
      if (out_bits[chain][cycle] !== 1'b0 && out_bits[chain][cycle] !== 1'b1)
        unknown++;
      else if (out_bits[chain][cycle] !== in_bits[chain][cycle - expected])
        misses++;
    end
    pass = measured == expected && flush == expected && misses == 0 && unknown == 0 && out_of_place == 0;
    $display("scan_shift: chain %0d length %0d expected, %0s measured, %0s by the flush, %0d wrong and %0d unknown bits, %0d flops out of place, %0s",
             chain, expected, length_text(measured), length_text(flush), misses, unknown, out_of_place,
             pass ? "PASS" : "FAIL");
  endtask

  // Report one lockup latch
  task automatic report_lockup(input int lockup, output bit pass);
    pass = lockup_open_misses[lockup] == 0 && lockup_closed_misses[lockup] == 0 &&
           lockup_holds[lockup] > 0;
    $display("scan_shift: lockup %0s follows its input in the low phase (%0d misses) and holds it in the high phase (%0d misses, %0d changes held) %0s",
             lockup_name(lockup), lockup_open_misses[lockup], lockup_closed_misses[lockup],
             lockup_holds[lockup], pass ? "PASS" : "FAIL");
  endtask

  int seed;
  int failed_chains;
  int failed_lockups;
  string failed_list = "";
  bit pass;
  reg [LOCKUP_COUNT > 0 ? LOCKUP_COUNT - 1 : 0:0] source_before;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("scan_shift: %0d chains, longest %0d, %0d flops, %0d lockup latches, %0d cycles at 40 ns, seed %0d",
             CHAIN_COUNT, LONGEST, FLOP_COUNT, LOCKUP_COUNT, CYCLES, seed);
    build_patterns(seed);

    // Shift, sampling scan_out in the low phase before each rising edge
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #10;
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        out_bits[chain][cycle] = scan_out[chain];
      if (cycle >= LONGEST)
        check_flops(cycle);
      if (cycle % FILL == 0)
        $display("scan_shift: cycle %0d of %0d at %0d ns", cycle, CYCLES, $time);
      for (int lockup = 0; lockup < LOCKUP_COUNT; lockup++)
        if (cycle > 0 && lockup_q[lockup] !== lockup_source[lockup])
          lockup_open_misses[lockup]++;
      if (cycle == CYCLES)
        break;
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = in_bits[chain][cycle];
      source_before = lockup_source;
      #10;
      scan_clock = 1'b1;

      // Check that each lockup latch holds its bit while the clock is high
      #2;
      for (int lockup = 0; lockup < LOCKUP_COUNT; lockup++) begin
        if (lockup_q[lockup] !== source_before[lockup])
          lockup_closed_misses[lockup]++;
        else if (lockup_source[lockup] !== source_before[lockup])
          lockup_holds[lockup]++;
      end
      #18;
      scan_clock = 1'b0;
    end

    // Report and judge
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      report_chain(chain, pass);
      if (!pass) begin
        failed_chains++;
        if (failed_chains == 1)
          failed_list = $sformatf(" (%0d", chain);
        else
          failed_list = $sformatf("%0s, %0d", failed_list, chain);
      end
    end
    failed_lockups = 0;
    for (int lockup = 0; lockup < LOCKUP_COUNT; lockup++) begin
      report_lockup(lockup, pass);
      if (!pass)
        failed_lockups++;
    end
    if (failed_chains > 0)
      failed_list = $sformatf("%0s)", failed_list);
    if (failed_chains > 0 || failed_lockups > 0)
      $display("SCAN SHIFT FAIL %0d of %0d chains%0s and %0d of %0d lockup latches", failed_chains,
               CHAIN_COUNT, failed_list, failed_lockups, LOCKUP_COUNT);
    else
      $display("SCAN SHIFT PASS %0d chains, %0d flops, %0d lockup latches", CHAIN_COUNT, FLOP_COUNT,
               LOCKUP_COUNT);
    $finish;
  end

endmodule
