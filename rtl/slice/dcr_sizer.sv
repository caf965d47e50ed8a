// Sizing pass over the rows as they are written to staging
//
// The rows are predicted as they leave the decoder, and the codes of each
// half row are ORed into the running block of that half, since the bit length
// of the OR is the width of the largest code. Blocks 0 and 1 are closed when
// row 4 arrives and blocks 2 and 3 in the cycle after row 7, which gives the
// widths, their sum and the raw decision for the tile's bank.
module dcr_sizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance_next,

  input  logic         row_valid,
  input  logic [2:0]   row_index,
  input  logic         row_bank,
  input  logic [255:0] row_data,
  input  logic [7:0]   row_first,

  output logic         size_valid,
  output logic         size_bank,
  output logic [23:0]  size_widths,
  output logic         size_raw,
  output logic [7:0]   size_sum
);

  // Tiles of 110 width units or more take 8 sectors or more.
  localparam logic [7:0] RAW_SUM = 8'd110;

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  logic [255:0] fields;

  dcr_predictor u_predictor (
    .clk          (clk),
    .advance      (advance),
    .in_valid     (row_valid),
    .in_row       (row_data),
    .in_first_row (row_first),
    .in_raw       (8'd0),
    .fields       (fields)
  );

  // Predicted row
  logic       predicted_valid;
  logic [2:0] predicted_row;
  logic       predicted_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predicted_valid <= 1'b0;
    end else if (advance) begin
      predicted_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && row_valid) begin
      predicted_row <= row_index;
      predicted_bank <= row_bank;
    end
  end

  // Codes of each half, block bases left out
  logic        base_row;
  logic [31:0] left_codes;
  logic [31:0] right_codes;

  assign base_row = (predicted_row[1:0] == 2'd0);

  always_comb begin
    left_codes = base_row ? 32'd0 : fields[31:0];
    right_codes = base_row ? 32'd0 : fields[159:128];
    for (int x = 1; x < 4; x++) begin
      left_codes = left_codes | fields[32 * x +: 32];
      right_codes = right_codes | fields[32 * (x + 4) +: 32];
    end
  end

  // Running blocks
  logic [31:0] left_block;
  logic [31:0] right_block;
  logic [5:0]  width_0;
  logic [5:0]  width_1;
  logic [6:0]  upper_sum;

  always_ff @(posedge clk) begin
    if (advance && predicted_valid) begin
      if (base_row) begin
        left_block <= left_codes;
        right_block <= right_codes;
      end else begin
        left_block <= left_block | left_codes;
        right_block <= right_block | right_codes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && predicted_valid && predicted_row == 3'd4) begin
      width_0 <= bit_length(left_block);
      width_1 <= bit_length(right_block);
      upper_sum <= 7'(bit_length(left_block)) + 7'(bit_length(right_block));
    end
  end

  // Close the tile
  logic final_valid;
  logic final_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else if (advance) begin
      final_valid <= predicted_valid & (predicted_row == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && predicted_valid) begin
      final_bank <= predicted_bank;
    end
  end

  logic [5:0] width_2;
  logic [5:0] width_3;

  assign width_2 = bit_length(left_block);
  assign width_3 = bit_length(right_block);

  assign size_valid = advance & final_valid;
  assign size_bank = final_bank;
  assign size_widths = {width_3, width_2, width_1, width_0};
  assign size_sum = 8'(upper_sum) + 8'(width_2) + 8'(width_3);
  assign size_raw = (size_sum >= RAW_SUM);

endmodule
