// Barrier command queue of four entries. An accepted command takes a copy of
// the descriptor it names in the same cycle, so a later register write never
// reaches a queued barrier. The head entry stays in place until its barrier
// completes, and the check and dealer read it from there.

module dcr_queue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_n_sync,
  input  logic                cfg_rst_n_core,
  input  logic                cfg_ready,

  // command port
  input  logic                bar_cmd_valid,
  output logic                bar_cmd_ready,
  input  logic [127:0]        bar_cmd_data,

  // descriptors from the register block
  input  logic [3:0][31:0]    desc_tile,
  input  logic [3:0][34:0]    desc_dmeta,
  input  logic [3:0][33:0]    desc_cmeta,
  input  logic [3:0][23:0]    desc_clear,
  input  logic [3:0]          desc_valid,

  // head entry
  input  logic                pop,
  output logic                head_valid,
  output logic [15:0]         head_tag,
  output logic [23:0]         head_first,
  output logic [23:0]         head_count,
  output logic [31:0]         head_tile,
  output logic [34:0]         head_dmeta,
  output logic [33:0]         head_cmeta,
  output logic [23:0]         head_clear,
  output logic                head_desc_valid,
  output logic [2:0]          queued
);

  logic [3:0][15:0] tag;
  logic [3:0][23:0] first;
  logic [3:0][23:0] count;
  logic [3:0][31:0] tile;
  logic [3:0][34:0] dmeta;
  logic [3:0][33:0] cmeta;
  logic [3:0][23:0] clear;
  logic [3:0]       valid;
  logic [1:0]       head_ptr;
  logic [1:0]       tail_ptr;
  logic [2:0]       count_q;
  logic [2:0]       count_next;
  logic             room_q;
  logic             accept;
  logic [1:0]       select;

  // Descriptor registers change on cfg_clk, which is clk divided in the
  // spine, so the copy below is an ordinary timed path. cfg_ready is low
  // from the register block's reset until it has left it, and cfg_rst_n_core
  // covers the cycles before its reset takes effect.
  assign bar_cmd_ready = room_q && cfg_ready && cfg_rst_n_core && rst_n_sync;
  assign accept = bar_cmd_valid && bar_cmd_ready;
  assign select = bar_cmd_data[17:16];
  assign count_next = count_q + {2'd0, accept} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= 2'd0;
      tail_ptr <= 2'd0;
      count_q <= 3'd0;
      room_q <= 1'b0;
    end else begin
      if (accept) begin
        tail_ptr <= tail_ptr + 2'd1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 2'd1;
      end
      count_q <= count_next;
      room_q <= (count_next != 3'd4);
    end
  end

  // entry write with the descriptor copy
  always_ff @(posedge clk) begin
    if (accept) begin
      tag[tail_ptr] <= bar_cmd_data[15:0];
      first[tail_ptr] <= bar_cmd_data[55:32];
      count[tail_ptr] <= bar_cmd_data[87:64];
      tile[tail_ptr] <= desc_tile[select];
      dmeta[tail_ptr] <= desc_dmeta[select];
      cmeta[tail_ptr] <= desc_cmeta[select];
      clear[tail_ptr] <= desc_clear[select];
      valid[tail_ptr] <= desc_valid[select];
    end
  end

  assign head_valid = (count_q != 3'd0);
  assign head_tag = tag[head_ptr];
  assign head_first = first[head_ptr];
  assign head_count = count[head_ptr];
  assign head_tile = tile[head_ptr];
  assign head_dmeta = dmeta[head_ptr];
  assign head_cmeta = cmeta[head_ptr];
  assign head_clear = clear[head_ptr];
  assign head_desc_valid = valid[head_ptr];
  assign queued = count_q;

  pop_needs_head : assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
