// Drain sequencer and output buffer
module bgs_drain #(
  parameter int NUM_GENERATORS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         drain_start,
  input  logic [5:0]                   drain_row,
  output logic                         drain_done,
  input  logic [15:0]                  shots,
  output logic [15:0]                  drain_shots,
  output logic                         active,
  output logic                         advance,
  output logic                         pair_first,
  input  logic [NUM_GENERATORS-1:0]    seeds_ready,
  input  logic [NUM_GENERATORS*16-1:0] bin_even,
  input  logic [NUM_GENERATORS*16-1:0] bin_odd,
  output logic                         drain_mode,
  output logic                         bank_rd_en,
  output logic [8:0]                   bank_rd_addr,
  output logic                         rd_load,
  input  logic [127:0]                 rd_data,
  output logic                         bank_clr_en,
  output logic [8:0]                   bank_clr_addr,
  output logic                         hist_valid,
  input  logic                         hist_ready,
  output logic [127:0]                 hist_data,
  output logic [5:0]                   hist_row,
  output logic                         hist_last
);

  // A beat takes one step of the generators for each lane that a generator serves.
  localparam int STEPS_PER_BEAT = 4 / NUM_GENERATORS;
  localparam int STEP_BITS = (NUM_GENERATORS == 4) ? 9 : 10;
  localparam int PAIR_TOP = STEP_BITS - 5;

  logic                  busy_q;
  logic                  primed_q;
  logic [STEP_BITS:0]    step_q;
  logic [9:0]            issued_q;
  logic                  advance_q;
  logic                  subtract_valid_q;
  logic [STEP_BITS-1:0]  subtract_step_q;
  logic                  head_valid_q;
  logic                  second_valid_q;
  logic                  clear_q;
  logic [8:0]            clear_addr_q;
  logic                  clear_last_q;

  logic                  step_valid;
  logic                  step_first_lane;
  logic                  move;
  logic [9:0]            read_addr;
  logic [8:0]            subtract_beat;
  logic                  subtract_last_lane;
  logic                  subtract_last_beat;
  logic                  push;
  logic                  pop;
  logic                  head_free;
  logic                  head_valid_d;
  logic                  second_valid_d;
  logic                  busy_d;
  logic                  primed_d;
  logic [STEP_BITS:0]    step_d;
  logic                  pixel_start_d;
  logic                  advance_d;

  logic                  gate_enable;
  logic                  gated_clk;
  logic [15:0]           shots_q;
  logic [5:0]            row_q;
  logic [3:0][31:0]      beat_lanes;
  logic [127:0]          head_data_q;
  logic [5:0]            head_row_q;
  logic                  head_last_q;
  logic [127:0]          second_data_q;
  logic [5:0]            second_row_q;
  logic                  second_last_q;

  // Track the step whose word port 1 holds
  assign step_valid = busy_q & primed_q & ~step_q[STEP_BITS];
  assign step_first_lane = (STEPS_PER_BEAT == 1) | ~step_q[0];
  assign move = advance_q & step_valid;
  assign pair_first = step_valid & (step_q[PAIR_TOP:0] == '0);

  // Address port 1
  // The read registers load only at an advancing edge, so port 1 is given the word that they take at the next one, which is the held word again in a stall and the following word when advancing.
  assign rd_load = move & step_first_lane;
  assign read_addr = issued_q + 10'(rd_load);
  assign bank_rd_en = busy_q & ~read_addr[9];
  assign bank_rd_addr = read_addr[8:0];
  assign drain_mode = busy_q;
  assign active = busy_q | drain_start;

  // Track the step in the read registers and the generators
  assign subtract_beat = 9'(subtract_step_q >> (STEPS_PER_BEAT - 1));
  assign subtract_last_lane = (STEPS_PER_BEAT == 1) | subtract_step_q[0];
  assign subtract_last_beat = subtract_beat == 9'd511;
  assign push = advance_q & subtract_valid_q & subtract_last_lane;

  // Count the buffered beats
  assign pop = head_valid_q & hist_ready;
  assign head_free = ~head_valid_q | pop;
  assign head_valid_d = head_free ? (second_valid_q | push) : 1'b1;
  assign second_valid_d = head_free ? (second_valid_q & push) : (second_valid_q | push);

  // Compute the sequencer state after this edge
  always_comb begin
    busy_d = busy_q;
    primed_d = busy_q;
    step_d = step_q;
    if (drain_start) begin
      busy_d = 1'b1;
      primed_d = 1'b0;
      step_d = '0;
    end else begin
      if (move) begin
        step_d = step_q + 1'b1;
      end
      if (push && subtract_last_beat) begin
        busy_d = 1'b0;
      end
    end
  end

  // Register the enable of the next cycle
  // It holds everything while the buffer may fill, and at a pixel start until every generator has its seeds. Seeds seen now are still ready then, because only that start consumes them.
  assign pixel_start_d = busy_d & primed_d & ~step_d[STEP_BITS] & (step_d[PAIR_TOP:0] == '0);
  assign advance_d = ~(head_valid_d & second_valid_d) & (~pixel_start_d | (&seeds_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      primed_q <= 1'b0;
      step_q <= '0;
      issued_q <= 10'd0;
      advance_q <= 1'b0;
      subtract_valid_q <= 1'b0;
      subtract_step_q <= '0;
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      busy_q <= busy_d;
      primed_q <= primed_d;
      step_q <= step_d;
      issued_q <= drain_start ? 10'd0 : read_addr;
      advance_q <= advance_d;
      if (advance_q) begin
        subtract_valid_q <= step_valid;
        subtract_step_q <= step_q[STEP_BITS-1:0];
      end
      head_valid_q <= head_valid_d;
      second_valid_q <= second_valid_d;
    end
  end

  assign advance = advance_q;

  // Clear each word once its beat is in the output buffer
  // Clearing only then also frees the lanes' read registers before the next row's events reach them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      clear_addr_q <= 9'd0;
      clear_last_q <= 1'b0;
    end else begin
      clear_q <= push;
      clear_addr_q <= subtract_beat;
      clear_last_q <= push & subtract_last_beat;
    end
  end

  assign bank_clr_en = clear_q;
  assign bank_clr_addr = clear_addr_q;
  assign drain_done = clear_last_q;

  // Gate the datapath while no drain and no beat is in progress
  assign gate_enable = drain_start | busy_q | head_valid_q | second_valid_q;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sample the drain's parameters
  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      shots_q <= shots;
      row_q <= drain_row;
    end
  end

  assign drain_shots = shots_q;

  // Subtract the rounded background with saturation at zero
  function automatic logic [31:0] subtract_pair(logic [31:0] word, logic [15:0] even, logic [15:0] odd);
    logic [16:0] low;
    logic [16:0] high;
    low = {1'b0, word[15:0]} - {1'b0, even};
    high = {1'b0, word[31:16]} - {1'b0, odd};
    return {high[16] ? 16'd0 : high[15:0], low[16] ? 16'd0 : low[15:0]};
  endfunction

  generate
    if (NUM_GENERATORS == 4) begin : g_subtract_four
      always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
          beat_lanes[lane] = subtract_pair(rd_data[32*lane +: 32], bin_even[16*lane +: 16], bin_odd[16*lane +: 16]);
        end
      end
    end else begin : g_subtract_two
      logic [1:0][31:0] result;
      logic [1:0][31:0] hold_q;

      // A generator gives its first lane in the even step and its second lane in the odd step.
      always_comb begin
        for (int gen = 0; gen < 2; gen++) begin
          result[gen] = subtract_pair(subtract_step_q[0] ? rd_data[64*gen+32 +: 32] : rd_data[64*gen +: 32],
                                      bin_even[16*gen +: 16], bin_odd[16*gen +: 16]);
          beat_lanes[2*gen] = hold_q[gen];
          beat_lanes[2*gen+1] = result[gen];
        end
      end

      // Hold the first lanes until the second lanes arrive
      always_ff @(posedge gated_clk) begin
        if (advance_q && subtract_valid_q && !subtract_step_q[0]) begin
          hold_q <= result;
        end
      end
    end
  endgenerate

  // Buffer two beats at the output
  // The head drives the ports and pops on the live hist_ready. The second entry takes the beat that the registered enable lets through after the head stalls.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_row_q <= 6'd0;
      head_last_q <= 1'b0;
    end else if (head_free && second_valid_q) begin
      head_row_q <= second_row_q;
      head_last_q <= second_last_q;
    end else if (head_free && push) begin
      head_row_q <= row_q;
      head_last_q <= subtract_last_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_free && second_valid_q) begin
      head_data_q <= second_data_q;
    end else if (head_free && push) begin
      head_data_q <= beat_lanes;
    end
    if (push && !(head_free && !second_valid_q)) begin
      second_data_q <= beat_lanes;
      second_row_q <= row_q;
      second_last_q <= subtract_last_beat;
    end
  end

  assign hist_valid = head_valid_q;
  assign hist_data = head_data_q;
  assign hist_row = head_row_q;
  assign hist_last = head_last_q;

  // Check the buffer and the seeds
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !head_free && second_valid_q));
    end
    if (rst_n && advance_q && pair_first) begin
      assert (&seeds_ready);
    end
  end

endmodule
