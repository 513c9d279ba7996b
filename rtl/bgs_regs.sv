// Configuration registers
module bgs_regs #(
  parameter int NUM_GENERATORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,
  input  logic        clear_done,
  input  logic        draining,
  input  logic        accepting,
  input  logic [5:0]  row,
  input  logic [31:0] row_count,
  output logic        enable,
  output logic [31:0] recip,
  output logic [15:0] shots
);

  localparam logic [9:0] ID_ADDR = 10'h000;
  localparam logic [9:0] CTRL_ADDR = 10'h001;
  localparam logic [9:0] STATUS_ADDR = 10'h002;
  localparam logic [9:0] RECIP_ADDR = 10'h003;
  localparam logic [9:0] SHOTS_ADDR = 10'h004;
  localparam logic [9:0] ROW_COUNT_ADDR = 10'h005;
  localparam logic [31:0] ID_VALUE = {16'h4247, 8'h01, 8'(NUM_GENERATORS)};

  logic        req_sync;
  logic        ack_q;
  logic        perform;
  logic [31:0] read_value;
  logic        read_only;
  logic        mapped;
  logic        error;
  logic        gate_enable;
  logic        gated_clk;
  logic        enable_q;
  logic [31:0] recip_q;
  logic [15:0] shots_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_err_q;

  // Synchronize the request
  bgs_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Perform once on the rising request, then hold the acknowledge until it falls
  assign perform = req_sync & ~ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  assign ack = ack_q;

  // Decode the address
  always_comb begin
    read_value = 32'd0;
    read_only = 1'b0;
    mapped = 1'b1;
    case (req_addr)
      ID_ADDR: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      CTRL_ADDR: begin
        read_value = {31'd0, enable_q};
      end
      STATUS_ADDR: begin
        read_value = {18'd0, row, 5'd0, accepting, draining, clear_done};
        read_only = 1'b1;
      end
      RECIP_ADDR: begin
        read_value = recip_q;
      end
      SHOTS_ADDR: begin
        read_value = {16'd0, shots_q};
      end
      ROW_COUNT_ADDR: begin
        read_value = row_count;
        read_only = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign error = ~mapped | (req_write & read_only);

  // Gate the register file
  // Keep the gate open in reset, because a simulation that starts with the reset already low resets a gated flop only at a clock edge.
  assign gate_enable = ~rst_n | perform;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Write the registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      recip_q <= 32'd0;
      shots_q <= 16'd0;
    end else if (perform && req_write && !error) begin
      if (req_addr == CTRL_ADDR) begin
        enable_q <= req_wdata[0];
      end
      if (req_addr == RECIP_ADDR) begin
        recip_q <= req_wdata;
      end
      if (req_addr == SHOTS_ADDR) begin
        shots_q <= req_wdata[15:0];
      end
    end
  end

  // Capture the response, which must hold while the acknowledge is high and through a core reset
  always_ff @(posedge gated_clk) begin
    if (perform) begin
      rsp_rdata_q <= req_write ? 32'd0 : read_value;
      rsp_err_q <= error;
    end
  end

  assign rsp_rdata = rsp_rdata_q;
  assign rsp_err = rsp_err_q;
  assign enable = enable_q;
  assign recip = recip_q;
  assign shots = shots_q;

endmodule
