// Barrier command queue of four entries behind a command register at the
// port. A command is taken into the register in its handshake cycle and
// written into the queue in the next, together with a copy of the descriptor
// it names. That copy comes from a shadow of the descriptors that lags the
// register block by one cycle, so it holds what the registers held in the
// handshake cycle. The head entry stays in place until its barrier completes.

module dcr_queue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_n_sync,
  input  logic                cfg_open,
  input  logic                cfg_ready,
  input  logic                cfg_ready_next,
  input  logic                cfg_edge,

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
  input  logic                desc_changed,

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

  // command handshake
  // Two equal flops hold the ready state: one drives only the port, the
  // other the internal handshake. cfg_ready changes only on a cfg_clk edge
  // (cfg_edge high in the cycle before), when it takes cfg_ready_next, so the
  // flops follow it in step. cfg_open closes them on a cfg_rst_n before the
  // register block clears.
  logic       port_ready_q;
  logic       take_ready_q;
  logic       take_open;
  logic       accept;
  logic [2:0] held_q;
  logic [2:0] held_kept;
  logic [2:0] held_taken;
  logic       cfg_ready_after;
  logic       ready_taken;
  logic       ready_kept;

  assign bar_cmd_ready = port_ready_q && rst_n_sync;
  assign take_open = take_ready_q && rst_n_sync;
  assign accept = bar_cmd_valid && take_open;

  // Both next states come from flops, and bar_cmd_valid only picks one.
  assign held_kept = held_q - {2'd0, pop};
  assign held_taken = held_kept + 3'd1;
  assign cfg_ready_after = cfg_edge ? cfg_ready_next : cfg_ready;
  assign ready_taken = (held_kept != 3'd3) && cfg_ready_after && cfg_open;
  assign ready_kept = (held_kept != 3'd4) && cfg_ready_after && cfg_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 3'd0;
      port_ready_q <= 1'b0;
      take_ready_q <= 1'b0;
    end else if (accept) begin
      held_q <= held_taken;
      port_ready_q <= ready_taken;
      take_ready_q <= ready_taken;
    end else begin
      held_q <= held_kept;
      port_ready_q <= ready_kept;
      take_ready_q <= ready_kept;
    end
  end

  // command register
  logic        stage_valid_q;
  logic [15:0] stage_tag_q;
  logic [1:0]  stage_select_q;
  logic [23:0] stage_first_q;
  logic [23:0] stage_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (take_ready_q) begin
      stage_tag_q <= bar_cmd_data[15:0];
      stage_select_q <= bar_cmd_data[17:16];
      stage_first_q <= bar_cmd_data[55:32];
      stage_count_q <= bar_cmd_data[87:64];
    end
  end

  // Descriptor shadow on clk. A descriptor changes only on a cfg_clk edge,
  // after which desc_changed stays high for two clk cycles.
  logic [3:0][31:0] shadow_tile;
  logic [3:0][34:0] shadow_dmeta;
  logic [3:0][33:0] shadow_cmeta;
  logic [3:0][23:0] shadow_clear;
  logic [3:0]       shadow_valid;

  always_ff @(posedge clk) begin
    if (desc_changed) begin
      shadow_tile <= desc_tile;
      shadow_dmeta <= desc_dmeta;
      shadow_cmeta <= desc_cmeta;
      shadow_clear <= desc_clear;
      shadow_valid <= desc_valid;
    end
  end

  // queue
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= 2'd0;
      tail_ptr <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (stage_valid_q) begin
        tail_ptr <= tail_ptr + 2'd1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 2'd1;
      end
      count_q <= count_q + {2'd0, stage_valid_q} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      tag[tail_ptr] <= stage_tag_q;
      first[tail_ptr] <= stage_first_q;
      count[tail_ptr] <= stage_count_q;
      tile[tail_ptr] <= shadow_tile[stage_select_q];
      dmeta[tail_ptr] <= shadow_dmeta[stage_select_q];
      cmeta[tail_ptr] <= shadow_cmeta[stage_select_q];
      clear[tail_ptr] <= shadow_clear[stage_select_q];
      valid[tail_ptr] <= shadow_valid[stage_select_q];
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
  assign queued = held_q;

  pop_needs_head : assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));
  held_counts_register : assert property (@(posedge clk) disable iff (!rst_n) held_q == count_q + {2'd0, stage_valid_q});
  ready_copies_agree : assert property (@(posedge clk) disable iff (!rst_n) port_ready_q == take_ready_q);
  ready_follows_register_block : assert property (@(posedge clk) disable iff (!rst_n) !port_ready_q || cfg_ready);

endmodule
