// Write response tracker and color metadata gathering. Every burst that the
// link output sends, and every tile that it drops, is queued here in order,
// and write responses retire the queue from its head. Bytes of tiles written
// without error are gathered into 64-bit words of the color metadata SRAM, and
// a group is handed to the publisher once all its converted tiles retired.
module dcr_meta_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        start,
  input  logic        job_taken,

  // write responses
  input  logic        rsp_valid,
  input  logic        rsp_error,

  // bursts in the order they left
  input  logic        burst_push,
  input  logic [15:0] burst_entry,
  output logic        burst_full,

  // group ends from the walk
  input  logic        group_end_valid,
  input  logic [7:0]  group_end_data,
  output logic        group_end_pop,

  // groups to publish
  output logic        publish_push,
  output logic [8:0]  publish_data,
  input  logic        publish_full,

  // color metadata SRAM writes
  output logic        color_write,
  output logic [7:0]  color_address,
  output logic [63:0] color_data,

  output logic        idle,
  output logic        error
);

  // burst_entry kinds
  localparam logic [1:0] KIND_TILE    = 2'd0;
  localparam logic [1:0] KIND_DROPPED = 2'd1;
  localparam logic [1:0] KIND_META    = 2'd2;

  // response registers
  logic rsp_valid_q;
  logic rsp_error_q;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_error_q <= rsp_error;
  end

  // Responses wait here while the queue head is a dropped tile or a group
  // completes, because rsp_valid has no ready.
  logic       response_pop;
  logic       response_head;
  logic       response_empty;
  logic       response_full;

  dcr_slice_fifo #(
    .WIDTH (1),
    .DEPTH (32)
  ) u_response_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rsp_valid_q),
    .push_data (rsp_error_q),
    .pop       (response_pop),
    .head      (response_head),
    .empty     (response_empty),
    .full      (response_full)
  );

  logic        burst_pop;
  logic [15:0] burst_head;
  logic        burst_empty;

  // Its depth is the limit of 32 write bursts waiting for responses.
  dcr_slice_fifo #(
    .WIDTH       (16),
    .DEPTH       (32),
    .HEAD_COUNTS (1'b1)
  ) u_burst_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (burst_push),
    .push_data (burst_entry),
    .pop       (burst_pop),
    .head      (burst_head),
    .empty     (burst_empty),
    .full      (burst_full)
  );

  logic [1:0] head_kind;
  logic [5:0] head_tile;
  logic [7:0] head_byte;

  assign head_kind = burst_head[15:14];
  assign head_tile = burst_head[13:8];
  assign head_byte = burst_head[7:0];

  // group state
  logic [6:0]  retired;
  logic [4:0]  slot;
  logic [2:0]  gather_word;
  logic [63:0] gather_data;
  logic        gather_dirty;
  logic [7:0]  written;
  logic        group_skip;
  logic [6:0]  group_count;
  logic        complete;

  assign group_skip  = group_end_data[7];
  assign group_count = group_end_data[6:0];

  assign complete      = group_end_valid && (retired == group_count) && !publish_full;
  assign group_end_pop = complete;

  // retire
  logic retire;
  logic retire_tile;
  logic byte_ok;
  logic new_word;

  always_comb begin
    retire = 1'b0;
    if (!complete && !burst_empty) begin
      retire = (head_kind == KIND_DROPPED) || !response_empty;
    end
  end

  assign retire_tile  = retire && (head_kind != KIND_META);
  assign burst_pop    = retire;
  assign response_pop = retire && (head_kind != KIND_DROPPED);
  assign byte_ok      = retire && (head_kind == KIND_TILE) && !response_head;
  assign new_word     = gather_word != head_tile[5:3];

  // publish entry: skip, words written
  assign publish_push = complete;
  assign publish_data = {group_skip, written | ((gather_dirty && !group_skip) ? 8'(1) << gather_word : 8'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired      <= '0;
      slot         <= '0;
      gather_dirty <= 1'b0;
      written      <= '0;
      color_write  <= 1'b0;
      error        <= 1'b0;
    end else begin
      if (start) begin
        slot <= '0;
      end else if (complete) begin
        slot <= slot + 5'd1;
      end
      if (complete) begin
        retired <= '0;
      end else if (retire_tile) begin
        retired <= retired + 7'd1;
      end
      if (complete) begin
        gather_dirty <= 1'b0;
        written      <= '0;
      end else if (byte_ok) begin
        gather_dirty <= 1'b1;
        if (gather_dirty && new_word) begin
          written[gather_word] <= 1'b1;
        end
      end
      color_write <= (complete && gather_dirty && !group_skip) || (byte_ok && gather_dirty && new_word);
      // Every job clears the flag, an empty one too, as it has no start.
      if (job_taken) begin
        error <= 1'b0;
      end
      if (retire && (head_kind == KIND_DROPPED)) begin
        error <= 1'b1;
      end
      if (retire && (head_kind != KIND_DROPPED) && response_head) begin
        error <= 1'b1;
      end
    end
  end

  // gather register and the SRAM write it leaves behind
  always_ff @(posedge clk) begin
    if (byte_ok) begin
      gather_word <= head_tile[5:3];
      for (int b = 0; b < 8; b++) begin
        if (b == int'(head_tile[2:0])) begin
          gather_data[8*b +: 8] <= head_byte;
        end else if (new_word || !gather_dirty) begin
          gather_data[8*b +: 8] <= 8'd0;
        end
      end
    end
    color_address <= {slot, gather_word};
    color_data    <= gather_data;
  end

  assign idle = burst_empty;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rsp_valid_q && response_full));
      assert (!(group_end_valid && (retired > group_count)));
    end
  end

endmodule
