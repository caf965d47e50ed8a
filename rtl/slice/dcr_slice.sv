// Slice partition: link input, metadata logic, converter and link output
module dcr_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_credit,

  output logic         req_valid,
  output logic [39:0]  req_addr,
  output logic [3:0]   req_len,
  input  logic         req_credit,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [39:0]  out_addr,
  output logic [3:0]   out_len,
  output logic [31:0]  out_strb,
  output logic [255:0] out_data,
  input  logic         out_credit,

  input  logic         rsp_valid,
  input  logic         rsp_error,

  output logic         st_busy,
  output logic         st_done,
  output logic         st_done_seq,
  output logic         st_error,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Reset register
  // rst_n arrives late under the port budget, and synthesis folds a reset
  // into the enables of its clock gates, so the units take it a cycle later
  // from this register. Only the pin registers, which have no enable, keep
  // rst_n itself. They capture the pins in the first cycle after release and
  // are first read by the units a cycle later, so a job message sent in that
  // cycle is kept.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic         job_valid;
  logic [210:0] job_message;
  logic         job_take;
  logic         read_valid;
  logic [39:0]  read_addr;
  logic [3:0]   read_len;
  logic         read_to_meta;
  logic         read_grant;
  logic [255:0] dispatch_data;
  logic         dispatch_error;
  logic         beat_valid;
  logic         beat_ready;
  logic         meta_beat_valid;
  logic         meta_beat_ready;

  dcr_link_input u_link_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .pin_rst_n       (rst_n),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_last         (in_last),
    .in_data         (in_data),
    .in_credit       (in_credit),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_len         (req_len),
    .req_credit      (req_credit),
    .job_valid       (job_valid),
    .job_message     (job_message),
    .job_take        (job_take),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_len        (read_len),
    .read_to_meta    (read_to_meta),
    .read_grant      (read_grant),
    .dispatch_data   (dispatch_data),
    .dispatch_error  (dispatch_error),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .meta_beat_valid (meta_beat_valid),
    .meta_beat_ready (meta_beat_ready)
  );

  logic         tile_valid;
  logic         tile_ready;
  logic [2:0]   tile_code;
  logic [23:0]  tile_index;
  logic [23:0]  tile_clear;
  logic [31:0]  tile_base;
  logic         burst_push;
  logic [15:0]  burst_entry;
  logic         burst_full;
  logic         meta_valid;
  logic [39:0]  meta_addr;
  logic [511:0] meta_data;
  logic         meta_taken;

  dcr_metadata u_metadata (
    .clk             (clk),
    .rst_n           (reset_n),
    .pin_rst_n       (rst_n),
    .job_valid       (job_valid),
    .job_message     (job_message),
    .job_take        (job_take),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_len        (read_len),
    .read_to_meta    (read_to_meta),
    .read_grant      (read_grant),
    .meta_beat_valid (meta_beat_valid),
    .meta_beat_data  (dispatch_data),
    .meta_beat_error (dispatch_error),
    .meta_beat_ready (meta_beat_ready),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_code       (tile_code),
    .tile_index      (tile_index),
    .tile_clear      (tile_clear),
    .tile_base       (tile_base),
    .burst_push      (burst_push),
    .burst_entry     (burst_entry),
    .burst_full      (burst_full),
    .meta_valid      (meta_valid),
    .meta_addr       (meta_addr),
    .meta_data       (meta_data),
    .meta_taken      (meta_taken),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .st_busy         (st_busy),
    .st_done         (st_done),
    .st_done_seq     (st_done_seq),
    .st_error        (st_error)
  );

  logic         pack_valid;
  logic         pack_ready;
  logic         pack_first;
  logic         pack_last;
  logic [255:0] pack_data;
  logic [23:0]  pack_index;
  logic [3:0]   pack_sectors;
  logic         pack_raw;
  logic         pack_error;

  dcr_convert #(
    .LANES (8)
  ) u_convert (
    .clk          (clk),
    .rst_n        (reset_n),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_code    (tile_code),
    .tile_index   (tile_index),
    .tile_clear   (tile_clear),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (dispatch_data),
    .beat_error   (dispatch_error),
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

  dcr_link_output u_link_output (
    .clk          (clk),
    .rst_n        (reset_n),
    .pin_rst_n    (rst_n),
    .tile_base    (tile_base),
    .pack_valid   (pack_valid),
    .pack_ready   (pack_ready),
    .pack_first   (pack_first),
    .pack_last    (pack_last),
    .pack_data    (pack_data),
    .pack_index   (pack_index),
    .pack_sectors (pack_sectors),
    .pack_raw     (pack_raw),
    .pack_error   (pack_error),
    .meta_valid   (meta_valid),
    .meta_addr    (meta_addr),
    .meta_data    (meta_data),
    .meta_taken   (meta_taken),
    .burst_push   (burst_push),
    .burst_entry  (burst_entry),
    .burst_full   (burst_full),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_addr     (out_addr),
    .out_len      (out_len),
    .out_strb     (out_strb),
    .out_data     (out_data),
    .out_credit   (out_credit)
  );

endmodule
