`timescale 1ns/1ps
// Gelnhausen-BGS activity dump
module bgs_power_tb;
  string path;
  int from_row_end;
  int to_row_end;
  int row_ends = 0;
  real start_ns;

  bgs_tb bench ();

  // Count accepted row ends at the ports
  // The bench drives at the falling edge and ev_ready changes after the
  // rising edge, so a sample 1 ns after the falling edge sees what the next
  // rising edge takes.
  always @(negedge bench.clk) begin
    #1;
    if (bench.rst_n === 1'b1 && bench.ev_ready === 1'b1 && bench.ev_row_end === 1'b1)
      row_ends++;
  end

  initial begin
    if ($value$plusargs("activity=%s", path)) begin
      if (!$value$plusargs("activity_from=%d", from_row_end))
        from_row_end = 1;
      if (!$value$plusargs("activity_to=%d", to_row_end))
        to_row_end = 6;

      // Open the window at the rising edge that takes the first row end
      wait (row_ends >= from_row_end);
      @(posedge bench.clk);
      start_ns = $realtime;
      $display("activity: dump of the block's nets and cell pins to %s from %0.3f ns, row end %0d", path, start_ns, from_row_end);
      $dumpfile(path);
      $dumpvars(2, bench.dut);

      // Close it at the rising edge that takes the last row end
      wait (row_ends >= to_row_end);
      @(posedge bench.clk);
      $dumpflush;
      $dumpoff;
      $display("ACTIVITY WINDOW %0.3f %0.3f ns, row ends %0d to %0d", start_ns, $realtime, from_row_end, to_row_end);
    end
  end
endmodule
