// Median edge detector row unit, shared by the sizing and packing passes
//
// Each valid row is predicted against the row above it, which the unit keeps
// from the previous valid row. The registered stage holds one residual a
// pixel, chosen between the left, above and gradient predictions by the
// unsigned compares; the output zigzags it, or gives the texel itself at a
// block base and in a raw tile. The row flags come in one registered copy a
// lane, so that no flag drives the selects of more than one lane, and the
// step from the upper-left to the upper texel is kept with the row above, so
// that the gradient is a sum of three terms.
module dcr_predictor (
  input  logic         clk,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [255:0] in_row,
  input  logic [7:0]   in_first_row,
  input  logic [7:0]   in_raw,
  output logic [255:0] fields
);

  logic [255:0]     above;
  logic [7:0][31:0] residual;
  logic [7:0]       held_plain;

  logic [7:0][31:0] next_residual;
  logic [7:0]       next_plain;

  for (genvar x = 0; x < 8; x++) begin : g_lane
    logic [31:0] texel;
    logic [31:0] up;

    assign texel = in_row[32 * x +: 32];
    assign up = above[32 * x +: 32];

    if (x % 4 == 0) begin : g_edge
      // First column: the texel above, or the plain texel at a block base
      assign next_plain[x] = in_first_row[x] | in_raw[x];
      assign next_residual[x] = next_plain[x] ? texel : texel - up;
    end else begin : g_inner
      logic [31:0] left;
      logic [31:0] corner;
      logic [31:0] from_left;
      logic [31:0] from_up;
      logic [31:0] from_gradient;
      logic [31:0] above_step;
      logic        left_ge_up;
      logic        corner_ge_left;
      logic        corner_ge_up;
      logic        corner_le_left;
      logic        corner_le_up;
      logic        corner_ge_max;
      logic        corner_le_min;
      logic        use_left;
      logic        use_up;

      assign left = in_row[32 * (x - 1) +: 32];
      assign corner = above[32 * (x - 1) +: 32];
      assign from_left = texel - left;
      assign from_up = texel - up;
      assign from_gradient = texel - left - above_step;

      // Up minus upper-left, for the next row
      always_ff @(posedge clk) begin
        if (advance && in_valid) begin
          above_step <= texel - left;
        end
      end

      // All five compares run side by side, then a two-level select.
      assign left_ge_up = (left >= up);
      assign corner_ge_left = (corner >= left);
      assign corner_ge_up = (corner >= up);
      assign corner_le_left = (corner <= left);
      assign corner_le_up = (corner <= up);
      assign corner_ge_max = left_ge_up ? corner_ge_left : corner_ge_up;
      assign corner_le_min = left_ge_up ? corner_le_up : corner_le_left;

      // c >= max(a, b) predicts min(a, b), c <= min(a, b) predicts max(a, b)
      assign use_left = in_first_row[x] | (corner_ge_max ? ~left_ge_up : (corner_le_min & left_ge_up));
      assign use_up = ~use_left & (corner_ge_max | corner_le_min);
      assign next_plain[x] = in_raw[x];

      always_comb begin
        if (in_raw[x]) begin
          next_residual[x] = texel;
        end else if (use_left) begin
          next_residual[x] = from_left;
        end else if (use_up) begin
          next_residual[x] = from_up;
        end else begin
          next_residual[x] = from_gradient;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      above <= in_row;
      residual <= next_residual;
      held_plain <= next_plain;
    end
  end

  // Zigzag, or the plain texel
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      if (held_plain[x]) begin
        fields[32 * x +: 32] = residual[x];
      end else begin
        fields[32 * x +: 32] = {residual[x][30:0], 1'b0} ^ {32{residual[x][31]}};
      end
    end
  end

endmodule
