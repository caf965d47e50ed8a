// Metadata logic of the slice. It takes the job message from the link input,
// walks the job's groups through the issue part (metadata fetch, tile commands
// and reads), the response tracker (color metadata gathering) and the
// publisher (color metadata bursts), and raises the done event once the last
// color metadata write has its response, or at once for an empty job.
module dcr_metadata (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,

  // job register
  input  logic         job_valid,
  input  logic [210:0] job_message,
  output logic         job_take,

  // read requests
  output logic         read_valid,
  output logic [39:0]  read_addr,
  output logic [3:0]   read_len,
  output logic         read_to_meta,
  input  logic         read_grant,

  // depth metadata beats
  input  logic         meta_beat_valid,
  input  logic [255:0] meta_beat_data,
  input  logic         meta_beat_error,
  output logic         meta_beat_ready,

  // converter commands
  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [2:0]   tile_code,
  output logic [23:0]  tile_index,
  output logic [23:0]  tile_clear,

  // link output
  output logic [31:0]  tile_base,
  input  logic         burst_push,
  input  logic [15:0]  burst_entry,
  output logic         burst_full,
  output logic         meta_valid,
  output logic [39:0]  meta_addr,
  output logic [511:0] meta_data,
  input  logic         meta_taken,

  // write responses
  input  logic         rsp_valid,
  input  logic         rsp_error,

  // status
  output logic         st_busy,
  output logic         st_done,
  output logic         st_done_seq,
  output logic         st_error
);

  // job copy, the units start a cycle later
  logic [34:0] depth_meta_base;
  logic [33:0] color_meta_base;
  logic        sequence_bit;
  logic [23:0] first_tile;
  logic [23:0] last_tile;
  logic [17:0] first_group;
  logic [17:0] last_group;
  logic        start;
  logic        empty_pending;

  assign job_take = job_valid && !st_busy;

  always_ff @(posedge clk) begin
    if (job_take) begin
      tile_base       <= job_message[31:0];
      depth_meta_base <= job_message[66:32];
      color_meta_base <= job_message[100:67];
      tile_clear      <= job_message[124:101];
      sequence_bit    <= job_message[125];
      first_tile      <= job_message[150:127];
      last_tile       <= job_message[174:151];
      first_group     <= job_message[192:175];
      last_group      <= job_message[210:193];
    end
  end

  // groups between the units
  logic        walk_done;
  logic        group_end_push;
  logic [7:0]  group_end_push_data;
  logic        group_end_full;
  logic        group_end_pop;
  logic [7:0]  group_end_head;
  logic        group_end_empty;
  logic        publish_push;
  logic [8:0]  publish_push_data;
  logic        publish_full;
  logic        publish_pop;
  logic [8:0]  publish_head;
  logic        publish_empty;
  logic        slot_free;
  logic        reserved_error;
  logic        meta_error;
  logic        track_idle;
  logic        track_error;
  logic        publish_idle;

  dcr_meta_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .tile_base       (tile_base),
    .depth_meta_base (depth_meta_base),
    .first_tile      (first_tile),
    .last_tile       (last_tile),
    .first_group     (first_group),
    .last_group      (last_group),
    .walk_done       (walk_done),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_len        (read_len),
    .read_to_meta    (read_to_meta),
    .read_grant      (read_grant),
    .meta_beat_valid (meta_beat_valid),
    .meta_beat_data  (meta_beat_data),
    .meta_beat_error (meta_beat_error),
    .meta_beat_ready (meta_beat_ready),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_code       (tile_code),
    .tile_index      (tile_index),
    .group_end_push  (group_end_push),
    .group_end_data  (group_end_push_data),
    .group_end_full  (group_end_full),
    .slot_free       (slot_free),
    .reserved_error  (reserved_error),
    .meta_error      (meta_error)
  );

  // Both group queues hold a whole window, so only the window limits how
  // far the walk runs ahead of slow write responses.
  dcr_slice_fifo #(
    .WIDTH (8),
    .DEPTH (32)
  ) u_group_end_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (group_end_push),
    .push_data (group_end_push_data),
    .pop       (group_end_pop),
    .head      (group_end_head),
    .empty     (group_end_empty),
    .full      (group_end_full)
  );

  // color metadata SRAM, tracker writes first
  logic        color_write;
  logic [7:0]  color_write_address;
  logic [63:0] color_write_data;
  logic        color_read;
  logic [7:0]  color_read_address;
  logic [63:0] color_read_data;

  dcr_meta_track u_track (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_rst_n       (pin_rst_n),
    .start           (start),
    .job_taken       (job_take),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .burst_push      (burst_push),
    .burst_entry     (burst_entry),
    .burst_full      (burst_full),
    .group_end_valid (!group_end_empty),
    .group_end_data  (group_end_head),
    .group_end_pop   (group_end_pop),
    .publish_push    (publish_push),
    .publish_data    (publish_push_data),
    .publish_full    (publish_full),
    .color_write     (color_write),
    .color_address   (color_write_address),
    .color_data      (color_write_data),
    .idle            (track_idle),
    .error           (track_error)
  );

  dcr_slice_fifo #(
    .WIDTH (9),
    .DEPTH (32)
  ) u_publish_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (publish_push),
    .push_data (publish_push_data),
    .pop       (publish_pop),
    .head      (publish_head),
    .empty     (publish_empty),
    .full      (publish_full)
  );

  dcr_sram_256x64 u_color_meta (
    .clk          (clk),
    .chip_enable  (color_write || color_read),
    .write_enable (color_write),
    .address      (color_write ? color_write_address : color_read_address),
    .write_data   (color_write_data),
    .read_data    (color_read_data)
  );

  dcr_meta_publish u_publish (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .color_meta_base (color_meta_base),
    .first_group     (first_group),
    .publish_valid   (!publish_empty),
    .publish_data    (publish_head),
    .publish_pop     (publish_pop),
    .color_read      (color_read),
    .color_address   (color_read_address),
    .color_busy      (color_write),
    .color_read_data (color_read_data),
    .slot_free       (slot_free),
    .meta_valid      (meta_valid),
    .meta_addr       (meta_addr),
    .meta_data       (meta_data),
    .meta_taken      (meta_taken),
    .idle            (publish_idle)
  );

  // status
  logic job_error;
  logic finish;

  assign finish = st_busy && !start && (empty_pending || (walk_done && group_end_empty && publish_empty && publish_idle && track_idle));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_busy       <= 1'b0;
      st_done       <= 1'b0;
      st_done_seq   <= 1'b0;
      st_error      <= 1'b0;
      empty_pending <= 1'b0;
      start         <= 1'b0;
      job_error     <= 1'b0;
    end else begin
      if (job_take) begin
        st_busy <= 1'b1;
      end else if (finish) begin
        st_busy <= 1'b0;
      end
      st_done       <= finish;
      empty_pending <= job_take && job_message[126];
      start         <= job_take && !job_message[126];
      if (job_take) begin
        job_error <= 1'b0;
      end else if (reserved_error || meta_error) begin
        job_error <= 1'b1;
      end
      if (finish) begin
        st_done_seq <= sequence_bit;
        st_error    <= job_error || track_error;
      end
    end
  end

endmodule
