// APB bridge into the core
module bgs_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  logic        core_running;
  logic        ack_sync;
  logic        idle;
  logic        waiting;
  logic        access;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        req_q;
  logic [9:0]  req_addr_q;
  logic [31:0] req_wdata_q;
  logic        req_write_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // Synchronize the core's reset level
  bgs_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_level (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n_pclk),
    .q     (core_running)
  );

  // Synchronize the acknowledge
  // Reset it high, so that after a bridge reset no access starts until the real level and the core's reset level have both passed their synchronizers.
  bgs_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Start in either phase, answer in the access phase
  assign idle = ~req_q & ~ack_sync;
  assign waiting = apb_psel & ~pready_q;
  assign access = apb_psel & apb_penable;
  assign start = idle & waiting & core_running;
  assign refuse = idle & waiting & access & ~core_running;
  assign finish = req_q & access & (ack_sync | ~core_running);

  // Raise the request and answer the transfer
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      // Drop the request whenever the core is in reset, with or without an
      // access phase. A request left by the master would otherwise survive
      // the reset and be performed again when the core leaves it.
      if (start) begin
        req_q <= 1'b1;
      end else if (finish || !core_running) begin
        req_q <= 1'b0;
      end
      pready_q <= finish | refuse;
      pslverr_q <= refuse | (finish & (rsp_err | ~core_running));
      prdata_q <= (finish && core_running) ? rsp_rdata : 32'd0;
    end
  end

  // Hold the access for the core
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr_q <= apb_paddr[11:2];
      req_wdata_q <= apb_pwdata;
      req_write_q <= apb_pwrite;
    end
  end

  assign req = req_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;
  assign req_write = req_write_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
