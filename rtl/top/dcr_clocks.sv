// Clock and reset roots of the unit. cfg_clk is clk passed by a root gate on
// every other cycle, from a toggle flop that is reset only while both resets
// are asserted, so either reset alone keeps its rate and phase. Each slice
// and its link stages run on a root gate of their own, whose enable flop
// holds it open during rst_n and whenever the core asks for that slice.

module dcr_clocks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  input  logic       scan_en,
  input  logic [3:0] need_clock,

  output logic       cfg_clk,
  output logic       cfg_clk_phase,
  output logic       spine_rst_n,
  output logic       command_rst_n,
  output logic       done_rst_n,
  output logic [1:0] port_rst_n,
  output logic       cfg_rst_n_core,
  output logic       cfg_open,
  output logic       cfg_rst_n_sync,
  output logic       cfg_rst_n_gate,
  output logic [3:0] slice_clk,
  output logic [3:0] slice_gate_open,
  output logic [3:0] slice_rst_n
);

  // reset synchronizers
  logic core_rst_n;

  dcr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  // Copies of the core synchronizer gate the handshake outputs, one beside
  // each interface, so the gating adds little to the output paths. Synthesis
  // must keep them apart, as it would otherwise join equal registers.
  dcr_reset_sync u_command_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (command_rst_n)
  );

  dcr_reset_sync u_done_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (done_rst_n)
  );

  for (genvar p = 0; p < 2; p++) begin : g_port_reset
    dcr_reset_sync u_port_reset (
      .clk        (clk),
      .rst_n      (rst_n),
      .rst_n_sync (port_rst_n[p])
    );
  end

  // Three stages, so that cfg_rst_n_core stays low until the stages behind
  // it have fallen (register port gate below)
  dcr_reset_sync #(
    .STAGES (3)
  ) u_cfg_reset_core (
    .clk        (clk),
    .rst_n      (cfg_rst_n),
    .rst_n_sync (cfg_rst_n_core)
  );

  // cfg_rst_n as seen at clk edges
  // The command port closes on the second stage and the register block
  // clears on the third, so both move at clk edges and the block clears only
  // after the port has closed. The command processor is not reset with
  // cfg_rst_n, so a drop between edges must not reach its handshake.
  logic [2:0] cfg_hold_q;

  always_ff @(posedge clk) begin
    cfg_hold_q <= {cfg_hold_q[1:0], cfg_rst_n_core};
  end

  assign cfg_open = cfg_hold_q[1];
  assign cfg_rst_n_sync = cfg_hold_q[2];

  // Register port gate. The register master is reset with cfg_rst_n, so its
  // port closes at once, and it opens only at the cfg_clk edge that releases
  // the block, even after a short pulse. The hold flop sits beside the port
  // and is low from the reset synchronizer's fall until the block's reset
  // has come and gone.
  logic cfg_gate_n;
  logic cfg_gate_hold_q;

  dcr_reset_sync u_cfg_reset_gate (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_n_sync (cfg_gate_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_gate_hold_q <= cfg_rst_n_core && cfg_hold_q[1] && cfg_hold_q[2];
  end

  assign cfg_rst_n_gate = cfg_gate_n && cfg_gate_hold_q;

  // The spine's own flops take the core reset one cycle after its
  // synchronizer, which keeps their large reset tree off other paths.
  logic spine_reset_q;

  always_ff @(posedge clk) begin
    spine_reset_q <= core_rst_n;
  end

  assign spine_rst_n = spine_reset_q;

  // register clock divider
  logic toggle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n && !cfg_rst_n_core) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= !toggle_q;
    end
  end

  dcr_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (toggle_q),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  assign cfg_clk_phase = toggle_q;

  // Slice root gates. Each gate has an enable flop of its own, placed beside
  // it, because the copy that the links read spans a whole link strip and
  // its buffers ate the short window that a root gate's enable has.
  logic [3:0]      enable_q;
  logic [3:0]      gate_enable_q;
  logic [3:0][1:0] reset_pipe;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable_q <= 4'hf;
      gate_enable_q <= 4'hf;
    end else begin
      enable_q <= need_clock;
      gate_enable_q <= need_clock;
    end
  end

  // Each slice takes rst_n through two flops placed beside it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      reset_pipe[s] <= {reset_pipe[s][0], core_rst_n};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice_gate
    dcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable_q[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );

    assign slice_rst_n[s] = reset_pipe[s][1];
  end

  assign slice_gate_open = enable_q;

  gate_enable_copies : assert property (@(posedge clk) disable iff (!core_rst_n) gate_enable_q == enable_q);

endmodule
