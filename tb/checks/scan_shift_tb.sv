// Scan shift through every chain of a stitched netlist, slice or top (SCAN_SHIFT_TOP)
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 10.0;

`ifdef SCAN_SHIFT_TOP
  `include "dcr_top_ports.svh"
  localparam int unsigned INPUTS = 24;
  localparam int unsigned OUTPUTS = 72;
  wire [INPUTS-1:0] chain_in = {slice_scan_in, scan_in};
  wire [OUTPUTS-1:0] chain_out = {slice_scan_out, scan_out};

  task automatic apply(logic [31:0] bits);
    {slice_scan_in, scan_in} = bits[INPUTS-1:0];
  endtask

  dcr_top dut (.*);
`else
  `include "dcr_slice_ports.svh"
  localparam int unsigned INPUTS = 16;
  localparam int unsigned OUTPUTS = 16;
  wire [INPUTS-1:0] chain_in = scan_in;
  wire [OUTPUTS-1:0] chain_out = scan_out;

  task automatic apply(logic [31:0] bits);
    scan_in = bits[INPUTS-1:0];
  endtask

  dcr_slice dut (.*);
`endif

  always #(PERIOD / 2.0) clk = ~clk;

  // xorshift32, so that every simulator draws the same bits
  logic [31:0] state = 32'h2545_f491;

  function automatic logic [31:0] next(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Reset held off and scan enabled from the start. Each cycle the inputs
  // change a quarter period after the rising edge, and the outputs are
  // sampled one tenth of a period before the next one, after the falling
  // edge that moves SDFL flops.
  initial begin
    int unsigned cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    rst_n = 1'b1;
`ifdef SCAN_SHIFT_TOP
    cfg_rst_n = 1'b1;
`endif
    scan_en = 1'b1;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4.0);
      state = next(state);
      apply(state);
      #(PERIOD * 0.65);
      $display("SHIFT %0d %b %b", cycle, chain_in, chain_out);
    end
    $display("SCAN SHIFT END");
    $finish;
  end

endmodule
