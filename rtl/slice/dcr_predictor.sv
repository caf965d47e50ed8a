// Median edge detector row unit, shared by the sizing and packing passes
//
// Each valid row is predicted against the row above it, which the unit keeps
// from the previous valid row. The registered stage holds one residual a
// pixel, chosen between the left, above and gradient predictions by the
// unsigned compares; the output zigzags it, or gives the texel itself at a
// block base and in a raw tile.
module dcr_predictor (
  input  logic         clk,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [255:0] in_row,
  input  logic         in_first_row,
  input  logic         in_raw,
  output logic [255:0] fields
);

  logic [255:0]     above;
  logic [7:0][31:0] residual;
  logic             held_raw;
  logic             held_first;

  logic [7:0][31:0] next_residual;
  logic             first_row;

  assign first_row = in_first_row;

  for (genvar x = 0; x < 8; x++) begin : g_lane
    logic [31:0] texel;
    logic [31:0] up;

    assign texel = in_row[32 * x +: 32];
    assign up = above[32 * x +: 32];

    if (x % 4 == 0) begin : g_edge
      // First column: the texel above, or the plain texel at a block base
      assign next_residual[x] = (first_row | in_raw) ? texel : texel - up;
    end else begin : g_inner
      logic [31:0] left;
      logic [31:0] corner;
      logic [31:0] from_left;
      logic [31:0] from_up;
      logic [31:0] from_gradient;
      logic        left_ge_up;
      logic        corner_ge_max;
      logic        corner_le_min;
      logic        use_left;
      logic        use_up;

      assign left = in_row[32 * (x - 1) +: 32];
      assign corner = above[32 * (x - 1) +: 32];
      assign from_left = texel - (in_raw ? 32'd0 : left);
      assign from_up = texel - up;
      assign from_gradient = texel + corner - left - up;

      assign left_ge_up = (left >= up);
      assign corner_ge_max = left_ge_up ? (corner >= left) : (corner >= up);
      assign corner_le_min = left_ge_up ? (corner <= up) : (corner <= left);

      // c >= max(a, b) predicts min(a, b), c <= min(a, b) predicts max(a, b)
      assign use_left = in_raw | first_row | (corner_ge_max ? ~left_ge_up : (corner_le_min & left_ge_up));
      assign use_up = ~use_left & (corner_ge_max | corner_le_min);
      assign next_residual[x] = use_left ? from_left : (use_up ? from_up : from_gradient);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      above <= in_row;
      residual <= next_residual;
      held_raw <= in_raw;
      held_first <= first_row;
    end
  end

  // Zigzag, or the plain texel
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic plain;
      plain = held_raw | ((x % 4 == 0) & held_first);
      if (plain) begin
        fields[32 * x +: 32] = residual[x];
      end else begin
        fields[32 * x +: 32] = {residual[x][30:0], 1'b0} ^ {32{residual[x][31]}};
      end
    end
  end

endmodule
