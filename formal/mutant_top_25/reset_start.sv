// The unit starts in reset
module reset_start (
  input logic clk,
  input logic rst_n
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
  end

endmodule

bind dcr_metadata reset_start u_reset_start (.clk(clk), .rst_n(rst_n));
