// Valid and data pipeline of link stages; data loads only with its valid

module dcr_pipe #(
  parameter int WIDTH = 8,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  logic [STAGES-1:0]            valid;
  logic [STAGES-1:0][WIDTH-1:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid;
      for (int i = 1; i < STAGES; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      data[0] <= in_data;
    end
    for (int i = 1; i < STAGES; i++) begin
      if (valid[i-1]) begin
        data[i] <= data[i-1];
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_data = data[STAGES-1];
  assign busy = |valid;

endmodule
