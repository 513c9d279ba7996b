// Generator seed unit

module bgs_seed_unit #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            shots,
  input  logic                   buffer_valid,
  input  logic [22:0]            buffer_p,
  input  logic [22:0]            buffer_q,
  output logic                   take,
  input  logic                   consume,
  output logic                   seeds_ready,
  output logic [23:0]            seed_even,
  output logic [23:0]            seed_odd,
  output logic [23:0]            preset_even,
  output logic [23:0]            preset_odd,
  output logic [LANES-1:0][22:0] seed_power
);

  logic              running_q;
  logic              half_q;
  logic [3:0]        count_q;
  logic              seeds_ready_q;
  logic              running_d;
  logic              half_d;
  logic [3:0]        count_d;
  logic              seeds_ready_d;
  logic              half_end;
  logic              last_digit;
  logic [1:0]        digit_index;
  logic [1:0]        local_index;
  logic [22:0]       p_q;
  logic [22:0]       q_q;
  logic [1:0][22:0]  power_q;
  logic [3:0][23:0]  background_q;
  logic [23:0]       shots_scaled;
  logic [23:0]       operand_a;
  logic [22:0]       operand_b;
  logic [23:0]       operand_b_wide;
  logic [5:0]        digit;
  logic [23:0]       product;

  // Decode the schedule
  // A run is two halves of three products, four digits each.
  assign digit_index = count_q[1:0];
  assign local_index = count_q[3:2];
  assign last_digit = running_q & (digit_index == 2'd3);
  assign half_end = running_q & (count_q == 4'd11);

  // Take p from the buffer
  // A new run waits until the held seeds are consumed at a pixel start.
  // With two lanes, lane B starts as soon as lane A ends and its p is buffered.
  generate
    if (LANES == 1) begin : g_take_one
      assign take = buffer_valid & ~running_q & (~seeds_ready_q | consume);
    end else begin : g_take_two
      assign take = buffer_valid & ((~running_q & ~half_q & (~seeds_ready_q | consume))
                                  | (~running_q & half_q)
                                  | (half_end & ~half_q));
    end
  endgenerate

  // Step the run
  always_comb begin
    running_d = running_q;
    half_d = half_q;
    count_d = count_q;
    seeds_ready_d = seeds_ready_q;
    if (consume) begin
      seeds_ready_d = 1'b0;
    end
    if (half_end) begin
      count_d = 4'd0;
      half_d = ~half_q;
      if (half_q) begin
        running_d = 1'b0;
        seeds_ready_d = 1'b1;
      end else if (LANES == 2) begin
        running_d = take;
      end
    end else if (running_q) begin
      count_d = count_q + 4'd1;
    end else if (take) begin
      running_d = 1'b1;
      count_d = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      half_q <= 1'b0;
      count_q <= 4'd0;
      seeds_ready_q <= 1'b0;
    end else begin
      running_q <= running_d;
      half_q <= half_d;
      count_q <= count_d;
      seeds_ready_q <= seeds_ready_d;
    end
  end

  // Load the operands
  always_ff @(posedge clk) begin
    if (take) begin
      p_q <= buffer_p;
      q_q <= buffer_q;
    end
  end

  // Select the operands of the current product
  // Scaling N by 2^8 turns floor(N x p / 2^15) into a product with 23 fraction bits.
  assign shots_scaled = {shots, 8'd0};

  generate
    if (LANES == 1) begin : g_operands_one
      logic [22:0] first_power;

      assign first_power = power_q[0];

      always_comb begin
        case ({half_q, local_index})
          3'b000: begin
            operand_a = {1'b0, q_q};
            operand_b = q_q;
          end
          3'b001: begin
            operand_a = shots_scaled;
            operand_b = p_q;
          end
          3'b010: begin
            operand_a = seed_even;
            operand_b = q_q;
          end
          3'b100: begin
            operand_a = {1'b0, first_power};
            operand_b = first_power;
          end
          3'b101: begin
            operand_a = seed_even;
            operand_b = first_power;
          end
          default: begin
            operand_a = seed_odd;
            operand_b = first_power;
          end
        endcase
      end
    end else begin : g_operands_two
      always_comb begin
        case (local_index)
          2'd0: begin
            operand_a = {1'b0, q_q};
            operand_b = q_q;
          end
          2'd1: begin
            operand_a = shots_scaled;
            operand_b = p_q;
          end
          default: begin
            operand_a = half_q ? preset_even : seed_even;
            operand_b = q_q;
          end
        endcase
      end
    end
  endgenerate

  // Select the multiplier digit
  assign operand_b_wide = {1'b0, operand_b};
  assign digit = 6'(operand_b_wide >> (6 * digit_index));

  bgs_seed_multiplier u_multiplier (
    .clk          (clk),
    .first        (~running_q | (digit_index == 2'd0)),
    .multiplicand (operand_a),
    .digit        (digit),
    .product      (product)
  );

  // Store each product in its slot
  // Local product 0 is a power of q, 1 and 2 are backgrounds.
  always_ff @(posedge clk) begin
    if (last_digit && local_index == 2'd0) begin
      power_q[half_q] <= product[22:0];
    end
    if (last_digit && local_index == 2'd1) begin
      background_q[{half_q, 1'b0}] <= product;
    end
    if (last_digit && local_index == 2'd2) begin
      background_q[{half_q, 1'b1}] <= product;
    end
  end

  // Present the seeds
  assign seeds_ready = seeds_ready_q;
  assign seed_even = background_q[0];
  assign seed_odd = background_q[1];
  assign preset_even = background_q[2];
  assign preset_odd = background_q[3];

  generate
    if (LANES == 1) begin : g_power_one
      assign seed_power[0] = power_q[1];
    end else begin : g_power_two
      assign seed_power = power_q;
    end
  endgenerate

endmodule
