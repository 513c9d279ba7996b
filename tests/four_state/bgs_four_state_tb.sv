`timescale 1ns/1ps
// Four-state reset check of the control outputs
module bgs_four_state_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real PCLK_PERIOD = 40.0;

  reg          clk = 1'b0;
  reg          rst_n = 1'bx;
  reg  [3:0]   ev_valid = 4'd0;
  reg  [15:0]  ev_pixel = 16'd0;
  reg  [23:0]  ev_bin = 24'd0;
  reg  [3:0]   ev_gate = 4'd0;
  reg          ev_row_end = 1'b0;
  reg  [5:0]   ev_row = 6'd0;
  wire         ev_ready;
  wire         hist_valid;
  reg          hist_ready = 1'b1;
  wire [127:0] hist_data;
  wire [5:0]   hist_row;
  wire         hist_last;
  reg          pclk = 1'b0;
  reg          presetn = 1'bx;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

  bgs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev_valid),
    .ev_pixel    (ev_pixel),
    .ev_bin      (ev_bin),
    .ev_gate     (ev_gate),
    .ev_row_end  (ev_row_end),
    .ev_row      (ev_row),
    .ev_ready    (ev_ready),
    .hist_valid  (hist_valid),
    .hist_ready  (hist_ready),
    .hist_data   (hist_data),
    .hist_row    (hist_row),
    .hist_last   (hist_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer failures = 0;
  integer core_checks = 0;
  integer apb_checks = 0;
  integer beats = 0;
  integer last_beats = 0;
  integer cycles = 0;
  reg     core_armed = 1'b0;
  reg     apb_armed = 1'b0;

  task fail(input [8*96-1:0] what);
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FOUR-STATE FAIL %0s at %0.3f ns", what, $realtime);
    end
  endtask

  // Run the clocks from time 0
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #7.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Arm the checks at the first edge of each clock with its reset asserted
  always @(posedge clk)
    if (rst_n === 1'b0)
      core_armed <= 1'b1;

  always @(posedge pclk)
    if (presetn === 1'b0)
      apb_armed <= 1'b1;

  // Check the core outputs at both clk edges and at every change
  always @(posedge clk or negedge clk or ev_ready or hist_valid or hist_last) begin
    #0.001;
    if (core_armed) begin
      core_checks = core_checks + 1;
      if (ev_ready !== 1'b0 && ev_ready !== 1'b1)
        fail("ev_ready is unknown");
      if (hist_valid !== 1'b0 && hist_valid !== 1'b1)
        fail("hist_valid is unknown");
      if (hist_last !== 1'b0 && hist_last !== 1'b1)
        fail("hist_last is unknown");
      if (hist_valid === 1'b1 && ((^hist_data) === 1'bx || (^hist_row) === 1'bx))
        fail("hist_data or hist_row is unknown while hist_valid is high");
    end
  end

  // Check the APB outputs at both pclk edges and at every change
  always @(posedge pclk or negedge pclk or apb_pready or apb_pslverr) begin
    #0.001;
    if (apb_armed) begin
      apb_checks = apb_checks + 1;
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
        fail("apb_pready is unknown");
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
        fail("apb_pslverr is unknown");
      if (apb_pready === 1'b1 && (^apb_prdata) === 1'bx)
        fail("apb_prdata is unknown with apb_pready");
    end
  end

  // Count the beats of the output
  always @(posedge clk) begin
    cycles = cycles + 1;
    if (hist_valid === 1'b1 && hist_ready === 1'b1) begin
      beats = beats + 1;
      if (hist_last === 1'b1)
        last_beats = last_beats + 1;
    end
  end

  // One APB transfer with wait states
  task apb_transfer(input write, input [11:0] addr, input [31:0] wdata, output [31:0] rdata, output err);
    integer waits;
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      waits = 0;
      @(negedge pclk);
      while (apb_pready !== 1'b1 && waits < 100) begin
        waits = waits + 1;
        @(negedge pclk);
      end
      rdata = apb_prdata;
      err = apb_pslverr;
      if (apb_pready !== 1'b1)
        fail("no apb_pready within 100 pclk cycles");
      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  integer count;
  reg [31:0] rdata;
  reg err;

  initial begin
    // Hold both resets from time 0 with the clocks running
    // Drive them from unknown to low 1 ps after time 0, so that every asynchronous reset
    // sees a falling edge before the first clock edge instead of racing it.
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("four_state: both resets asserted from time 0");
    #199.999;
    presetn = 1'b1;
    #53.0;
    rst_n = 1'b1;
    $display("four_state: presetn released at 200 ns, rst_n at 253 ns");

    // Enable accumulation over APB
    #400.0;
    apb_transfer(1'b1, 12'h004, 32'h1, rdata, err);
    if (err !== 1'b0)
      fail("the write of CTRL ended with apb_pslverr");
    $display("four_state: CTRL.ENABLE written at %0.3f ns", $realtime);

    // Wait for the clear, then send one row with a row end
    count = 0;
    while (ev_ready !== 1'b1 && count < 2000) begin
      @(negedge clk);
      count = count + 1;
    end
    if (ev_ready !== 1'b1)
      fail("ev_ready did not rise after the clear");
    $display("four_state: ev_ready high at %0.3f ns", $realtime);
    for (count = 0; count < 24; count = count + 1) begin
      @(negedge clk);
      ev_valid = 4'hF;
      ev_pixel = {4'(count), 4'(count + 3), 4'(count + 7), 4'(count + 11)};
      ev_bin = {6'(count * 5), 6'(count * 3), 6'(count), 6'(count * 7)};
      ev_gate = count[0] ? 4'b1010 : 4'b1111;
      ev_row_end = count == 23;
      ev_row = 6'd9;
    end
    @(negedge clk);
    ev_valid = 4'd0;
    ev_row_end = 1'b0;
    $display("four_state: 24 event beats and a row end offered");

    // Wait for the last beat of the row
    count = 0;
    while (last_beats == 0 && count < 3000) begin
      @(negedge clk);
      count = count + 1;
    end
    repeat (20)
      @(negedge clk);
    $display("four_state: %0d beats, %0d with hist_last, %0d clk cycles", beats, last_beats, cycles);
    if (beats != 512 || last_beats != 1)
      fail("the row did not leave as 512 beats with one hist_last");
    if (core_checks == 0 || apb_checks == 0)
      fail("the checks were never armed");
    $display("four_state: %0d checks of the clk outputs and %0d of the pclk outputs", core_checks, apb_checks);
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d checks failed", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000.0;
    fail("watchdog: the run did not end within 100 us");
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
