// Ping-pong staging of decoded tiles in two 64x256 SRAMs
//
// Tiles alternate between the two macros. The decoder writes a tile's eight
// rows into one bank while the reader sends the previous tile's rows out of
// the other, one row a cycle, through a register at the macro output. Each
// bank also keeps its tile's record: the index and error from the decoder and
// the block widths from the sizing pass.
module dcr_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance_next,

  input  logic         write_valid,
  input  logic [2:0]   write_row,
  input  logic         write_bank,
  input  logic [255:0] write_data,

  input  logic         decoder_bank,
  output logic         plane_bank_free,
  output logic         raw_bank_free,

  input  logic         record_valid,
  input  logic         record_bank,
  input  logic [23:0]  record_index,
  input  logic         record_error,

  input  logic         size_valid,
  input  logic         size_bank,
  input  logic [23:0]  size_widths,
  input  logic         size_raw,
  input  logic [7:0]   size_sum,

  output logic [47:0]  bank_index,
  output logic [1:0]   bank_error,
  output logic [47:0]  bank_widths,
  output logic [1:0]   bank_raw,
  output logic [15:0]  bank_raw_lanes,
  output logic [15:0]  bank_sum,

  output logic         read_valid,
  output logic [2:0]   read_row,
  output logic [7:0]   read_first,
  output logic         read_bank,
  output logic [255:0] read_data
);

  // Local copies of the pipeline advance
  logic advance;
  logic advance_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      advance_data <= 1'b0;
    end else begin
      advance <= advance_next;
      advance_data <= advance_next;
    end
  end

  // Reader: the row read in this cycle
  logic       reading;
  logic [2:0] reading_row;
  logic       reading_bank;
  logic       next_read_bank;
  logic [1:0] filled;

  logic write_last;
  logic next_ready;
  logic read_start;

  assign write_last = advance & write_valid & (write_row == 3'd7);
  assign next_ready = filled[next_read_bank] | (write_last & (write_bank == next_read_bank));
  assign read_start = advance & (~reading | (reading_row == 3'd7)) & next_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_row <= 3'd0;
      reading_bank <= 1'b0;
      next_read_bank <= 1'b0;
    end else if (advance) begin
      if (read_start) begin
        reading <= 1'b1;
        reading_row <= 3'd0;
        reading_bank <= next_read_bank;
        next_read_bank <= ~next_read_bank;
      end else if (reading && reading_row != 3'd7) begin
        reading_row <= reading_row + 3'd1;
      end else begin
        reading <= 1'b0;
      end
    end
  end

  // A bank is filled from its last row write until the reader claims it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_start && next_read_bank == b[0]) begin
          filled[b] <= 1'b0;
        end else if (write_last && write_bank == b[0]) begin
          filled[b] <= 1'b1;
        end
      end
    end
  end

  // The decoder may start a tile in a bank once the bank's reads end before
  // the tile's first write. Plane tiles write two cycles after the start, raw
  // tiles four cycles after their first beat.
  logic reading_decoder_bank;

  assign reading_decoder_bank = reading & (reading_bank == decoder_bank);
  assign plane_bank_free = ~filled[decoder_bank] & ~(reading_decoder_bank & (reading_row < 3'd6));
  assign raw_bank_free = ~filled[decoder_bank] & ~(reading_decoder_bank & (reading_row < 3'd4));

  // Macros
  logic [1:0]   chip_enable;
  logic [1:0]   write_enable;
  logic [1:0][5:0]   address;
  logic [1:0][255:0] macro_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid & (write_bank == b);
    assign read_here = reading & (reading_bank == b);
    assign chip_enable[b] = advance & (write_here | read_here);
    assign write_enable[b] = advance & write_here;
    assign address[b] = {3'b000, write_here ? write_row : reading_row};

    dcr_sram_64x256 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[b]),
      .write_enable (write_enable[b]),
      .address      (address[b]),
      .write_data   (write_data),
      .read_data    (macro_data[b])
    );
  end

  // Macro output register
  logic       fetch_valid;
  logic [2:0] fetch_row;
  logic       fetch_bank;
  logic [7:0] fetch_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= reading;
      read_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_row <= reading_row;
      fetch_bank <= reading_bank;
      fetch_select <= {8{reading_bank}};
    end
  end

  // The macro holds its read data while it is not enabled, so a stall
  // between the access and this register loses nothing.
  always_ff @(posedge clk) begin
    if (advance_data && fetch_valid) begin
      read_row <= fetch_row;
      read_first <= {8{fetch_row[1:0] == 2'd0}};
      read_bank <= fetch_bank;
      for (int x = 0; x < 8; x++) begin
        read_data[32 * x +: 32] <= macro_data[fetch_select[x]][32 * x +: 32];
      end
    end
  end

  // Tile records, one enable a bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_record
    always_ff @(posedge clk) begin
      if (record_valid && record_bank == 1'(bank)) begin
        bank_index[24 * bank +: 24] <= record_index;
        bank_error[bank] <= record_error;
      end
      if (size_valid && size_bank == 1'(bank)) begin
        bank_widths[24 * bank +: 24] <= size_widths;
        bank_raw[bank] <= size_raw;
        bank_raw_lanes[8 * bank +: 8] <= {8{size_raw}};
        bank_sum[8 * bank +: 8] <= size_sum;
      end
    end
  end

  // A bank is never written and read in one cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(advance && write_valid && reading && write_bank == reading_bank));

endmodule
