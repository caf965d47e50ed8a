// Second top beside top_tb: dumps the nets of the top and of each slice over one window
module power_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Rising edges at each slice's clock pin inside the window
  bit counting;
  int unsigned edges[4];

  always @(posedge top_tb.dut.u_slice_sw.clk) if (counting) edges[0]++;
  always @(posedge top_tb.dut.u_slice_nw.clk) if (counting) edges[1]++;
  always @(posedge top_tb.dut.u_slice_se.clk) if (counting) edges[2]++;
  always @(posedge top_tb.dut.u_slice_ne.clk) if (counting) edges[3]++;

  // Nets only, one level each: the cell models' own wires stay out of the dump.
  initial begin
    real start_ns;
    real end_ns;
    string file;
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("window_vcd=%s", file)) begin
      $dumpfile(file);
      #(start_ns * 1ns);
      $dumpvars(1, top_tb.dut);
      $dumpvars(1, top_tb.dut.u_slice_sw);
      $dumpvars(1, top_tb.dut.u_slice_nw);
      $dumpvars(1, top_tb.dut.u_slice_se);
      $dumpvars(1, top_tb.dut.u_slice_ne);
      counting = 1'b1;
      #((end_ns - start_ns) * 1ns);
      counting = 1'b0;
      $dumpoff;
      $dumpflush;
      $display("POWER WINDOW %0.1f %0.1f", start_ns, end_ns);
      $display("POWER SLICE CLOCK EDGES sw %0d nw %0d se %0d ne %0d",
               edges[0], edges[1], edges[2], edges[3]);
    end
  end

endmodule
