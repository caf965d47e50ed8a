// Link output of the slice. Converted tile beats are buffered until their
// tile is complete, a tile with an error is discarded, and every tile leaves
// a descriptor in order. A burst is sent only when the out credits cover all
// its beats, so its beats leave back to back, and the color metadata bursts of
// the publisher go out between tile bursts. Every burst sent or tile dropped
// is reported, in order, to the response tracker.
module dcr_link_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic [31:0]  tile_base,

  // converter pack stream
  input  logic         pack_valid,
  output logic         pack_ready,
  input  logic         pack_first,
  input  logic         pack_last,
  input  logic [255:0] pack_data,
  input  logic [23:0]  pack_index,
  input  logic [3:0]   pack_sectors,
  input  logic         pack_raw,
  input  logic         pack_error,

  // color metadata bursts
  input  logic         meta_valid,
  input  logic [39:0]  meta_addr,
  input  logic [511:0] meta_data,
  output logic         meta_taken,

  // response tracker
  output logic         burst_push,
  output logic [15:0]  burst_entry,
  input  logic         burst_full,

  // link pins
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [39:0]  out_addr,
  output logic [3:0]   out_len,
  output logic [31:0]  out_strb,
  output logic [255:0] out_data,
  input  logic         out_credit
);

  localparam int OUT_CREDITS = 16;

  localparam logic [1:0] KIND_TILE    = 2'd0;
  localparam logic [1:0] KIND_DROPPED = 2'd1;
  localparam logic [1:0] KIND_META    = 2'd2;

  logic out_credit_q;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      out_credit_q <= 1'b0;
    end else begin
      out_credit_q <= out_credit;
    end
  end

  // tile beat buffer
  logic [15:0][255:0] buffer;
  logic [4:0]   write_ptr;
  logic [4:0]   read_ptr;
  logic [4:0]   tile_start;
  logic [2:0]   beat_count;
  logic         tile_error;
  logic         buffer_full;
  logic         accept;
  logic         drop;
  logic [2:0]   tile_len;
  logic [4:0]   start_ptr;

  // descriptors: dropped, tile index, length, metadata byte
  logic        desc_push;
  logic [35:0] desc_push_data;
  logic        desc_pop;
  logic [35:0] desc_head;
  logic        desc_empty;
  logic        desc_full;

  assign buffer_full = (write_ptr[4] != read_ptr[4]) && (write_ptr[3:0] == read_ptr[3:0]);
  assign pack_ready  = !buffer_full && !desc_full;
  assign accept      = pack_valid && pack_ready;
  assign drop        = pack_error || (!pack_first && tile_error);
  assign tile_len    = pack_first ? 3'd0 : beat_count;
  assign start_ptr   = pack_first ? write_ptr : tile_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      tile_start <= '0;
      beat_count <= '0;
      tile_error <= 1'b0;
    end else if (accept) begin
      if (pack_last && drop) begin
        write_ptr <= start_ptr;
      end else begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pack_first) begin
        tile_start <= write_ptr;
        beat_count <= 3'd1;
        tile_error <= pack_error;
      end else begin
        beat_count <= beat_count + 3'd1;
        tile_error <= tile_error || pack_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer[write_ptr[3:0]] <= pack_data;
    end
  end

  assign desc_push      = accept && pack_last;
  assign desc_push_data = {drop, pack_index, tile_len, pack_raw ? 8'h28 : {4'h1, pack_sectors}};

  dcr_slice_fifo #(
    .WIDTH (36),
    .DEPTH (16)
  ) u_desc_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (desc_push),
    .push_data (desc_push_data),
    .pop       (desc_pop),
    .head      (desc_head),
    .empty     (desc_empty),
    .full      (desc_full)
  );

  logic        head_dropped;
  logic [23:0] head_index;
  logic [2:0]  head_len;
  logic [5:0]  head_tile;
  logic [7:0]  head_byte;

  assign head_dropped = desc_head[35];
  assign head_index   = desc_head[34:11];
  assign head_len     = desc_head[10:8];
  assign head_tile    = head_index[5:0];
  assign head_byte    = desc_head[7:0];

  // burst selection
  logic [4:0] credits;
  logic [2:0] remaining;
  logic       sending;
  logic       send_meta;
  logic       start_meta;
  logic       start_tile;
  logic       drop_pop;
  logic       load;
  logic       load_meta;

  assign sending    = remaining != 3'd0;
  assign start_meta = !sending && meta_valid && (credits >= 5'd2) && !burst_full;
  assign start_tile = !sending && !start_meta && !desc_empty && !head_dropped
                      && (credits > {2'b00, head_len}) && !burst_full;
  assign drop_pop   = !start_meta && !start_tile && !desc_empty && head_dropped && !burst_full;
  assign desc_pop   = start_tile || drop_pop;
  assign load       = start_meta || start_tile || sending;
  assign load_meta  = start_meta || (sending && send_meta);
  assign meta_taken = sending && send_meta;

  always_comb begin
    burst_push  = start_meta || start_tile || drop_pop;
    burst_entry = {KIND_TILE, head_tile, head_byte};
    if (start_meta) begin
      burst_entry = {KIND_META, 14'd0};
    end else if (drop_pop) begin
      burst_entry = {KIND_DROPPED, head_tile, 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= 5'(OUT_CREDITS);
      remaining <= '0;
      send_meta <= 1'b0;
      read_ptr  <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_addr  <= '0;
      out_len   <= '0;
      out_strb  <= '0;
    end else begin
      credits <= credits - (start_meta ? 5'd2 : 5'd0) - (start_tile ? 5'(head_len) + 5'd1 : 5'd0)
                 + (out_credit_q ? 5'd1 : 5'd0);
      if (start_meta) begin
        remaining <= 3'd1;
        send_meta <= 1'b1;
      end else if (start_tile) begin
        remaining <= head_len;
        send_meta <= 1'b0;
      end else if (sending) begin
        remaining <= remaining - 3'd1;
      end
      if (load && !load_meta) begin
        read_ptr <= read_ptr + 5'd1;
      end
      out_valid <= load;
      out_first <= start_meta || start_tile;
      out_last  <= start_meta ? 1'b0 : start_tile ? (head_len == 3'd0) : (sending && (remaining == 3'd1));
      if (start_meta) begin
        out_addr <= meta_addr;
        out_len  <= 4'd1;
      end else if (start_tile) begin
        out_addr <= {tile_base + {8'd0, head_index}, 8'd0};
        out_len  <= {1'b0, head_len};
      end else if (out_valid) begin
        out_addr <= '0;
        out_len  <= '0;
      end
      for (int b = 0; b < 32; b++) begin
        if (start_meta) begin
          out_strb[b] <= |meta_data[8*b +: 8];
        end else if (load_meta) begin
          out_strb[b] <= |meta_data[256 + 8*b +: 8];
        end else begin
          out_strb[b] <= load;
        end
      end
    end
  end

  // Data is cleared once after each burst, not every idle cycle, so the
  // register keeps its clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (load) begin
      if (start_meta) begin
        out_data <= meta_data[255:0];
      end else if (load_meta) begin
        out_data <= meta_data[511:256];
      end else begin
        out_data <= buffer[read_ptr[3:0]];
      end
    end else if (out_valid) begin
      out_data <= '0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= 5'(OUT_CREDITS));
      assert (!(accept && pack_last && !drop && (pack_sectors != 4'(tile_len) + 4'd1)));
    end
  end

endmodule
