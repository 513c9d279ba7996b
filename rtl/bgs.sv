// Gelnhausen-BGS top
module bgs #(
  parameter int NUM_GENERATORS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   ev_valid,
  input  logic [15:0]  ev_pixel,
  input  logic [23:0]  ev_bin,
  input  logic [3:0]   ev_gate,
  input  logic         ev_row_end,
  input  logic [5:0]   ev_row,
  output logic         ev_ready,
  output logic         hist_valid,
  input  logic         hist_ready,
  output logic [127:0] hist_data,
  output logic [5:0]   hist_row,
  output logic         hist_last,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES_PER_GENERATOR = 4 / NUM_GENERATORS;

  logic                         core_rst_n;
  logic                         apb_rst_n;
  logic                         core_rst_n_pclk;

  logic                         enable;
  logic [31:0]                  recip;
  logic [15:0]                  shots;
  logic                         init_clr_en;
  logic [8:0]                   init_clr_addr;
  logic                         clear_done;
  logic                         drain_start;
  logic [5:0]                   drain_row;
  logic                         draining;
  logic                         drain_done;
  logic                         count_clear;
  logic [31:0]                  row_count;

  logic                         req;
  logic [9:0]                   req_addr;
  logic [31:0]                  req_wdata;
  logic                         req_write;
  logic                         ack;
  logic [31:0]                  rsp_rdata;
  logic                         rsp_err;

  logic                         drain_mode;
  logic                         bank_rd_en;
  logic [8:0]                   bank_rd_addr;
  logic                         rd_load;
  logic [127:0]                 rd_data;
  logic                         drain_clr_en;
  logic [8:0]                   drain_clr_addr;
  logic                         bank_clr_en;
  logic [8:0]                   bank_clr_addr;
  logic [1023:0]                counts;

  logic                         map_rd_en;
  logic [4:0]                   map_rd_word;
  logic [31:0]                  above_data;
  logic [31:0]                  below_data;
  logic                         map_wr_en;
  logic [4:0]                   map_wr_word;
  logic [31:0]                  map_wr_data;
  logic                         fetch_start;
  logic [5:0]                   fetch_column;
  logic                         sum_valid;
  logic [19:0]                  sum;

  logic [15:0]                  drain_shots;
  logic                         active;
  logic                         advance;
  logic                         pair_first;
  logic [NUM_GENERATORS-1:0]    p_valid;
  logic [NUM_GENERATORS-1:0]    p_ready;
  logic [22:0]                  p_raw;
  logic [22:0]                  q_raw;
  logic [NUM_GENERATORS-1:0]    seeds_ready;
  logic [NUM_GENERATORS*16-1:0] bin_even;
  logic [NUM_GENERATORS*16-1:0] bin_odd;

  // Reset synchronizers
  bgs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  bgs_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  bgs_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_pclk)
  );

  // Row control
  bgs_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ev_row_end    (ev_row_end),
    .ev_row        (ev_row),
    .enable        (enable),
    .ev_ready      (ev_ready),
    .init_clr_en   (init_clr_en),
    .init_clr_addr (init_clr_addr),
    .clear_done    (clear_done),
    .drain_start   (drain_start),
    .drain_row     (drain_row),
    .draining      (draining),
    .drain_done    (drain_done),
    .count_clear   (count_clear),
    .row_count     (row_count)
  );

  // Histogram lanes
  // The clear after reset and the drain's clears share port 0 of every bank.
  assign bank_clr_en = init_clr_en | drain_clr_en;
  assign bank_clr_addr = init_clr_en ? init_clr_addr : drain_clr_addr;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    bgs_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .ev_ready      (ev_ready),
      .ev_valid      (ev_valid[lane]),
      .ev_pixel      (ev_pixel[4*lane +: 4]),
      .ev_bin        (ev_bin[6*lane +: 6]),
      .ev_gate       (ev_gate[lane]),
      .drain_mode    (drain_mode),
      .bank_rd_en    (bank_rd_en),
      .bank_rd_addr  (bank_rd_addr),
      .rd_load       (rd_load),
      .rd_data       (rd_data[32*lane +: 32]),
      .bank_clr_en   (bank_clr_en),
      .bank_clr_addr (bank_clr_addr),
      .count_clear   (count_clear),
      .counts        (counts[256*lane +: 256])
    );
  end

  // Ambient map, box filter and probability
  bgs_ambient_map u_map (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .init_clr_en   (init_clr_en),
    .init_clr_addr (init_clr_addr),
    .wr_en         (map_wr_en),
    .wr_row        (drain_row),
    .wr_word       (map_wr_word),
    .wr_data       (map_wr_data),
    .rd_en         (map_rd_en),
    .rd_row        (drain_row),
    .rd_word       (map_rd_word),
    .above_data    (above_data),
    .below_data    (below_data)
  );

  bgs_box_filter u_filter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .row          (drain_row),
    .fetch_start  (fetch_start),
    .fetch_column (fetch_column),
    .counts       (counts),
    .map_rd_en    (map_rd_en),
    .map_rd_word  (map_rd_word),
    .above_data   (above_data),
    .below_data   (below_data),
    .map_wr_en    (map_wr_en),
    .map_wr_word  (map_wr_word),
    .map_wr_data  (map_wr_data),
    .sum_valid    (sum_valid),
    .sum          (sum)
  );

  bgs_prob #(
    .NUM_GENERATORS (NUM_GENERATORS)
  ) u_prob (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .drain_start  (drain_start),
    .recip        (recip),
    .p_ready      (p_ready),
    .fetch_start  (fetch_start),
    .fetch_column (fetch_column),
    .sum_valid    (sum_valid),
    .sum          (sum),
    .p_valid      (p_valid),
    .p_raw        (p_raw),
    .q_raw        (q_raw)
  );

  // Background generators
  for (genvar gen = 0; gen < NUM_GENERATORS; gen++) begin : g_gen
    bgs_generator #(
      .LANES (LANES_PER_GENERATOR)
    ) u_generator (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .active      (active),
      .shots       (drain_shots),
      .p_valid     (p_valid[gen]),
      .p_ready     (p_ready[gen]),
      .p_raw       (p_raw),
      .q_raw       (q_raw),
      .seeds_ready (seeds_ready[gen]),
      .advance     (advance),
      .pair_first  (pair_first),
      .bin_even    (bin_even[16*gen +: 16]),
      .bin_odd     (bin_odd[16*gen +: 16])
    );
  end

  // Drain and output
  bgs_drain #(
    .NUM_GENERATORS (NUM_GENERATORS)
  ) u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .drain_start   (drain_start),
    .drain_row     (drain_row),
    .drain_done    (drain_done),
    .shots         (shots),
    .drain_shots   (drain_shots),
    .active        (active),
    .advance       (advance),
    .pair_first    (pair_first),
    .seeds_ready   (seeds_ready),
    .bin_even      (bin_even),
    .bin_odd       (bin_odd),
    .drain_mode    (drain_mode),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .rd_load       (rd_load),
    .rd_data       (rd_data),
    .bank_clr_en   (drain_clr_en),
    .bank_clr_addr (drain_clr_addr),
    .hist_valid    (hist_valid),
    .hist_ready    (hist_ready),
    .hist_data     (hist_data),
    .hist_row      (hist_row),
    .hist_last     (hist_last)
  );

  // Configuration
  bgs_apb_bridge u_bridge (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_n_pclk (core_rst_n_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_write       (req_write),
    .ack             (ack),
    .rsp_rdata       (rsp_rdata),
    .rsp_err         (rsp_err)
  );

  bgs_regs #(
    .NUM_GENERATORS (NUM_GENERATORS)
  ) u_regs (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .req        (req),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .ack        (ack),
    .rsp_rdata  (rsp_rdata),
    .rsp_err    (rsp_err),
    .clear_done (clear_done),
    .draining   (draining),
    .accepting  (ev_ready),
    .row        (drain_row),
    .row_count  (row_count),
    .enable     (enable),
    .recip      (recip),
    .shots      (shots)
  );

  // Tie off the scan outputs until the flow stitches the chains
  assign scan_out = 8'd0;

endmodule
