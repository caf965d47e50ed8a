// Reset synchronizer: asynchronous assertion, release after STAGES clock edges

module dcr_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n_sync = stages[STAGES-1];

endmodule
