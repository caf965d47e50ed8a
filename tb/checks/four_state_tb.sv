// Four-state reset check of a gate-level netlist, slice or top (FOUR_STATE_TOP)
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned RESET_CYCLES = 20;
  localparam int unsigned CHECK_CYCLES = 64;

  int unsigned unknown [string];
  string order [$];
  int unsigned samples = 0;

  function automatic void watch(string name, logic [63:0] value);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      order.push_back(name);
    end
    if ($isunknown(value))
      unknown[name]++;
  endfunction

`ifdef FOUR_STATE_TOP

  `include "dcr_top_ports.svh"

  // Memory side ready, no command or register access
  dcr_top dut (.*);

  initial begin
    m0_axi_awready = 1'b1;
    m0_axi_wready = 1'b1;
    m0_axi_arready = 1'b1;
    m1_axi_awready = 1'b1;
    m1_axi_wready = 1'b1;
    m1_axi_arready = 1'b1;
    bar_done_ready = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  end

  task automatic sample();
    watch("cfg_clk_phase", cfg_clk_phase);
    watch("bar_cmd_ready", bar_cmd_ready);
    watch("bar_done_valid", bar_done_valid);
    watch("bar_done_tag", bar_done_tag);
    watch("bar_done_error", bar_done_error);
    watch("m0_axi_awvalid", m0_axi_awvalid);
    watch("m0_axi_wvalid", m0_axi_wvalid);
    watch("m0_axi_bready", m0_axi_bready);
    watch("m0_axi_arvalid", m0_axi_arvalid);
    watch("m0_axi_rready", m0_axi_rready);
    watch("m1_axi_awvalid", m1_axi_awvalid);
    watch("m1_axi_wvalid", m1_axi_wvalid);
    watch("m1_axi_bready", m1_axi_bready);
    watch("m1_axi_arvalid", m1_axi_arvalid);
    watch("m1_axi_rready", m1_axi_rready);
    watch("s_axil_awready", s_axil_awready);
    watch("s_axil_wready", s_axil_wready);
    watch("s_axil_bvalid", s_axil_bvalid);
    watch("s_axil_arready", s_axil_arready);
    watch("s_axil_rvalid", s_axil_rvalid);
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

`else

  `include "dcr_slice_ports.svh"

  // Spine side idle: no beat, no credit returned
  dcr_slice dut (.*);

  task automatic sample();
    watch("in_credit", in_credit);
    watch("req_valid", req_valid);
    watch("out_valid", out_valid);
    watch("st_busy", st_busy);
    watch("st_done", st_done);
    watch("st_done_seq", st_done_seq);
    watch("st_error", st_error);
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
  endtask

`endif

  always #0.3545 clk = ~clk;

  // Reset from an unknown start, then sample after every rising edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    release_reset();
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      sample();
      samples++;
    end
    $display("FIGURE reset_cycles %0d", RESET_CYCLES);
    $display("FIGURE checked_cycles %0d", samples);
    foreach (order[i])
      $display("FIGURE unknown_cycles %s %0d", order[i], unknown[order[i]]);
    $display("FOUR STATE END");
    $finish;
  end

endmodule
