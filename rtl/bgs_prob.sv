// Photon probability
module bgs_prob #(
  parameter int NUM_GENERATORS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      drain_start,
  input  logic [31:0]               recip,
  input  logic [NUM_GENERATORS-1:0] p_ready,
  output logic                      fetch_start,
  output logic [5:0]                fetch_column,
  input  logic                      sum_valid,
  input  logic [19:0]               sum,
  output logic [NUM_GENERATORS-1:0] p_valid,
  output logic [22:0]               p_raw,
  output logic [22:0]               q_raw
);

  localparam int GENERATOR_BITS = (NUM_GENERATORS == 4) ? 2 : 1;

  logic [6:0]                next_index_q;
  logic [5:0]                index;
  logic [GENERATOR_BITS-1:0]       target;
  logic [1:0]                lane;
  logic                      start;
  logic [1:0]                gap_q;
  logic                      fetch_start_q;
  logic [5:0]                fetch_column_q;
  logic [NUM_GENERATORS-1:0] reserved_q;
  logic [GENERATOR_BITS-1:0]       product_target_q;
  logic                      busy_q;
  logic [1:0]                digit_q;
  logic                      step;
  logic                      complete;
  logic [31:0]               recip_q;
  logic [31:0]               high_q;
  logic [19:0]               low_q;
  logic [4:0]                digit;
  logic [31:0]               carried;
  logic [36:0]               partial;
  logic                      saturate;

  // Order the p values
  // The pixels go in order and, within a pixel, the first lane of every generator comes before the second, so that two generators get lanes 0, 2, 1, 3.
  assign index = drain_start ? 6'd0 : next_index_q[5:0];

  generate
    if (NUM_GENERATORS == 4) begin : g_order_four
      assign target = index[1:0];
      assign lane = index[1:0];
    end else begin : g_order_two
      assign target = index[0];
      assign lane = {index[0], index[1]};
    end
  endgenerate

  // Start a p only when its generator has room for it
  // A free buffer stays free until this unit fills it, so the p that a start reserves is always taken when it is ready.
  assign start = (drain_start | ~next_index_q[6]) & (gap_q == 2'd0) & p_ready[target] & ~reserved_q[target];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_q <= 7'd64;
      gap_q <= 2'd0;
      fetch_start_q <= 1'b0;
      fetch_column_q <= 6'd0;
      reserved_q <= '0;
    end else begin
      if (start) begin
        next_index_q <= 7'(index) + 7'd1;
        fetch_column_q <= {lane, index[5:2]};
      end else if (drain_start) begin
        next_index_q <= 7'd0;
      end
      gap_q <= start ? 2'd3 : gap_q - 2'(gap_q != 2'd0);
      fetch_start_q <= start;
      for (int gen = 0; gen < NUM_GENERATORS; gen++) begin
        if (start && target == GENERATOR_BITS'(gen)) begin
          reserved_q[gen] <= 1'b1;
        end else if (complete && product_target_q == GENERATOR_BITS'(gen)) begin
          reserved_q[gen] <= 1'b0;
        end
      end
    end
  end

  assign fetch_start = fetch_start_q;
  assign fetch_column = fetch_column_q;

  // Sample the reciprocal for the drain
  always_ff @(posedge clk) begin
    if (drain_start) begin
      recip_q <= recip;
    end
  end

  // Multiply the sum by the reciprocal, five bits a cycle
  // A sum arrives at most once in four cycles and a product takes four, so each product can follow the last without a gap.
  assign step = busy_q & (digit_q != 2'd3);
  assign complete = busy_q & (digit_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      digit_q <= 2'd0;
      product_target_q <= '0;
    end else begin
      if (sum_valid) begin
        busy_q <= 1'b1;
        digit_q <= 2'd0;
      end else if (step) begin
        digit_q <= digit_q + 2'd1;
      end else if (complete) begin
        busy_q <= 1'b0;
      end
      if (drain_start) begin
        product_target_q <= '0;
      end else if (complete) begin
        product_target_q <= product_target_q + GENERATOR_BITS'(1);
      end
    end
  end

  assign digit = sum_valid ? sum[4:0] : low_q[4:0];
  assign carried = sum_valid ? 32'd0 : high_q;
  assign partial = 37'(carried) + 37'(recip_q) * 37'(digit);

  // Shift the retired low bits in behind the remaining digits
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      high_q <= partial[36:5];
      low_q <= {partial[4:0], sum[19:5]};
    end else if (step) begin
      high_q <= partial[36:5];
      low_q <= {partial[4:0], low_q[19:5]};
    end
  end

  // Scale to 23 fraction bits and saturate
  // The product holds bits 51:0, so p is bits 31:9 unless a higher bit is set.
  assign saturate = |high_q[31:12];
  assign p_raw = saturate ? 23'h7FFFFF : {high_q[11:0], low_q[19:9]};
  assign q_raw = (p_raw == 23'd0) ? 23'h7FFFFF : 23'd0 - p_raw;

  always_comb begin
    for (int gen = 0; gen < NUM_GENERATORS; gen++) begin
      p_valid[gen] = complete & (product_target_q == GENERATOR_BITS'(gen));
    end
  end

  // Check that every finished p is taken
  always @(posedge clk) begin
    if (rst_n && complete) begin
      assert (p_ready[product_target_q]);
    end
  end

endmodule
