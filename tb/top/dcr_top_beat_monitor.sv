// Most beats held in the write-beat buffers of one AXI4 port, over a run

module dcr_top_beat_monitor #(
  parameter int PORT = 0,
  parameter int DEPTH = 16
) (
  input logic            clk,
  input logic            rst_n,
  input logic [1:0][4:0] count
);

  int most [2] = '{0, 0};

  always @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (rst_n === 1'b1 && !$isunknown(count[j]) && int'(count[j]) > most[j]) begin
        most[j] = int'(count[j]);
      end
    end
  end

  // The bench ends on $finish, so the figures come from a final block.
  final begin
    for (int j = 0; j < 2; j++) begin
      $display("write-beat buffer, slice %0d: at most %0d of %0d beats", 2 * PORT + j, most[j], DEPTH);
    end
  end

endmodule

// Slice 2 PORT + j writes through g_w[j] of its port. The netlists have no
// dcr_port, so the gate-level runs go without the monitor.
bind dcr_port dcr_top_beat_monitor #(.PORT(PORT)) u_beat_monitor (
  .clk   (clk),
  .rst_n (rst_n),
  .count ({g_w[1].u_beats.count, g_w[0].u_beats.count})
);
