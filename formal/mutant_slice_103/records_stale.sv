// Tile records that the mutant may hold with other values than the design
module records_stale (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic predicted_valid,
  input logic size_valid,
  input logic size_bank,
  input logic read_valid,
  input logic read_bank,
  input logic advance_data,
  input logic compact_valid,
  input logic compact_head,
  input logic compact_bank
);

  // With final_valid held high the sizer writes the record of final_bank in
  // every advance, with the widths of its running blocks. Such a write
  // leaves the record as the design has it while the blocks have not moved
  // since the design's own write, which is also the last record write.
  // Both start alike, so no record differs at first.
  logic       moved = 1'b1;
  logic [1:0] stale = 2'b00;

  always_ff @(posedge clk) begin
    if (advance && predicted_valid) begin
      moved <= 1'b1;
    end else if (size_valid) begin
      moved <= 1'b0;
    end
  end

  // The other_bank task sends these writes to the other record instead, as
  // a write with a wrong bank select would, to see the check fail.
`ifdef OTHER_BANK
  localparam logic FLIP = 1'b1;
`else
  localparam logic FLIP = 1'b0;
`endif

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (size_valid && size_bank == 1'(bank)) begin
        stale[bank] <= 1'b0;
      end else if (advance && (size_bank ^ FLIP) == 1'(bank) && moved) begin
        stale[bank] <= 1'b1;
      end
    end
  end

  // Every read of a record by the packing pass finds it as the design has it
  always @(posedge clk) begin
    if (rst_n) begin
      row_read : assert (!(advance_data && read_valid && stale[read_bank]));
      head_read : assert (!(compact_valid && compact_head && stale[compact_bank]));
    end
  end

endmodule

bind dcr_convert records_stale u_records_stale (
  .clk             (clk),
  .rst_n           (rst_n),
  .advance         (u_sizer.advance),
  .predicted_valid (u_sizer.predicted_valid),
  .size_valid      (size_valid),
  .size_bank       (size_bank),
  .read_valid      (read_valid),
  .read_bank       (read_bank),
  .advance_data    (u_packer.advance_data),
  .compact_valid   (u_packer.compact_valid),
  .compact_head    (u_packer.compact_head[0]),
  .compact_bank    (u_packer.compact_bank)
);
