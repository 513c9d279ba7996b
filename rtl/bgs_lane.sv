// Histogram lane
module bgs_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ev_ready,
  input  logic         ev_valid,
  input  logic [3:0]   ev_pixel,
  input  logic [5:0]   ev_bin,
  input  logic         ev_gate,
  input  logic         drain_mode,
  input  logic         bank_rd_en,
  input  logic [8:0]   bank_rd_addr,
  input  logic         rd_load,
  output logic [31:0]  rd_data,
  input  logic         bank_clr_en,
  input  logic [8:0]   bank_clr_addr,
  input  logic         count_clear,
  output logic [255:0] counts
);

  logic             in_valid_q;
  logic [3:0]       in_pixel_q;
  logic [5:0]       in_bin_q;
  logic             in_gate_q;
  logic             bin_event;
  logic             ambient_event;
  logic [8:0]       event_addr;

  logic             port1_en;
  logic [8:0]       port1_addr;
  logic [31:0]      port1_data;
  logic             port0_en;
  logic [8:0]       port0_addr;
  logic [31:0]      port0_data;

  logic             read_valid_q;
  logic [8:0]       read_addr_q;
  logic             read_half_q;
  logic             inc_valid_q;
  logic [8:0]       inc_addr_q;
  logic             inc_half_q;
  logic             rd_capture;
  logic [31:0]      rd_data_q;

  logic             match_write_q;
  logic             match_hist1_q;
  logic             match_hist2_q;
  logic [31:0]      base_word;
  logic [15:0]      old_bin;
  logic [15:0]      new_bin;
  logic [31:0]      new_word;

  logic             write_valid_q;
  logic [8:0]       write_addr_q;
  logic [31:0]      write_word_q;
  logic             hist1_valid_q;
  logic [8:0]       hist1_addr_q;
  logic [31:0]      hist1_word_q;
  logic             hist2_valid_q;
  logic [31:0]      hist2_word_q;

  logic             gate_enable;
  logic             gated_clk;
  logic [15:0][15:0] count_q;
  logic [15:0]      ambient_old;
  logic [15:0]      ambient_new;

  // Register the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ev_valid & ev_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_pixel_q <= ev_pixel;
    in_bin_q <= ev_bin;
    in_gate_q <= ev_gate;
  end

  // Split by gate
  assign bin_event = in_valid_q & in_gate_q;
  assign ambient_event = in_valid_q & ~in_gate_q;
  assign event_addr = {in_pixel_q, in_bin_q[5:1]};

  // Share port 1 with the drain reads
  assign port1_en = drain_mode ? bank_rd_en : bin_event;
  assign port1_addr = drain_mode ? bank_rd_addr : event_addr;

  // Share port 0 with the clears, which win
  assign port0_en = bank_clr_en | write_valid_q;
  assign port0_addr = bank_clr_en ? bank_clr_addr : write_addr_q;
  assign port0_data = bank_clr_en ? 32'd0 : write_word_q;

  bgs_sram_512x32 u_bank (
    .clk     (clk),
    .rd_en   (port1_en),
    .rd_addr (port1_addr),
    .rd_data (port1_data),
    .wr_en   (port0_en),
    .wr_addr (port0_addr),
    .wr_data (port0_data)
  );

  // Track the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      inc_valid_q <= 1'b0;
    end else begin
      read_valid_q <= bin_event;
      inc_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= event_addr;
    read_half_q <= in_bin_q[0];
    inc_addr_q <= read_addr_q;
    inc_half_q <= read_half_q;
  end

  // Register the read data beside the macro
  assign rd_capture = drain_mode ? rd_load : read_valid_q;

  always_ff @(posedge clk) begin
    if (rd_capture) begin
      rd_data_q <= port1_data;
    end
  end

  assign rd_data = rd_data_q;

  // Compare word tags a cycle early
  // Compare against the stages that become the write register, hist1 and hist2 at the increment, so that registers drive the select and hist2 needs no address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_write_q <= 1'b0;
      match_hist1_q <= 1'b0;
      match_hist2_q <= 1'b0;
    end else begin
      match_write_q <= inc_valid_q && inc_addr_q == read_addr_q;
      match_hist1_q <= write_valid_q && write_addr_q == read_addr_q;
      match_hist2_q <= hist1_valid_q && hist1_addr_q == read_addr_q;
    end
  end

  // Forward the newest pending write of the word
  always_comb begin
    if (match_write_q) begin
      base_word = write_word_q;
    end else if (match_hist1_q) begin
      base_word = hist1_word_q;
    end else if (match_hist2_q) begin
      base_word = hist2_word_q;
    end else begin
      base_word = rd_data_q;
    end
  end

  // Increment one half with saturation
  assign old_bin = inc_half_q ? base_word[31:16] : base_word[15:0];
  assign new_bin = (&old_bin) ? old_bin : old_bin + 16'd1;
  assign new_word = inc_half_q ? {new_bin, base_word[15:0]} : {base_word[31:16], new_bin};

  // Gate the history and the counters
  // Keep the gate open in reset, because a simulation that starts with the reset already low resets a gated flop only at a clock edge.
  assign gate_enable = ~rst_n | inc_valid_q | write_valid_q | hist1_valid_q | hist2_valid_q | ambient_event | count_clear;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Shift the write register into the history
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      hist1_valid_q <= 1'b0;
      hist2_valid_q <= 1'b0;
    end else begin
      write_valid_q <= inc_valid_q;
      hist1_valid_q <= write_valid_q;
      hist2_valid_q <= hist1_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_addr_q <= inc_addr_q;
    write_word_q <= new_word;
    hist1_addr_q <= write_addr_q;
    hist1_word_q <= write_word_q;
    hist2_word_q <= hist1_word_q;
  end

  // Count out-of-gate events with one shared incrementer
  assign ambient_old = count_q[in_pixel_q];
  assign ambient_new = (&ambient_old) ? ambient_old : ambient_old + 16'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (count_clear) begin
      count_q <= '0;
    end else if (ambient_event) begin
      count_q[in_pixel_q] <= ambient_new;
    end
  end

  assign counts = count_q;

  // Check that no clear meets an update in flight, because the clear wins port 0 and the event would be lost.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(bank_clr_en && (bin_event || read_valid_q || inc_valid_q || write_valid_q)));
    end
  end

endmodule
