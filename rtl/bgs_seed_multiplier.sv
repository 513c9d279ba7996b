// Digit-serial seed multiplier

module bgs_seed_multiplier (
  input  logic        clk,
  input  logic        first,
  input  logic [23:0] multiplicand,
  input  logic [5:0]  digit,
  output logic [23:0] product
);

  logic [23:0] accumulator_q;
  logic [23:0] carried;
  logic [24:0] sum;
  logic [4:0]  sum_unused;

  // Add one 24 x 6 row to the carried sum
  assign carried = first ? 24'd0 : accumulator_q;
  assign {sum, sum_unused} = 30'(carried) + multiplicand * digit;

  // Retire six bits a cycle
  // Shifting out the low bits at every digit keeps the floor exact.
  always_ff @(posedge clk) begin
    accumulator_q <= sum[24:1];
  end

  // Take the product at the fourth digit
  // That digit shifts by five, so the product is floor(a x b / 2^23).
  assign product = sum[23:0];

endmodule
