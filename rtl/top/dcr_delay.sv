// Plain reset delay line for narrow link signals (credits, responses, status)

module dcr_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits,
  output logic             busy
);

  logic [STAGES-1:0][WIDTH-1:0] bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits <= '0;
    end else begin
      bits[0] <= in_bits;
      for (int i = 1; i < STAGES; i++) begin
        bits[i] <= bits[i-1];
      end
    end
  end

  assign out_bits = bits[STAGES-1];
  assign busy = |bits;

endmodule
