// Lane miter for the lost reset of match_write_q
module lane_reset_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       ev_ready,
  input logic       ev_valid,
  input logic [3:0] ev_pixel,
  input logic [5:0] ev_bin,
  input logic       ev_gate,
  input logic       drain_mode,
  input logic       bank_rd_en,
  input logic [8:0] bank_rd_addr,
  input logic       rd_load,
  input logic       bank_clr_en,
  input logic [8:0] bank_clr_addr,
  input logic       count_clear
);

  logic [31:0]  design_rd_data;
  logic [31:0]  mutant_rd_data;
  logic [255:0] design_counts;
  logic [255:0] mutant_counts;

  // Two copies of the lane, the second one mutated by the proof script
  bgs_lane #(
    .LANE (3)
  ) u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ev_ready      (ev_ready),
    .ev_valid      (ev_valid),
    .ev_pixel      (ev_pixel),
    .ev_bin        (ev_bin),
    .ev_gate       (ev_gate),
    .drain_mode    (drain_mode),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .rd_load       (rd_load),
    .rd_data       (design_rd_data),
    .bank_clr_en   (bank_clr_en),
    .bank_clr_addr (bank_clr_addr),
    .count_clear   (count_clear),
    .counts        (design_counts)
  );

  bgs_lane #(
    .LANE (3)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ev_ready      (ev_ready),
    .ev_valid      (ev_valid),
    .ev_pixel      (ev_pixel),
    .ev_bin        (ev_bin),
    .ev_gate       (ev_gate),
    .drain_mode    (drain_mode),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .rd_load       (rd_load),
    .rd_data       (mutant_rd_data),
    .bank_clr_en   (bank_clr_en),
    .bank_clr_addr (bank_clr_addr),
    .count_clear   (count_clear),
    .counts        (mutant_counts)
  );

  // Give both banks the same read word
  // This stands for one array behind both copies, which holds while every enabled write below agrees.
  always_comb begin
    assume (u_design.port1_data == u_mutant.port1_data);
  end

  // Compare the outputs and every pin that the bank acts on
  always_comb begin
    assert (design_rd_data == mutant_rd_data);
    assert (design_counts == mutant_counts);
    assert (u_design.port1_en == u_mutant.port1_en);
    if (u_design.port1_en) begin
      assert (u_design.port1_addr == u_mutant.port1_addr);
    end
    assert (u_design.port0_en == u_mutant.port0_en);
    if (u_design.port0_en) begin
      assert (u_design.port0_addr == u_mutant.port0_addr);
      assert (u_design.port0_data == u_mutant.port0_data);
    end
  end

endmodule
