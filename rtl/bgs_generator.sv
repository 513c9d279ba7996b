// Expected background generator

module bgs_generator #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [15:0] shots,
  input  logic        p_valid,
  output logic        p_ready,
  input  logic [22:0] p_raw,
  input  logic [22:0] q_raw,
  output logic        seeds_ready,
  input  logic        advance,
  input  logic        pair_first,
  output logic [15:0] bin_even,
  output logic [15:0] bin_odd
);

  logic                   gated_clk;
  logic                   buffer_valid_q;
  logic [22:0]            buffer_p_q;
  logic [22:0]            buffer_q_q;
  logic                   take;
  logic                   consume;
  logic [23:0]            seed_even;
  logic [23:0]            seed_odd;
  logic [23:0]            preset_even;
  logic [23:0]            preset_odd;
  logic [LANES-1:0][22:0] seed_power;
  logic [LANES-1:0][22:0] power_q;
  logic [LANES-1:0][24:0] triple_q;
  logic [23:0]            even_q;
  logic [23:0]            odd_q;
  logic [23:0]            even_product;
  logic [23:0]            odd_product;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Buffer one p ahead of the seed unit
  // p_ready includes active because no edge reaches the buffer while the gate is closed.
  assign p_ready = ~buffer_valid_q & active;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
    end else if (p_valid && p_ready) begin
      buffer_valid_q <= 1'b1;
    end else if (take) begin
      buffer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (p_valid && p_ready) begin
      buffer_p_q <= p_raw;
      buffer_q_q <= q_raw;
    end
  end

  // Compute the next pixel's seeds
  assign consume = advance & pair_first;

  bgs_seed_unit #(
    .LANES (LANES)
  ) u_seed_unit (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .shots        (shots),
    .buffer_valid (buffer_valid_q),
    .buffer_p     (buffer_p_q),
    .buffer_q     (buffer_q_q),
    .take         (take),
    .consume      (consume),
    .seeds_ready  (seeds_ready),
    .seed_even    (seed_even),
    .seed_odd     (seed_odd),
    .preset_even  (preset_even),
    .preset_odd   (preset_odd),
    .seed_power   (seed_power)
  );

  // Load and rotate the step factors
  // With two lanes the factors swap at every step, so the multipliers
  // always see the factor of the lane whose value they take. Three times
  // each factor is kept beside it for the radix-4 rows.
  always_ff @(posedge gated_clk) begin
    if (advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pair_first) begin
          power_q[lane] <= seed_power[lane];
          triple_q[lane] <= 25'(seed_power[lane]) + {1'b0, seed_power[lane], 1'b0};
        end else begin
          power_q[lane] <= power_q[(lane + LANES - 1) % LANES];
          triple_q[lane] <= triple_q[(lane + LANES - 1) % LANES];
        end
      end
    end
  end

  // Step the even and odd sequences
  // A pixel start loads pair 0 into the output registers and presets the
  // multipliers with the pair that follows it.
  bgs_multiplier u_even_multiplier (
    .clk               (gated_clk),
    .enable            (advance),
    .preset            (pair_first),
    .preset_value      (preset_even),
    .multiplicand      (even_q),
    .multiplier        (power_q[0]),
    .multiplier_triple (triple_q[0]),
    .product           (even_product)
  );

  bgs_multiplier u_odd_multiplier (
    .clk               (gated_clk),
    .enable            (advance),
    .preset            (pair_first),
    .preset_value      (preset_odd),
    .multiplicand      (odd_q),
    .multiplier        (power_q[0]),
    .multiplier_triple (triple_q[0]),
    .product           (odd_product)
  );

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      even_q <= pair_first ? seed_even : even_product;
      odd_q <= pair_first ? seed_odd : odd_product;
    end
  end

  // Round to counts
  assign bin_even = even_q[23:8] + 16'(even_q[7]);
  assign bin_odd = odd_q[23:8] + 16'(odd_q[7]);

  // Check the seeds at every pixel start
  always @(posedge clk) begin
    if (rst_n && active && advance && pair_first) begin
      assert (seeds_ready);
    end
  end

endmodule
