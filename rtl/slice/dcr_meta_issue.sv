// Metadata fetch and tile issue. Depth metadata beats are fetched a few groups
// ahead of the walk into the depth metadata SRAM (eight 32-bit words a group,
// slot = group sequence mod 32), within a window of 32 groups that the
// publisher frees. A beat that arrives while the walk waits for its group
// skips the SRAM and loads the group's codes register at once. The walk queues
// a converter command and a tile read for every tile in range, and hands the
// count of converted tiles of the group to the response tracker.
module dcr_meta_issue (
  input  logic         clk,
  input  logic         rst_n,

  // job
  input  logic         start,
  input  logic [31:0]  tile_base,
  input  logic [34:0]  depth_meta_base,
  input  logic [23:0]  first_tile,
  input  logic [23:0]  last_tile,
  input  logic [17:0]  first_group,
  input  logic [17:0]  last_group,
  output logic         walk_done,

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

  // group ends to the response tracker
  output logic         group_end_push,
  output logic [7:0]   group_end_data,
  input  logic         group_end_full,

  // window slot freed by the publisher
  input  logic         slot_free,

  // errors
  output logic         reserved_error,
  output logic         meta_error
);

  localparam int WINDOW = 32;
  localparam int AHEAD  = 3;

  // metadata fetch
  logic        fetch_done;
  logic [17:0] fetch_group;
  logic [5:0]  window_used;
  logic [2:0]  ahead;
  logic        fetch_valid;
  logic [34:0] fetch_addr;
  logic        fetch_load;
  logic        fetch_grant;
  logic        walk_start;
  logic        direct_start;
  logic        walk_begin;

  assign fetch_load = !fetch_valid && !fetch_done && (window_used != 6'(WINDOW)) && (ahead != 3'(AHEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_done  <= 1'b1;
      fetch_valid <= 1'b0;
      window_used <= '0;
      ahead       <= '0;
    end else begin
      if (start) begin
        fetch_done <= 1'b0;
      end else if (fetch_load && (fetch_group == last_group)) begin
        fetch_done <= 1'b1;
      end
      if (fetch_load) begin
        fetch_valid <= 1'b1;
      end else if (fetch_grant) begin
        fetch_valid <= 1'b0;
      end
      window_used <= window_used + (fetch_load ? 6'd1 : 6'd0) - (slot_free ? 6'd1 : 6'd0);
      ahead       <= ahead + (fetch_load ? 3'd1 : 3'd0) - (walk_begin ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_group <= first_group;
    end else if (fetch_load) begin
      fetch_group <= fetch_group + 18'd4;
    end
    if (fetch_load) begin
      fetch_addr <= depth_meta_base + 35'(fetch_group);
    end
  end

  // depth metadata SRAM
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_read_data;

  // metadata beat, written to the SRAM a word a cycle
  logic         hold_valid;
  logic [255:0] hold_data;
  logic [2:0]   hold_word;
  logic [4:0]   meta_slot;
  logic         status_push;
  logic         status_error;
  logic         meta_accept;
  logic         hold_load;

  assign meta_beat_ready = !hold_valid;
  assign meta_accept     = meta_beat_valid && !hold_valid;
  assign hold_load       = meta_accept && !meta_beat_error && !direct_start;
  assign status_push     = (meta_accept && meta_beat_error) || (hold_valid && (hold_word == 3'd7));
  assign status_error    = !hold_valid;
  assign meta_error      = meta_accept && meta_beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_word  <= '0;
      meta_slot  <= '0;
    end else begin
      if (start) begin
        meta_slot <= '0;
      end else if (status_push || direct_start) begin
        meta_slot <= meta_slot + 5'd1;
      end
      if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (hold_valid && (hold_word == 3'd7)) begin
        hold_valid <= 1'b0;
      end
      if (hold_valid) begin
        hold_word <= hold_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= meta_beat_data;
    end else if (hold_valid) begin
      hold_data <= {32'd0, hold_data[255:32]};
    end
  end

  // one entry a fetched group: its metadata beat came back with an error
  logic status_empty;
  logic status_full;
  logic status_head;

  dcr_slice_fifo #(
    .WIDTH (1),
    .DEPTH (4)
  ) u_status_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (status_push),
    .push_data (status_error),
    .pop       (walk_start),
    .head      (status_head),
    .empty     (status_empty),
    .full      (status_full)
  );

  // walk state
  logic         walk_active;
  logic [17:0]  walk_group;
  logic [4:0]   walk_slot;
  logic [5:0]   tile;
  logic [5:0]   tile_end;
  logic [6:0]   converted;
  logic         word_valid;
  logic         word_pending;
  logic         whole_group;
  logic [255:0] codes;
  logic         word_read;
  logic         skip_group;

  assign walk_start = !walk_done && !walk_active && !status_empty && !(status_head && group_end_full);
  assign skip_group = walk_start && status_head;
  assign walk_begin = walk_start || direct_start;

  // The walk waits for exactly the group of a beat that arrives while the
  // status queue is empty and no beat is held, so that beat starts the walk.
  assign direct_start = meta_accept && !meta_beat_error && !walk_done && !walk_active && status_empty;

  // Metadata writes take the SRAM first, because a held beat blocks the
  // dispatch of the tile beats queued behind it.
  assign word_read    = walk_active && !word_valid && !word_pending && !hold_valid;
  assign sram_enable  = hold_valid || word_read;
  assign sram_write   = hold_valid;
  assign sram_address = hold_valid ? {meta_slot, hold_word} : {walk_slot, tile[5:3]};

  dcr_sram_256x32 u_depth_meta (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (hold_data[31:0]),
    .read_data    (sram_read_data)
  );

  // tile decode
  logic [3:0]  code;
  logic        code_reserved;
  logic        code_read;
  logic        tile_step;
  logic        tile_last;
  logic        command_full;
  logic        command_push;
  logic        tile_read_valid;
  logic        tile_read_load;
  logic        tile_read_grant;
  logic [31:0] tile_read_addr;
  logic [2:0]  tile_read_len;

  assign code          = codes[{tile, 2'b00} +: 4];
  assign code_reserved = code > 4'd5;
  assign code_read     = (code != 4'd0) && !code_reserved;
  assign tile_last     = tile == tile_end;

  always_comb begin
    tile_step = walk_active && word_valid;
    if (tile_last && group_end_full) begin
      tile_step = 1'b0;
    end
    if (!code_reserved && command_full) begin
      tile_step = 1'b0;
    end
    if (code_read && tile_read_valid) begin
      tile_step = 1'b0;
    end
  end

  assign command_push   = tile_step && !code_reserved;
  assign tile_read_load = tile_step && code_read;
  assign reserved_error = tile_step && code_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done    <= 1'b1;
      walk_active  <= 1'b0;
      word_valid   <= 1'b0;
      word_pending <= 1'b0;
      whole_group  <= 1'b0;
      walk_slot    <= '0;
    end else begin
      if (start) begin
        walk_done <= 1'b0;
        walk_slot <= '0;
      end else begin
        if ((skip_group || (tile_step && tile_last)) && (walk_group == last_group)) begin
          walk_done <= 1'b1;
        end
        if (skip_group || (tile_step && tile_last)) begin
          walk_slot <= walk_slot + 5'd1;
        end
      end
      if ((walk_start && !status_head) || direct_start) begin
        walk_active <= 1'b1;
      end else if (tile_step && tile_last) begin
        walk_active <= 1'b0;
      end
      if (direct_start) begin
        whole_group <= 1'b1;
      end else if (tile_step && tile_last) begin
        whole_group <= 1'b0;
      end
      word_pending <= word_read;
      if (word_pending || direct_start) begin
        word_valid <= 1'b1;
      end else if (tile_step && (((tile[2:0] == 3'd7) && !whole_group) || tile_last)) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_group <= first_group;
    end else if (skip_group || (tile_step && tile_last)) begin
      walk_group <= walk_group + 18'd4;
    end
    if (walk_begin) begin
      tile      <= (first_tile[23:6] == walk_group) ? first_tile[5:0] : 6'd0;
      tile_end  <= (last_tile[23:6] == walk_group) ? last_tile[5:0] : 6'd63;
      converted <= '0;
    end else if (tile_step) begin
      tile      <= tile + 6'd1;
      converted <= converted + (code_reserved ? 7'd0 : 7'd1);
    end
  end

  // codes of the walked group, whole from a direct beat or a word at a time
  for (genvar index = 0; index < 8; index++) begin : g_codes
    always_ff @(posedge clk) begin
      if (direct_start) begin
        codes[32*index +: 32] <= meta_beat_data[32*index +: 32];
      end else if (word_pending && tile[5:3] == 3'(index)) begin
        codes[32*index +: 32] <= sram_read_data;
      end
    end
  end

  // group end: converted tile count, or a skip when the fetch failed
  assign group_end_push = skip_group || (tile_step && tile_last);
  assign group_end_data = {skip_group, skip_group ? 7'd0 : converted + (code_reserved ? 7'd0 : 7'd1)};

  // tile read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_read_valid <= 1'b0;
    end else if (tile_read_load) begin
      tile_read_valid <= 1'b1;
    end else if (tile_read_grant) begin
      tile_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_read_load) begin
      tile_read_addr <= tile_base + {8'd0, walk_group, tile};
      tile_read_len  <= (code == 4'd1) ? 3'd0 : (code == 4'd5) ? 3'd7 : 3'd1;
    end
  end

  // Metadata fetches go first: they are rare and keep the walk fed.
  assign read_valid      = fetch_valid || tile_read_valid;
  assign read_to_meta    = fetch_valid;
  assign read_addr       = fetch_valid ? {fetch_addr, 5'd0} : {tile_read_addr, 8'd0};
  assign read_len        = fetch_valid ? 4'd0 : {1'b0, tile_read_len};
  assign fetch_grant     = read_grant && fetch_valid;
  assign tile_read_grant = read_grant && !fetch_valid;

  // converter command queue
  logic        command_empty;
  logic [26:0] command_head;

  dcr_slice_fifo #(
    .WIDTH (27),
    .DEPTH (16)
  ) u_command_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (command_push),
    .push_data ({code[2:0], walk_group, tile}),
    .pop       (tile_valid && tile_ready),
    .head      (command_head),
    .empty     (command_empty),
    .full      (command_full)
  );

  assign tile_valid = !command_empty;
  assign tile_code  = command_head[26:24];
  assign tile_index = command_head[23:0];

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (window_used <= 6'(WINDOW));
      assert (!(status_push && status_full));
      assert (!(direct_start && walk_start));
    end
  end

endmodule
