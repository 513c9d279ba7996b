// Row and clear control
module bgs_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_row_end,
  input  logic [5:0]  ev_row,
  input  logic        enable,
  output logic        ev_ready,
  output logic        init_clr_en,
  output logic [8:0]  init_clr_addr,
  output logic        clear_done,
  output logic        drain_start,
  output logic [5:0]  drain_row,
  output logic        draining,
  input  logic        drain_done,
  output logic        count_clear,
  output logic [31:0] row_count
);

  logic        clearing_q;
  logic [8:0]  clear_addr_q;
  logic        clear_done_q;
  logic        ev_ready_q;
  logic        row_end_accept;
  logic        draining_q;
  logic        draining_next;
  logic        last_clear;
  logic [4:0]  start_delay_q;
  logic [5:0]  drain_row_q;
  logic [31:0] row_count_q;

  // Clear all banks once after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b0;
      clear_addr_q <= 9'd0;
      clear_done_q <= 1'b0;
    end else if (clearing_q) begin
      clear_addr_q <= clear_addr_q + 9'd1;
      if (&clear_addr_q) begin
        clearing_q <= 1'b0;
        clear_done_q <= 1'b1;
      end
    end else if (!clear_done_q) begin
      clearing_q <= 1'b1;
    end
  end

  assign init_clr_en = clearing_q;
  assign init_clr_addr = clear_addr_q;
  assign clear_done = clear_done_q;

  // Hold off events from the row end to the last clear
  assign row_end_accept = ev_ready_q & ev_row_end;
  assign last_clear = draining_q & drain_done;
  assign draining_next = draining_q ? ~drain_done : row_end_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ready_q <= 1'b0;
      draining_q <= 1'b0;
    end else begin
      draining_q <= draining_next;
      if (ev_ready_q) begin
        ev_ready_q <= ~ev_row_end;
      end else begin
        ev_ready_q <= clear_done_q & enable & ~draining_next;
      end
    end
  end

  assign ev_ready = ev_ready_q;
  assign draining = draining_q;
  assign count_clear = last_clear;

  // Start the drain after the row's last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay_q <= 5'd0;
    end else begin
      start_delay_q <= {start_delay_q[3:0], row_end_accept};
    end
  end

  assign drain_start = start_delay_q[4];

  // Record the row and count the drained rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_row_q <= 6'd0;
      row_count_q <= 32'd0;
    end else begin
      if (row_end_accept) begin
        drain_row_q <= ev_row;
      end
      if (last_clear) begin
        row_count_q <= row_count_q + 32'd1;
      end
    end
  end

  assign drain_row = drain_row_q;
  assign row_count = row_count_q;

endmodule
