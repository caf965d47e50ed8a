// Unit bench of the spine with stand-in slices: command checks, job messages,
// done counting and order, AXI4 arbitration, registers and resets
`timescale 1ps/1ps
import dcr_top_unit_pkg::*;

module dcr_top_unit_tb;

  // ports
  logic         clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         cfg_clk_phase;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [15:0]  slice_scan_in;
  logic [63:0]  slice_scan_out;
  logic         bar_cmd_valid;
  logic         bar_cmd_ready;
  logic [127:0] bar_cmd_data;
  logic         bar_done_valid;
  logic         bar_done_ready;
  logic [15:0]  bar_done_tag;
  logic         bar_done_error;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [3:0] m0_axi_awid;
  logic [39:0] m0_axi_awaddr;
  logic [7:0] m0_axi_awlen;
  logic [2:0] m0_axi_awsize;
  logic [1:0] m0_axi_awburst;
  logic m0_axi_awlock;
  logic [3:0] m0_axi_awcache;
  logic [2:0] m0_axi_awprot;
  logic m0_axi_awvalid;
  logic m0_axi_awready;
  logic [255:0] m0_axi_wdata;
  logic [31:0] m0_axi_wstrb;
  logic m0_axi_wlast;
  logic m0_axi_wvalid;
  logic m0_axi_wready;
  logic [3:0] m0_axi_bid;
  logic [1:0] m0_axi_bresp;
  logic m0_axi_bvalid;
  logic m0_axi_bready;
  logic [3:0] m0_axi_arid;
  logic [39:0] m0_axi_araddr;
  logic [7:0] m0_axi_arlen;
  logic [2:0] m0_axi_arsize;
  logic [1:0] m0_axi_arburst;
  logic m0_axi_arlock;
  logic [3:0] m0_axi_arcache;
  logic [2:0] m0_axi_arprot;
  logic m0_axi_arvalid;
  logic m0_axi_arready;
  logic [3:0] m0_axi_rid;
  logic [255:0] m0_axi_rdata;
  logic [1:0] m0_axi_rresp;
  logic m0_axi_rlast;
  logic m0_axi_rvalid;
  logic m0_axi_rready;
  logic [3:0] m1_axi_awid;
  logic [39:0] m1_axi_awaddr;
  logic [7:0] m1_axi_awlen;
  logic [2:0] m1_axi_awsize;
  logic [1:0] m1_axi_awburst;
  logic m1_axi_awlock;
  logic [3:0] m1_axi_awcache;
  logic [2:0] m1_axi_awprot;
  logic m1_axi_awvalid;
  logic m1_axi_awready;
  logic [255:0] m1_axi_wdata;
  logic [31:0] m1_axi_wstrb;
  logic m1_axi_wlast;
  logic m1_axi_wvalid;
  logic m1_axi_wready;
  logic [3:0] m1_axi_bid;
  logic [1:0] m1_axi_bresp;
  logic m1_axi_bvalid;
  logic m1_axi_bready;
  logic [3:0] m1_axi_arid;
  logic [39:0] m1_axi_araddr;
  logic [7:0] m1_axi_arlen;
  logic [2:0] m1_axi_arsize;
  logic [1:0] m1_axi_arburst;
  logic m1_axi_arlock;
  logic [3:0] m1_axi_arcache;
  logic [2:0] m1_axi_arprot;
  logic m1_axi_arvalid;
  logic m1_axi_arready;
  logic [3:0] m1_axi_rid;
  logic [255:0] m1_axi_rdata;
  logic [1:0] m1_axi_rresp;
  logic m1_axi_rlast;
  logic m1_axi_rvalid;
  logic m1_axi_rready;

  dcr_top dut (.*);

  dcr_top_unit_memory #(.PORT(0)) u_memory0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .awid     (m0_axi_awid),
    .awaddr   (m0_axi_awaddr),
    .awlen    (m0_axi_awlen),
    .awsize   (m0_axi_awsize),
    .awburst  (m0_axi_awburst),
    .awlock   (m0_axi_awlock),
    .awcache  (m0_axi_awcache),
    .awprot   (m0_axi_awprot),
    .awvalid  (m0_axi_awvalid),
    .awready  (m0_axi_awready),
    .wdata    (m0_axi_wdata),
    .wstrb    (m0_axi_wstrb),
    .wlast    (m0_axi_wlast),
    .wvalid   (m0_axi_wvalid),
    .wready   (m0_axi_wready),
    .bid      (m0_axi_bid),
    .bresp    (m0_axi_bresp),
    .bvalid   (m0_axi_bvalid),
    .bready   (m0_axi_bready),
    .arid     (m0_axi_arid),
    .araddr   (m0_axi_araddr),
    .arlen    (m0_axi_arlen),
    .arsize   (m0_axi_arsize),
    .arburst  (m0_axi_arburst),
    .arlock   (m0_axi_arlock),
    .arcache  (m0_axi_arcache),
    .arprot   (m0_axi_arprot),
    .arvalid  (m0_axi_arvalid),
    .arready  (m0_axi_arready),
    .rid      (m0_axi_rid),
    .rdata    (m0_axi_rdata),
    .rresp    (m0_axi_rresp),
    .rlast    (m0_axi_rlast),
    .rvalid   (m0_axi_rvalid),
    .rready   (m0_axi_rready)
  );

  dcr_top_unit_memory #(.PORT(1)) u_memory1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .awid     (m1_axi_awid),
    .awaddr   (m1_axi_awaddr),
    .awlen    (m1_axi_awlen),
    .awsize   (m1_axi_awsize),
    .awburst  (m1_axi_awburst),
    .awlock   (m1_axi_awlock),
    .awcache  (m1_axi_awcache),
    .awprot   (m1_axi_awprot),
    .awvalid  (m1_axi_awvalid),
    .awready  (m1_axi_awready),
    .wdata    (m1_axi_wdata),
    .wstrb    (m1_axi_wstrb),
    .wlast    (m1_axi_wlast),
    .wvalid   (m1_axi_wvalid),
    .wready   (m1_axi_wready),
    .bid      (m1_axi_bid),
    .bresp    (m1_axi_bresp),
    .bvalid   (m1_axi_bvalid),
    .bready   (m1_axi_bready),
    .arid     (m1_axi_arid),
    .araddr   (m1_axi_araddr),
    .arlen    (m1_axi_arlen),
    .arsize   (m1_axi_arsize),
    .arburst  (m1_axi_arburst),
    .arlock   (m1_axi_arlock),
    .arcache  (m1_axi_arcache),
    .arprot   (m1_axi_arprot),
    .arvalid  (m1_axi_arvalid),
    .arready  (m1_axi_arready),
    .rid      (m1_axi_rid),
    .rdata    (m1_axi_rdata),
    .rresp    (m1_axi_rresp),
    .rlast    (m1_axi_rlast),
    .rvalid   (m1_axi_rvalid),
    .rready   (m1_axi_rready)
  );

  // clock, 709 ps
  initial begin
    clk = 1'b0;
    forever begin
      #355;
      clk = 1'b1;
      #354;
      clk = 1'b0;
    end
  end

  // bench state
  typedef struct {
    logic [39:0] tile;
    logic [39:0] dmeta;
    logic [39:0] cmeta;
    logic [23:0] clear;
    bit          valid;
  } desc_t;

  typedef struct {
    logic [15:0] tag;
    bit          error;
  } done_t;

  desc_t        shadow[4];
  done_t        expect_done[$];
  logic [255:0] expect_job[4][$];
  int           barriers;
  int           checks;
  longint       cycle;

  always @(posedge clk) begin
    cycle++;
  end

  // ------------------------------------------------------------ models

  function automatic bit overlaps(longint a0, longint a1, longint b0, longint b1);
    return (a0 < b1) && (b0 < a1);
  endfunction

  function automatic bit fault_model(desc_t d, longint first, longint count);
    longint last;
    longint g0;
    longint g1;
    longint t0;
    longint t1;
    longint d0;
    longint d1;
    longint c0;
    longint c1;
    longint top;
    top = longint'(1) << 40;
    if (count == 0 || !d.valid || first + count > (longint'(1) << 24)) begin
      return 1;
    end
    last = first + count - 1;
    g0 = first / 64;
    g1 = last / 64;
    t0 = longint'(d.tile) + 256 * first;
    t1 = longint'(d.tile) + 256 * (last + 1);
    d0 = longint'(d.dmeta) + 32 * g0;
    d1 = longint'(d.dmeta) + 32 * (g1 + 1);
    c0 = longint'(d.cmeta) + 64 * g0;
    c1 = longint'(d.cmeta) + 64 * (g1 + 1);
    if (t1 > top || d1 > top || c1 > top) begin
      return 1;
    end
    return overlaps(t0, t1, d0, d1) || overlaps(t0, t1, c0, c1) || overlaps(d0, d1, c0, c1);
  endfunction

  function automatic logic [255:0] job_model(desc_t d, int s, longint first, longint count, bit seq);
    logic [255:0] job;
    longint last;
    longint g0;
    longint g1;
    longint fg;
    longint lg;
    last = first + count - 1;
    g0 = first / 64;
    g1 = last / 64;
    fg = g0 + ((longint'(s) - g0) % 4 + 4) % 4;
    lg = g1 - ((g1 - longint'(s)) % 4 + 4) % 4;
    job = '0;
    job[31:0] = d.tile[39:8];
    job[66:32] = d.dmeta[39:5];
    job[100:67] = d.cmeta[39:6];
    job[124:101] = d.clear;
    job[125] = seq;
    job[126] = (fg > lg);
    job[151:128] = 24'(first);
    job[175:152] = 24'(last);
    if (fg <= lg) begin
      job[193:176] = 18'(fg);
      job[211:194] = 18'(lg);
    end
    return job;
  endfunction

  // job messages at the slice pins; group fields of an empty job are free
  for (genvar s = 0; s < 4; s++) begin : g_job_monitor
    always @(posedge dut.slice_clk[s]) begin
      if (dut.slice_rst_n[s] && dut.slice_in_valid[s] && dut.slice_in_kind[s] == 2'd0) begin
        logic [255:0] seen;
        logic [255:0] want;
        seen = dut.slice_in_data[s];
        if (expect_job[s].size() == 0) begin
          fail($sformatf("slice %0d: job message not expected", s));
        end else begin
          want = expect_job[s].pop_front();
          if (want[126]) begin
            seen[211:176] = '0;
          end
          checks++;
          if (seen != want) begin
            fail($sformatf("slice %0d: job message %h, expected %h", s, seen, want));
          end
        end
      end
    end
  end

  // completions in queue order
  always @(posedge clk) begin
    if (bar_done_valid && bar_done_ready) begin
      if (expect_done.size() == 0) begin
        fail($sformatf("completion of tag %h not expected", bar_done_tag));
      end else begin
        done_t want;
        want = expect_done.pop_front();
        checks++;
        if (bar_done_tag != want.tag || bar_done_error != want.error) begin
          fail($sformatf("completion tag %h error %0d, expected tag %h error %0d", bar_done_tag, bar_done_error, want.tag, want.error));
        end
        if (dut.slice_st_busy != 4'd0) begin
          fail($sformatf("completion of tag %h while a slice is busy", bar_done_tag));
        end
      end
    end
  end

  // cfg_clk_phase toggles every cycle unless both resets are asserted
  bit phase_hold;
  bit phase_expect;
  bit phase_known;

  always @(posedge clk) begin
    phase_hold = !dut.u_clocks.core_rst_n && !dut.u_clocks.cfg_rst_n_core;
    phase_expect = phase_hold ? 1'b0 : !cfg_clk_phase;
  end

  always @(negedge clk) begin
    if (phase_known && cfg_clk_phase != phase_expect) begin
      fail("cfg_clk_phase lost its rate or phase");
    end
    phase_known = (cfg_clk_phase === 1'b0 || cfg_clk_phase === 1'b1);
  end

  // -------------------------------------------------------------- tasks

  task automatic wait_cfg_start();
    do begin
      @(negedge clk);
    end while (cfg_clk_phase != 1'b0);
  endtask

  task automatic wait_cfg_edge();
    do begin
      @(negedge clk);
    end while (cfg_clk_phase != 1'b1);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    wait_cfg_start();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      wait_cfg_edge();
      if (s_axil_awready != s_axil_wready) begin
        fail("AWREADY and WREADY apart");
      end
    end while (!(s_axil_awready && s_axil_wready));
    wait_cfg_start();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!s_axil_bvalid) begin
      fail("BVALID not in the cycle after the write");
    end
    s_axil_bready = 1'b1;
    wait_cfg_edge();
    wait_cfg_start();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    wait_cfg_start();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    do begin
      wait_cfg_edge();
    end while (!s_axil_arready);
    wait_cfg_start();
    s_axil_arvalid = 1'b0;
    if (!s_axil_rvalid) begin
      fail("RVALID not in the cycle after the read");
    end
    data = s_axil_rdata;
    s_axil_rready = 1'b1;
    wait_cfg_edge();
    wait_cfg_start();
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    axil_read(addr, data);
    checks++;
    if (data != want) begin
      fail($sformatf("register %h read %h, expected %h", addr, data, want));
    end
  endtask

  task automatic set_desc(input int d, input logic [39:0] tile, input logic [39:0] dmeta, input logic [39:0] cmeta, input logic [23:0] clear, input bit valid);
    logic [11:0] base;
    base = 12'h100 + 12'(32 * d);
    axil_write(base + 12'h1C, 32'd0, 4'hF);
    axil_write(base + 12'h00, tile[31:0], 4'hF);
    axil_write(base + 12'h04, {24'd0, tile[39:32]}, 4'hF);
    axil_write(base + 12'h08, dmeta[31:0], 4'hF);
    axil_write(base + 12'h0C, {24'd0, dmeta[39:32]}, 4'hF);
    axil_write(base + 12'h10, cmeta[31:0], 4'hF);
    axil_write(base + 12'h14, {24'd0, cmeta[39:32]}, 4'hF);
    axil_write(base + 12'h18, {8'd0, clear}, 4'hF);
    axil_write(base + 12'h1C, {31'd0, valid}, 4'hF);
    shadow[d] = '{tile: {tile[39:8], 8'd0}, dmeta: {dmeta[39:5], 5'd0}, cmeta: {cmeta[39:6], 6'd0}, clear: clear, valid: valid};
  endtask

  // drives one command and books what it must produce
  task automatic send_command(input logic [15:0] tag, input int d, input longint first, input longint count, input int error);
    bit fault;
    bit seq;
    fault = fault_model(shadow[d], first, count);
    seq = barriers[0];
    barriers++;
    if (!fault) begin
      for (int s = 0; s < 4; s++) begin
        expect_job[s].push_back(job_model(shadow[d], s, first, count, seq));
      end
    end
    expect_done.push_back('{tag, fault || (error != 0)});
    @(negedge clk);
    bar_cmd_data = {40'd0, 24'(count), 8'd0, 24'(first), 14'd0, 2'(d), tag};
    bar_cmd_valid = 1'b1;
    while (!bar_cmd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    bar_cmd_valid = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while (expect_done.size() != 0 && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (expect_done.size() != 0) begin
      fail($sformatf("%0d completions missing", expect_done.size()));
      expect_done.delete();
    end
    for (int s = 0; s < 4; s++) begin
      if (expect_job[s].size() != 0) begin
        fail($sformatf("slice %0d: %0d job messages missing", s, expect_job[s].size()));
        expect_job[s].delete();
      end
    end
  endtask

  function automatic int accesses();
    return ar_count[0] + aw_count[0] + ar_count[1] + aw_count[1];
  endfunction

  // handshake outputs that a reset must drop at once
  task automatic check_core_outputs_low(input string when);
    checks++;
    if (bar_cmd_ready || bar_done_valid || m0_axi_awvalid || m0_axi_wvalid || m0_axi_arvalid || m0_axi_bready || m0_axi_rready || m1_axi_awvalid || m1_axi_wvalid || m1_axi_arvalid || m1_axi_bready || m1_axi_rready) begin
      fail($sformatf("handshake output high %s", when));
    end
  endtask

  task automatic check_cfg_outputs_low(input string when);
    checks++;
    if (bar_cmd_ready || s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
      fail($sformatf("register port or command ready high %s", when));
    end
  endtask

  function automatic bit outputs_known();
    return !$isunknown({bar_cmd_ready, bar_done_valid, cfg_clk_phase, m0_axi_awvalid, m0_axi_wvalid, m0_axi_arvalid, m0_axi_bready, m0_axi_rready, m1_axi_awvalid, m1_axi_wvalid, m1_axi_arvalid, m1_axi_bready, m1_axi_rready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid});
  endfunction

  // ------------------------------------------------------------ sequence

  initial begin
    logic [31:0] data;
    int accesses_before;
    longint start;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    slice_scan_in = '0;
    bar_cmd_valid = 1'b0;
    bar_cmd_data = '0;
    bar_done_ready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    barriers = 0;
    checks = 0;
    cycle = 0;

    // both resets
    repeat (20) @(negedge clk);
    check_core_outputs_low("in reset");
    check_cfg_outputs_low("in reset");
    checks++;
    if (!outputs_known()) begin
      fail("unknown handshake output in reset");
    end
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    checks++;
    if (!outputs_known()) begin
      fail("unknown handshake output after reset");
    end

    // registers
    $display("registers");
    expect_read(12'h000, 32'h4443_5201);
    expect_read(12'h004, 32'd0);
    expect_read(12'h008, 32'd0);
    expect_read(12'h00C, 32'd0);
    expect_read(12'h010, 32'd0);
    expect_read(12'h180, 32'd0);
    expect_read(12'hFFC, 32'd0);
    axil_write(12'h100, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h100, 32'hFFFF_FF00);
    axil_write(12'h100, 32'h0000_0000, 4'h4);
    expect_read(12'h100, 32'hFF00_FF00);
    axil_write(12'h104, 32'hFFFF_FFFF, 4'hE);
    expect_read(12'h104, 32'h0000_0000);
    axil_write(12'h104, 32'hFFFF_FFAB, 4'h1);
    expect_read(12'h104, 32'h0000_00AB);
    axil_write(12'h148, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h148, 32'hFFFF_FFE0);
    axil_write(12'h170, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h170, 32'hFFFF_FFC0);
    axil_write(12'h178, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h178, 32'h00FF_FFFF);
    axil_write(12'h13C, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h13C, 32'h0000_0001);
    axil_write(12'h008, 32'h1234_5678, 4'hF);
    expect_read(12'h008, 32'd0);
    axil_write(12'h200, 32'h1234_5678, 4'hF);
    expect_read(12'h200, 32'd0);

    // descriptors for the runs
    set_desc(0, 40'h10_0000_0000, 40'h20_0000_0000, 40'h30_0000_0000, 24'h12_3456, 1);
    set_desc(1, 40'h01_0000_0000, 40'h02_0000_0000, 40'h03_0000_0000, 24'hAB_CDEF, 1);
    set_desc(2, 40'h04_0000_0000, 40'h05_0000_0000, 40'h06_0000_0000, 24'h00_0001, 1);
    set_desc(3, 40'h07_0000_0000, 40'h08_0000_0000, 40'h09_0000_0000, 24'h00_0002, 0);
    expect_read(12'h11C, 32'd1);
    expect_read(12'h104, 32'h0000_0010);
    expect_read(12'h17C, 32'd0);

    // job messages, done counting and queue order
    $display("barriers");
    send_command(16'h0001, 0, 0, 1, 0);
    wait_idle(5000);
    send_command(16'h0002, 0, 60, 10, 0);
    send_command(16'h0003, 1, 64, 64, 0);
    send_command(16'h0004, 2, 5, 192, 0);
    wait_idle(20000);
    send_command(16'h0010, 0, 1000, 700, 0);
    send_command(16'h0011, 3, 0, 10, 0);
    send_command(16'h0012, 1, 7, 1, 0);
    send_command(16'h0013, 0, 0, 0, 0);
    checks++;
    if (bar_cmd_ready) begin
      fail("BAR_CMD_READY with four commands queued");
    end
    // the first barrier has its jobs out well before its 700 tiles are done
    repeat (20) @(negedge clk);
    expect_read(12'h004, 32'h0000_0104);
    wait_idle(40000);
    expect_read(12'h004, 32'd0);
    expect_read(12'h008, 32'd8);
    expect_read(12'h00C, 32'd2);

    // completion held until taken
    bar_done_ready = 1'b0;
    send_command(16'h0020, 3, 0, 1, 0);
    send_command(16'h0021, 0, 100, 3, 0);
    repeat (200) @(negedge clk);
    checks++;
    if (!bar_done_valid || bar_done_tag != 16'h0020) begin
      fail("completion not held");
    end
    bar_done_ready = 1'b1;
    wait_idle(5000);

    // the command keeps the descriptor copied at accept
    send_command(16'h0030, 1, 300, 40, 0);
    axil_write(12'h13C, 32'd0, 4'hF);
    axil_write(12'h120, 32'h5555_5500, 4'hF);
    wait_idle(10000);
    set_desc(1, 40'h01_0000_0000, 40'h02_0000_0000, 40'h03_0000_0000, 24'hAB_CDEF, 1);

    // memory errors mark the barrier
    error_low = longint'(40'h10_0000_0000) + 256 * 70;
    error_high = error_low + 32;
    send_command(16'h0040, 0, 64, 64, 1);
    send_command(16'h0041, 0, 128, 64, 0);
    wait_idle(20000);
    error_low = longint'(40'h30_0000_0000) + 64 * 2;
    error_high = error_low + 64;
    send_command(16'h0042, 0, 64, 256, 1);
    wait_idle(20000);
    error_low = -1;
    error_high = -1;

    // command checks, no access for a fault
    $display("command checks");
    accesses_before = accesses();
    send_command(16'h0100, 0, 16777216 - 10, 11, 0);
    send_command(16'h0101, 0, 2, 16777215, 0);
    send_command(16'h0102, 3, 5, 5, 0);
    send_command(16'h0103, 0, 5, 0, 0);
    wait_idle(5000);
    checks++;
    if (accesses() != accesses_before) begin
      fail("a faulted command reached memory");
    end
    send_command(16'h0104, 0, 16777216 - 10, 10, 0);
    wait_idle(5000);

    set_desc(2, 40'(41'h100_0000_0000 - 256 * 64), 40'h05_0000_0000, 40'h06_0000_0000, 24'd0, 1);
    send_command(16'h0110, 2, 0, 64, 0);
    send_command(16'h0111, 2, 0, 65, 0);
    send_command(16'h0112, 2, 1, 64, 0);
    wait_idle(10000);
    set_desc(2, 40'h04_0000_0000, 40'(41'h100_0000_0000 - 32), 40'h06_0000_0000, 24'd0, 1);
    send_command(16'h0113, 2, 0, 64, 0);
    send_command(16'h0114, 2, 63, 2, 0);
    wait_idle(10000);
    set_desc(2, 40'h04_0000_0000, 40'h05_0000_0000, 40'(41'h100_0000_0000 - 64), 24'd0, 1);
    send_command(16'h0115, 2, 0, 64, 0);
    send_command(16'h0116, 2, 64, 1, 0);
    wait_idle(10000);

    // overlaps, and regions that only touch
    set_desc(2, 40'h00_1000_0000, 40'h00_1000_0000 + 16384 - 32, 40'h00_2000_0000, 24'd0, 1);
    send_command(16'h0120, 2, 0, 64, 0);
    send_command(16'h0121, 2, 0, 63, 0);
    wait_idle(10000);
    set_desc(2, 40'h00_1000_0000, 40'h00_1000_0000 + 16384, 40'h00_2000_0000, 24'd0, 1);
    send_command(16'h0122, 2, 0, 64, 0);
    wait_idle(10000);
    set_desc(2, 40'h00_1000_0000, 40'h00_3000_0000, 40'h00_1000_0000 - 64, 24'd0, 1);
    send_command(16'h0123, 2, 0, 64, 0);
    send_command(16'h0124, 2, 64, 64, 0);
    wait_idle(10000);
    set_desc(2, 40'h00_1000_0000, 40'h00_3000_0040, 40'h00_3000_0000, 24'd0, 1);
    send_command(16'h0125, 2, 0, 64, 0);
    wait_idle(10000);
    set_desc(2, 40'h00_1000_0000, 40'h00_3000_0020, 40'h00_3000_0000, 24'd0, 1);
    send_command(16'h0126, 2, 0, 64, 0);
    wait_idle(10000);
    set_desc(2, 40'h00_1000_0000, 40'h00_3000_0000, 40'h00_3000_0020 + 32, 24'd0, 1);
    send_command(16'h0127, 2, 0, 64, 0);
    wait_idle(10000);

    // random commands near the limits
    for (int i = 0; i < 48; i++) begin
      longint first;
      longint count;
      longint center;
      logic [39:0] tile;
      logic [39:0] dmeta;
      logic [39:0] cmeta;
      center = (i % 3 == 0) ? (longint'(1) << 40) - longint'(65536) : longint'($urandom_range(1, 255)) << 32;
      tile = 40'((center + longint'($urandom_range(0, 256)) * 256 - 32768) & ~longint'(255));
      dmeta = 40'((center + longint'($urandom_range(0, 2048)) * 32 - 32768) & ~longint'(31));
      cmeta = 40'((center + longint'($urandom_range(0, 1024)) * 64 - 32768) & ~longint'(63));
      first = (i % 4 == 1) ? 16777216 - longint'($urandom_range(1, 300)) : longint'($urandom_range(0, 400));
      count = longint'($urandom_range(0, 300));
      set_desc(2, tile, dmeta, cmeta, 24'(i), ($urandom_range(0, 9) != 0));
      send_command(16'h0200 + 16'(i), 2, first, count, 0);
      wait_idle(20000);
    end

    // sustained writes, both slices of a port alternating
    $display("write streaming");
    stream_mode = 1;
    for (int p = 0; p < 2; p++) begin
      first_w[p] = -1;
      w_count[p] = 0;
      aw_switches[p] = 0;
    end
    send_command(16'h0300, 1, 0, 1024, 0);
    wait_idle(20000);
    stream_mode = 0;
    for (int p = 0; p < 2; p++) begin
      longint span;
      span = last_w[p] - first_w[p] + 1;
      $display("port %0d: %0d beats in %0d cycles from first to last, %0d changes of slice", p, w_count[p], span, aw_switches[p]);
      checks++;
      if (longint'(w_count[p]) != span || aw_switches[p] < 100) begin
        fail($sformatf("port %0d: idle write cycles between bursts", p));
      end
    end

    // random stalls on every channel
    $display("stalls");
    stall_mode = 1;
    bar_done_ready = 1'b0;
    fork
      begin
        send_command(16'h0400, 0, 30, 500, 0);
        send_command(16'h0401, 1, 3, 130, 0);
      end
      begin
        repeat (3000) begin
          @(negedge clk);
          bar_done_ready = 1'($urandom_range(0, 1));
        end
        bar_done_ready = 1'b1;
      end
    join
    wait_idle(40000);
    stall_mode = 0;
    bar_done_ready = 1'b1;

    // rst_n alone in mid-traffic, each time with a different handshake up
    $display("rst_n alone");
    for (int k = 0; k < 4; k++) begin
      int n;
      stall_mode = 1;
      bar_done_ready = (k != 3);
      send_command(16'h0500 + 16'(k), 0, 64 * k, 900, 0);
      send_command(16'h0510 + 16'(k), 3, 0, 1, 0);
      n = 0;
      do begin
        @(negedge clk);
        n++;
      end while (n < 20000 && !((k == 0 && (m0_axi_awvalid || m1_axi_awvalid) && n > 300) || (k == 1 && m0_axi_wvalid && m1_axi_wvalid && n > 300) || (k == 2 && (m0_axi_arvalid || m1_axi_arvalid) && n > 300) || (k == 3 && bar_done_valid)));
      if (n == 20000) begin
        fail($sformatf("reset case %0d found no handshake to cut", k));
      end
      #100;
      rst_n = 1'b0;
      #1;
      check_core_outputs_low("in the cycle rst_n is asserted");
      stall_mode = 0;
      bar_done_ready = 1'b1;
      expect_done.delete();
      for (int s = 0; s < 4; s++) begin
        expect_job[s].delete();
      end
      barriers = 0;
      repeat (18) begin
        @(negedge clk);
        check_core_outputs_low("while rst_n is asserted");
      end
      if (k != 3) begin
        rst_n = 1'b1;
        send_command(16'h0520 + 16'(k), 1, 100, 77, 0);
        wait_idle(10000);
      end
    end
    expect_read(12'h11C, 32'd1);
    expect_read(12'h000, 32'h4443_5201);
    expect_read(12'h008, 32'd0);
    expect_read(12'h004, 32'd0);
    check_core_outputs_low("while rst_n is asserted");

    // a command waiting at the release is taken in the first cycle
    bar_cmd_data = {40'd0, 24'd40, 8'd0, 24'd20, 14'd0, 2'd0, 16'h0600};
    bar_cmd_valid = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    for (int s = 0; s < 4; s++) begin
      expect_job[s].push_back(job_model(shadow[0], s, 20, 40, 1'b0));
    end
    expect_done.push_back('{16'h0600, 1'b0});
    barriers = 1;
    do begin
      @(negedge clk);
    end while (!bar_cmd_ready);
    $display("command taken %0d cycles after the release of rst_n", cycle - start);
    @(negedge clk);
    bar_cmd_valid = 1'b0;
    wait_idle(10000);
    expect_read(12'h008, 32'd1);

    // cfg_rst_n alone while a barrier runs
    $display("cfg_rst_n alone");
    send_command(16'h0700, 1, 0, 512, 0);
    repeat (100) @(negedge clk);
    #100;
    cfg_rst_n = 1'b0;
    #1;
    check_cfg_outputs_low("in the cycle cfg_rst_n is asserted");
    for (int i = 0; i < 30; i++) begin
      @(negedge clk);
      check_cfg_outputs_low("while cfg_rst_n is asserted");
    end

    // an access waiting at the release is served in the first cycle, and
    // no command is taken before the register block is out of reset
    fork
      begin
        #100;
        cfg_rst_n = 1'b1;
        do begin
          @(negedge clk);
          checks++;
          if (bar_cmd_ready && !s_axil_arready) begin
            fail("BAR_CMD_READY before the register block left reset");
          end
        end while (!s_axil_arready);
      end
      begin
        axil_write(12'h11C, 32'd1, 4'hF);
      end
    join
    for (int d = 0; d < 4; d++) begin
      shadow[d] = '{tile: '0, dmeta: '0, cmeta: '0, clear: '0, valid: 0};
    end
    shadow[0].valid = 1;
    expect_read(12'h100, 32'd0);
    expect_read(12'h11C, 32'd1);
    expect_read(12'h13C, 32'd0);
    wait_idle(20000);
    send_command(16'h0701, 1, 0, 4, 0);
    set_desc(1, 40'h01_0000_0000, 40'h02_0000_0000, 40'h03_0000_0000, 24'hAB_CDEF, 1);
    send_command(16'h0702, 1, 0, 4, 0);
    wait_idle(10000);

    // both resets
    $display("both resets");
    #100;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #1;
    check_core_outputs_low("in the cycle both resets are asserted");
    check_cfg_outputs_low("in the cycle both resets are asserted");
    expect_done.delete();
    barriers = 0;
    repeat (20) @(negedge clk);
    checks++;
    if (cfg_clk_phase) begin
      fail("cfg_clk_phase runs with both resets asserted");
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    cfg_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    expect_read(12'h11C, 32'd0);
    set_desc(0, 40'h10_0000_0000, 40'h20_0000_0000, 40'h30_0000_0000, 24'h12_3456, 1);
    send_command(16'h0800, 0, 0, 100, 0);
    wait_idle(20000);

    repeat (20) @(negedge clk);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000_000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
