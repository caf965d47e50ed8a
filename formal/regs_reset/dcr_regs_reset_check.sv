// Formal harness: the register block's AXI4-Lite port across reset release

module dcr_regs_reset_check (
  input logic        clk,
  input logic        cfg_rst_n,
  input logic        sync_settle,
  input logic        gate_settle,
  input logic        clear_late,
  input logic        gate_early,
  input logic        release_late,

  input logic [11:0] awaddr,
  input logic        awvalid,
  input logic [31:0] wdata,
  input logic [3:0]  wstrb,
  input logic        wvalid,
  input logic        bready,
  input logic [11:0] araddr,
  input logic        arvalid,
  input logic        rready,

  input logic [2:0]  queued,
  input logic        running,
  input logic [31:0] done_count,
  input logic [31:0] error_count
);

  logic started = 1'b0;

  // reset synchronizers
  // cfg_rst_n low means it was low at some time in the cycle. The block's
  // reset comes through clk flops: it clears one or two edges later
  // (clear_late), even after a pulse that has ended, and releases two or
  // three edges after cfg_rst_n, or three or four (release_late), with the
  // first stage settling either way at its last low edge (sync_settle). The
  // gate closes at once and releases on its own synchronizer (gate_settle),
  // but opens only when the block's reset releases, or one edge before that
  // once the block has taken its reset (gate_early). Each choice of lag is
  // fixed for the run, and a late clear comes with a late release, as the
  // block's reset is low for at least two edges.
  logic [2:0] sync_stages;
  logic [1:0] gate_stages;
  logic       sync_out;
  logic       sync_out_before;
  logic       sync_out_next;
  logic       late;
  logic       early;
  logic       slow;
  logic       rst_n;
  logic       rst_n_next;
  logic       rst_n_before;
  logic       rst_n_gate;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      sync_stages <= {2'b00, sync_settle};
      gate_stages <= {1'b0, gate_settle};
    end else begin
      sync_stages <= {sync_stages[1:0], 1'b1};
      gate_stages <= {gate_stages[0], 1'b1};
    end
    sync_out_before <= sync_out;
    rst_n_before <= rst_n;
  end

  always_ff @(posedge clk) begin
    late <= late;
    early <= early;
    slow <= slow;
  end

  always_comb begin
    if (!started) begin
      assume (late == clear_late && early == gate_early && slow == release_late);
      assume (!clear_late || release_late);
    end
  end

  assign sync_out = slow ? sync_stages[2] : sync_stages[1];
  assign sync_out_next = cfg_rst_n && (slow ? sync_stages[1] : sync_stages[0]);
  assign rst_n = sync_out || (late && sync_out_before);
  assign rst_n_next = sync_out_next || (late && sync_out);
  assign rst_n_gate = cfg_rst_n && gate_stages[1] && (rst_n || (early && rst_n_next && !rst_n_before));

  // block under check
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        ready;

  dcr_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_gate     (rst_n_gate),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .queued         (queued),
    .running        (running),
    .done_count     (done_count),
    .error_count    (error_count),
    .desc_tile      (),
    .desc_dmeta     (),
    .desc_cmeta     (),
    .desc_clear     (),
    .desc_valid     (),
    .desc_changed   (),
    .ready          (ready),
    .ready_next     ()
  );

  // start in reset

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!cfg_rst_n && sync_stages == 3'b000 && gate_stages == 2'b00 && !sync_out_before);
    end
  end

  // release order, for the tasks that show each failure alone
`ifdef RELEASE_GATE_FIRST
  always_comb begin
    assume (gate_settle && !sync_settle);
  end
`endif

`ifdef RELEASE_BLOCK_FIRST
  always_comb begin
    assume (sync_settle && !gate_settle);
  end
`endif

  // port handshakes
  logic aw_handshake;
  logic w_handshake;
  logic b_handshake;
  logic ar_handshake;
  logic r_handshake;

  assign aw_handshake = awvalid && awready;
  assign w_handshake = wvalid && wready;
  assign b_handshake = bvalid && bready;
  assign ar_handshake = arvalid && arready;
  assign r_handshake = rvalid && rready;

  // AXI4-Lite master
  // A valid without its handshake is held, with its payload, into the next
  // cycle. The master may drop it only when cfg_rst_n resets it too.
  logic        aw_waiting;
  logic        w_waiting;
  logic        ar_waiting;
  logic [11:0] awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [11:0] araddr_q;

  always_ff @(posedge clk) begin
    aw_waiting <= cfg_rst_n && awvalid && !awready;
    w_waiting <= cfg_rst_n && wvalid && !wready;
    ar_waiting <= cfg_rst_n && arvalid && !arready;
    awaddr_q <= awaddr;
    wdata_q <= wdata;
    wstrb_q <= wstrb;
    araddr_q <= araddr;
  end

  always_comb begin
    if (cfg_rst_n && aw_waiting) begin
      assume (awvalid && awaddr == awaddr_q);
    end
    if (cfg_rst_n && w_waiting) begin
      assume (wvalid && wdata == wdata_q && wstrb == wstrb_q);
    end
    if (cfg_rst_n && ar_waiting) begin
      assume (arvalid && araddr == araddr_q);
    end
  end

  // open transactions
  // A reset abandons whatever is open, as AXI allows, so the counts clear
  // whenever cfg_rst_n is low.
  logic [1:0] aw_open = '0;
  logic [1:0] w_open = '0;
  logic [1:0] reads_open = '0;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      aw_open <= '0;
      w_open <= '0;
      reads_open <= '0;
    end else begin
      aw_open <= aw_open + 2'(aw_handshake) - 2'(b_handshake);
      w_open <= w_open + 2'(w_handshake) - 2'(b_handshake);
      reads_open <= reads_open + 2'(ar_handshake) - 2'(r_handshake);
    end
  end

`ifndef RESPONSES_ONLY
  // no handshake before the block is out of reset
  always_comb begin
    awready_out_of_reset : assert (!awready || (rst_n && ready));
    wready_out_of_reset : assert (!wready || (rst_n && ready));
    arready_out_of_reset : assert (!arready || (rst_n && ready));
  end
`endif

  // exactly one response for each request
  always_comb begin
    read_once : assert (reads_open <= 2'd1);
    read_unasked : assert (!rvalid || reads_open == 2'd1);
    read_answered : assert (!(cfg_rst_n && reads_open == 2'd1) || rvalid);

    aw_once : assert (aw_open <= 2'd1);
    w_once : assert (w_open <= 2'd1);
    write_paired : assert (aw_open == w_open);
    write_unasked : assert (!bvalid || (aw_open == 2'd1 && w_open == 2'd1));
    write_answered : assert (!(cfg_rst_n && aw_open == 2'd1 && w_open == 2'd1) || bvalid);
  end

  // reachable traffic
  logic [1:0] reads_done = '0;
  logic [1:0] writes_done = '0;
  logic       reset_after_traffic = 1'b0;

  always_ff @(posedge clk) begin
    if (r_handshake && reads_done != 2'd3) begin
      reads_done <= reads_done + 2'd1;
    end
    if (b_handshake && writes_done != 2'd3) begin
      writes_done <= writes_done + 2'd1;
    end
    if (!cfg_rst_n && (reads_done != 2'd0 || writes_done != 2'd0)) begin
      reset_after_traffic <= 1'b1;
    end
  end

  always_comb begin
    block_first : cover (rst_n && !rst_n_gate);
    gate_first : cover (rst_n_gate && !rst_n);
    reads_twice : cover (reads_done == 2'd2);
    writes_twice : cover (writes_done == 2'd2);
    read_after_reset : cover (reset_after_traffic && r_handshake);
    write_after_reset : cover (reset_after_traffic && b_handshake);
  end

endmodule
