// Pipelined recursion multiplier

module bgs_multiplier (
  input  logic        clk,
  input  logic        enable,
  input  logic        preset,
  input  logic [23:0] preset_value,
  input  logic [23:0] multiplicand,
  input  logic [22:0] multiplier,
  input  logic [24:0] multiplier_triple,
  output logic [23:0] product
);

  logic [11:0][24:0] row;
  logic [34:0]       low_sum;
  logic [34:0]       high_sum;
  logic [22:0]       low_sum_q;
  logic [34:0]       high_sum_q;
  logic [11:0]       low_unused;
  logic [10:0]       sum_unused;

  // Form radix-4 rows
  // Each bit pair of the multiplicand picks 0, 1, 2 or 3 times the multiplier.
  // The triple is precomputed because the multiplier holds for a whole pixel.
  always_comb begin
    for (int digit = 0; digit < 12; digit++) begin
      case (multiplicand[2 * digit +: 2])
        2'd0: row[digit] = '0;
        2'd1: row[digit] = {2'b00, multiplier};
        2'd2: row[digit] = {1'b0, multiplier, 1'b0};
        default: row[digit] = multiplier_triple;
      endcase
    end
  end

  // Sum the low and high six rows
  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int digit = 0; digit < 6; digit++) begin
      low_sum = low_sum + (35'(row[digit]) << (2 * digit));
      high_sum = high_sum + (35'(row[digit + 6]) << (2 * digit));
    end
  end

  // Register the half sums
  // The low 12 bits of the low half never reach the kept bits, so they are dropped.
  // A preset makes the next product equal preset_value.
  always_ff @(posedge clk) begin
    if (enable) begin
      if (preset) begin
        low_sum_q <= '0;
        high_sum_q <= {preset_value, 11'd0};
      end else begin
        low_sum_q <= low_sum[34:12];
        high_sum_q <= high_sum;
      end
    end
  end

  assign low_unused = low_sum[11:0];

  // Add the halves and drop 23 fraction bits
  assign {product, sum_unused} = high_sum_q + 35'(low_sum_q);

endmodule
