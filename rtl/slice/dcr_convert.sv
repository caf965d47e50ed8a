// Converter: plane decoder, sizing pass, staging and packing pass
//
// The decoder writes each tile's rows into one staging bank while the sizing
// pass predicts them, so the block widths and the raw decision are ready when
// the last row is in. The packing pass then reads the rows back from that bank
// and packs them, while the decoder fills the other bank with the next tile.
// The whole converter advances in lock step under one enable from the packer,
// which drops it only when the output queue could overflow.
module dcr_convert #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [2:0]   tile_code,
  input  logic [23:0]  tile_index,
  input  logic [23:0]  tile_clear,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_error,

  output logic         pack_valid,
  input  logic         pack_ready,
  output logic         pack_first,
  output logic         pack_last,
  output logic [255:0] pack_data,
  output logic [23:0]  pack_index,
  output logic [3:0]   pack_sectors,
  output logic         pack_raw,
  output logic         pack_error
);

  // Only the row-wide datapath of 8 lanes is built.
  assert property (@(posedge clk) LANES == 8);

  logic advance_next;

  // Decoder to staging and sizing
  logic         write_bank;
  logic         plane_bank_free;
  logic         raw_bank_free;
  logic         row_valid;
  logic [2:0]   row_index;
  logic         row_bank;
  logic [255:0] row_data;
  logic [255:0] size_data;
  logic [7:0]   size_first;
  logic         record_valid;
  logic         record_bank;
  logic [23:0]  record_index;
  logic         record_error;

  // Sizing results
  logic         size_valid;
  logic         size_bank;
  logic [23:0]  size_widths;
  logic         size_raw;
  logic [7:0]   size_sum;

  // Staging to packer
  logic [47:0]  bank_index;
  logic [1:0]   bank_error;
  logic [47:0]  bank_widths;
  logic [1:0]   bank_raw;
  logic [15:0]  bank_raw_lanes;
  logic [15:0]  bank_sum;
  logic         read_valid;
  logic [2:0]   read_row;
  logic [7:0]   read_first;
  logic         read_bank;
  logic [255:0] read_data;

  dcr_plane_decoder u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance_next    (advance_next),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_code       (tile_code),
    .tile_index      (tile_index),
    .tile_clear      (tile_clear),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .write_bank      (write_bank),
    .plane_bank_free (plane_bank_free),
    .raw_bank_free   (raw_bank_free),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .row_bank        (row_bank),
    .row_data        (row_data),
    .size_data       (size_data),
    .size_first      (size_first),
    .record_valid    (record_valid),
    .record_bank     (record_bank),
    .record_index    (record_index),
    .record_error    (record_error)
  );

  dcr_sizer u_sizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance_next (advance_next),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_bank    (row_bank),
    .row_data    (size_data),
    .row_first   (size_first),
    .size_valid  (size_valid),
    .size_bank   (size_bank),
    .size_widths (size_widths),
    .size_raw    (size_raw),
    .size_sum    (size_sum)
  );

  dcr_staging u_staging (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance_next    (advance_next),
    .write_valid     (row_valid),
    .write_row       (row_index),
    .write_bank      (row_bank),
    .write_data      (row_data),
    .decoder_bank    (write_bank),
    .plane_bank_free (plane_bank_free),
    .raw_bank_free   (raw_bank_free),
    .record_valid    (record_valid),
    .record_bank     (record_bank),
    .record_index    (record_index),
    .record_error    (record_error),
    .size_valid      (size_valid),
    .size_bank       (size_bank),
    .size_widths     (size_widths),
    .size_raw        (size_raw),
    .size_sum        (size_sum),
    .bank_index      (bank_index),
    .bank_error      (bank_error),
    .bank_widths     (bank_widths),
    .bank_raw        (bank_raw),
    .bank_raw_lanes  (bank_raw_lanes),
    .bank_sum        (bank_sum),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_first      (read_first),
    .read_bank       (read_bank),
    .read_data       (read_data)
  );

  dcr_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance_next (advance_next),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_first   (read_first),
    .read_bank    (read_bank),
    .read_data    (read_data),
    .bank_index   (bank_index),
    .bank_error   (bank_error),
    .bank_widths  (bank_widths),
    .bank_raw     (bank_raw),
    .bank_raw_lanes (bank_raw_lanes),
    .bank_sum     (bank_sum),
    .pack_valid   (pack_valid),
    .pack_ready   (pack_ready),
    .pack_first   (pack_first),
    .pack_last    (pack_last),
    .pack_data    (pack_data),
    .pack_index   (pack_index),
    .pack_sectors (pack_sectors),
    .pack_raw     (pack_raw),
    .pack_error   (pack_error)
  );

endmodule
