// Second top beside top_tb: dumps the nets of the top and of each slice over one window
module power_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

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
      #((end_ns - start_ns) * 1ns);
      $dumpoff;
      $dumpflush;
      $display("POWER WINDOW %0.1f %0.1f", start_ns, end_ns);
    end
  end

endmodule
