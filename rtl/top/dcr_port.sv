// AXI4 manager port shared by the two slices of one side. Read requests wait
// in a four-entry FIFO per slice (one entry a request credit) and go out by
// round robin. Write beats wait in a 16-beat FIFO per slice (one entry a beat
// credit) with their burst headers in a FIFO beside it. AW is picked by round
// robin and its slice and length are queued, so W follows the AW order burst
// by burst and the next burst starts in the cycle after the last beat of the
// one before. R and B are always taken and routed to the slice of their ID.
// AR, AW and W each leave through a two-entry FIFO that is filled while it
// has room, so every load, pop and count behind it depends on flops alone,
// and a ready input only pops that FIFO.

module dcr_port #(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_sync,

  // from the two slices' links (slice 2 PORT + j)
  input  logic [1:0]            req_valid,
  input  logic [1:0][39:0]      req_addr,
  input  logic [1:0][3:0]       req_len,
  input  logic [1:0]            out_valid,
  input  logic [1:0]            out_first,
  input  logic [1:0]            out_last,
  input  logic [1:0][39:0]      out_addr,
  input  logic [1:0][3:0]       out_len,
  input  logic [1:0][31:0]      out_strb,
  input  logic [1:0][255:0]     out_data,

  // to the two slices' links
  output logic [1:0]            read_valid,
  output logic                  read_error,
  output logic                  read_last,
  output logic [255:0]          read_data,
  output logic [1:0]            req_credit,
  output logic [1:0]            out_credit,
  output logic [1:0]            response_valid,
  output logic                  response_error,
  output logic [1:0]            busy,

  // AXI4 manager
  output logic [3:0]            m_awid,
  output logic [39:0]           m_awaddr,
  output logic [7:0]            m_awlen,
  output logic [2:0]            m_awsize,
  output logic [1:0]            m_awburst,
  output logic                  m_awlock,
  output logic [3:0]            m_awcache,
  output logic [2:0]            m_awprot,
  output logic                  m_awvalid,
  input  logic                  m_awready,
  output logic [255:0]          m_wdata,
  output logic [31:0]           m_wstrb,
  output logic                  m_wlast,
  output logic                  m_wvalid,
  input  logic                  m_wready,
  input  logic [3:0]            m_bid,
  input  logic [1:0]            m_bresp,
  input  logic                  m_bvalid,
  output logic                  m_bready,
  output logic [3:0]            m_arid,
  output logic [39:0]           m_araddr,
  output logic [7:0]            m_arlen,
  output logic [2:0]            m_arsize,
  output logic [1:0]            m_arburst,
  output logic                  m_arlock,
  output logic [3:0]            m_arcache,
  output logic [2:0]            m_arprot,
  output logic                  m_arvalid,
  input  logic                  m_arready,
  input  logic [3:0]            m_rid,
  input  logic [255:0]          m_rdata,
  input  logic [1:0]            m_rresp,
  input  logic                  m_rlast,
  input  logic                  m_rvalid,
  output logic                  m_rready
);

  localparam logic [3:0] ID0 = 4'(2 * PORT);
  localparam logic [3:0] ID1 = 4'(2 * PORT + 1);

  // fixed burst attributes
  assign m_awsize = 3'd5;
  assign m_awburst = 2'b01;
  assign m_awlock = 1'b0;
  assign m_awcache = 4'b0011;
  assign m_awprot = 3'b000;
  assign m_arsize = 3'd5;
  assign m_arburst = 2'b01;
  assign m_arlock = 1'b0;
  assign m_arcache = 4'b0011;
  assign m_arprot = 3'b000;

  // reads

  logic [1:0]       ar_empty;
  logic [1:0]       ar_full;
  logic [1:0][43:0] ar_head;
  logic [1:0]       ar_pop;
  logic             ar_load;
  logic             ar_pick;
  logic             ar_last_pick;
  logic [1:0]       req_credit_q;
  logic             ar_out_empty;
  logic             ar_out_full;
  logic [44:0]      ar_out;

  for (genvar j = 0; j < 2; j++) begin : g_ar
    dcr_fifo #(.WIDTH(44), .DEPTH(4), .COPIES(1)) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (req_valid[j]),
      .push_data ({req_addr[j], req_len[j]}),
      .pop       (ar_pop[j]),
      .head      (ar_head[j]),
      .empty     (ar_empty[j]),
      .full      (ar_full[j])
    );
  end

  // round robin between the slices
  always_comb begin
    if (!ar_empty[0] && !ar_empty[1]) begin
      ar_pick = !ar_last_pick;
    end else begin
      ar_pick = ar_empty[0];
    end
  end

  assign ar_load = !ar_out_full && (ar_empty != 2'b11);
  assign ar_pop[0] = ar_load && !ar_pick;
  assign ar_pop[1] = ar_load && ar_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_last_pick <= 1'b0;
      req_credit_q <= 2'b00;
    end else begin
      if (ar_load) begin
        ar_last_pick <= ar_pick;
      end
      req_credit_q <= ar_pop;
    end
  end

  // AR output: slice, address and length
  dcr_fifo #(.WIDTH(45), .DEPTH(2), .COPIES(1)) u_ar_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ar_load),
    .push_data ({ar_pick, ar_head[ar_pick]}),
    .pop       (m_arready && !ar_out_empty && rst_n_sync),
    .head      (ar_out),
    .empty     (ar_out_empty),
    .full      (ar_out_full)
  );

  assign m_arvalid = !ar_out_empty && rst_n_sync;
  assign m_araddr = ar_out[43:4];
  assign m_arlen = {4'd0, ar_out[3:0]};
  assign m_arid = ar_out[44] ? ID1 : ID0;
  assign req_credit = req_credit_q;

  // R and B are always taken once out of reset. The ready outputs have flops
  // of their own, apart from the one that qualifies the responses.
  logic take_q;
  logic rready_q;
  logic bready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      take_q <= 1'b1;
      rready_q <= 1'b1;
      bready_q <= 1'b1;
    end
  end

  // read data, routed by ID as it is registered
  logic [1:0]   r_valid_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic [255:0] r_data_q;

  assign m_rready = rready_q && rst_n_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 2'b00;
    end else begin
      r_valid_q[0] <= m_rvalid && take_q && (m_rid == ID0);
      r_valid_q[1] <= m_rvalid && take_q && (m_rid == ID1);
    end
  end

  // The data flops hold between beats. m_rvalid reaches their clock gate
  // through the port buffer alone.
  always_ff @(posedge clk) begin
    if (m_rvalid) begin
      r_resp_q <= m_rresp;
      r_last_q <= m_rlast;
      r_data_q <= m_rdata;
    end
  end

  assign read_valid = r_valid_q;
  assign read_error = (r_resp_q != 2'b00);
  assign read_last = r_last_q;
  assign read_data = r_data_q;

  // writes

  // W data selects: FIFO read pointers in nine groups of 32 lanes, the
  // head's slice in eighteen groups of 16
  localparam int COPIES = 9;
  localparam int HEAD_COPIES = 18;
  localparam int HEAD_PART = 16;

  logic [1:0]        beat_empty;
  logic [1:0]        beat_full;
  logic [1:0][287:0] beat_head;
  logic [1:0]        beat_pop;
  logic [1:0]        aw_empty;
  logic [1:0]        aw_full;
  logic [1:0][43:0]  aw_head;
  logic [1:0]        aw_pop;

  for (genvar j = 0; j < 2; j++) begin : g_w
    dcr_fifo #(.WIDTH(288), .DEPTH(16), .COPIES(COPIES)) u_beats (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (out_valid[j]),
      .push_data ({out_strb[j], out_data[j]}),
      .pop       (beat_pop[j]),
      .head      (beat_head[j]),
      .empty     (beat_empty[j]),
      .full      (beat_full[j])
    );

    dcr_fifo #(.WIDTH(44), .DEPTH(16), .COPIES(2)) u_headers (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (out_valid[j] && out_first[j]),
      .push_data ({out_addr[j], out_len[j]}),
      .pop       (aw_pop[j]),
      .head      (aw_head[j]),
      .empty     (aw_empty[j]),
      .full      (aw_full[j])
    );
  end

  // burst headers
  logic        aw_load;
  logic        aw_pick;
  logic        aw_last_pick;
  logic        aw_out_empty;
  logic        aw_out_full;
  logic [44:0] aw_out;

  // The order queue holds the slice, a single-beat flag and the length of
  // each burst whose AW has gone. It shifts toward entry 0, so its head
  // comes straight from flops. The head's slice is kept again in one flop
  // for each group of W lanes.
  logic [3:0][5:0]        order_q;
  logic [3:0][5:0]        order_next;
  logic [5:0]             order_entry;
  logic [4:0]             order_tail;
  logic [2:0]             order_count;
  logic                   order_empty_q;
  logic                   order_empty_next;
  logic                   order_full_q;
  logic                   order_single_q;
  logic [1:0]             pop_ready_q;
  logic                   order_head;
  logic [3:0]             order_length;
  logic                   order_pop;
  logic [HEAD_COPIES-1:0] order_head_copy;

  assign order_head = order_q[0][5];
  assign order_length = order_q[0][3:0];
  assign order_entry = {aw_pick, (aw_head[aw_pick][3:0] == 4'd0), aw_head[aw_pick][3:0]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      order_tail[i] = (order_count == 3'(i));
    end
    order_tail[4] = (order_count == 3'd4);
    for (int i = 0; i < 4; i++) begin
      if (order_pop) begin
        order_next[i] = (aw_load && order_tail[i + 1]) ? order_entry : ((i < 3) ? order_q[(i + 1) % 4] : 6'd0);
      end else begin
        order_next[i] = (aw_load && order_tail[i]) ? order_entry : order_q[i];
      end
    end
  end

  assign order_empty_next = !aw_load && (order_pop ? order_tail[1] : order_empty_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 3'd0;
      order_empty_q <= 1'b1;
      order_full_q <= 1'b0;
      order_single_q <= 1'b0;
      pop_ready_q <= 2'b00;
    end else begin
      pop_ready_q[0] <= !order_empty_next && !order_next[0][5];
      pop_ready_q[1] <= !order_empty_next && order_next[0][5];
      if (aw_load && !order_pop) begin
        order_count <= order_count + 3'd1;
        order_single_q <= (order_count == 3'd0);
      end else if (order_pop && !aw_load) begin
        order_count <= order_count - 3'd1;
        order_single_q <= (order_count == 3'd2);
      end
      order_empty_q <= order_empty_next;
      order_full_q <= !order_pop && (aw_load ? order_tail[3] : order_full_q);
    end
  end

  always_ff @(posedge clk) begin
    order_q <= order_next;
    order_head_copy <= {HEAD_COPIES{order_next[0][5]}};
  end

  always_comb begin
    if (!aw_empty[0] && !aw_empty[1]) begin
      aw_pick = !aw_last_pick;
    end else begin
      aw_pick = aw_empty[0];
    end
  end

  assign aw_load = !aw_out_full && !order_full_q && (aw_empty != 2'b11);
  assign aw_pop[0] = aw_load && !aw_pick;
  assign aw_pop[1] = aw_load && aw_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_last_pick <= 1'b0;
    end else if (aw_load) begin
      aw_last_pick <= aw_pick;
    end
  end

  // AW output: slice, address and length
  dcr_fifo #(.WIDTH(45), .DEPTH(2), .COPIES(1)) u_aw_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_load),
    .push_data ({aw_pick, aw_head[aw_pick]}),
    .pop       (m_awready && !aw_out_empty && rst_n_sync),
    .head      (aw_out),
    .empty     (aw_out_empty),
    .full      (aw_out_full)
  );

  assign m_awvalid = !aw_out_empty && rst_n_sync;
  assign m_awaddr = aw_out[43:4];
  assign m_awlen = {4'd0, aw_out[3:0]};
  assign m_awid = aw_out[44] ? ID1 : ID0;

  // write data in AW order
  // A slice sends a burst's beats in consecutive cycles, the first with the
  // header, and W reaches a burst two cycles after its header at the
  // earliest. So the head slice's FIFO always holds the beat that W wants,
  // and only the order queue decides a load.
  //
  // With two AWs in the AW output, the second is not yet on the port. When
  // the order queue holds only that burst, its first beat waits, so that
  // AW is shown at least one cycle before its first W beat.
  //
  // w_end_q tells that the next load is the head burst's last beat. It is
  // prepared a cycle ahead, from the head's single-beat flag when the head
  // changes, so no length compare lies in front of order_pop.
  logic         w_load;
  logic         w_room;
  logic         w_end_q;
  logic         w_end_after;
  logic [3:0]   w_beat_q;
  logic         w_out_empty;
  logic         w_out_full;
  logic [288:0] w_out;
  logic [1:0]   out_credit_q;
  logic [287:0] w_next;

  for (genvar b = 0; b < 288; b++) begin : g_w_next
    assign w_next[b] = order_head_copy[b / HEAD_PART] ? beat_head[1][b] : beat_head[0][b];
  end

  assign w_room = !w_out_full && !(aw_out_full && order_single_q);
  assign w_load = w_room && !order_empty_q;
  assign w_end_after = (w_beat_q + 4'd1 == order_length);
  assign beat_pop[0] = w_room && pop_ready_q[0];
  assign beat_pop[1] = w_room && pop_ready_q[1];
  assign order_pop = w_load && w_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_beat_q <= 4'd0;
      w_end_q <= 1'b0;
      out_credit_q <= 2'b00;
    end else begin
      if (order_pop) begin
        w_beat_q <= 4'd0;
      end else if (w_load) begin
        w_beat_q <= w_beat_q + 4'd1;
      end
      if (order_pop || order_empty_q) begin
        w_end_q <= order_next[0][4];
      end else if (w_load) begin
        w_end_q <= w_end_after;
      end
      out_credit_q <= beat_pop;
    end
  end

  // W output: last, strobes and data
  dcr_fifo #(.WIDTH(289), .DEPTH(2), .COPIES(COPIES)) u_w_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (w_load),
    .push_data ({w_end_q, w_next}),
    .pop       (m_wready && !w_out_empty && rst_n_sync),
    .head      (w_out),
    .empty     (w_out_empty),
    .full      (w_out_full)
  );

  assign m_wvalid = !w_out_empty && rst_n_sync;
  assign m_wdata = w_out[255:0];
  assign m_wstrb = w_out[287:256];
  assign m_wlast = w_out[288];
  assign out_credit = out_credit_q;

  // write responses, routed by ID as they are registered
  logic [1:0] b_valid_q;
  logic [1:0] b_resp_q;

  assign m_bready = bready_q && rst_n_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 2'b00;
    end else begin
      b_valid_q[0] <= m_bvalid && take_q && (m_bid == ID0);
      b_valid_q[1] <= m_bvalid && take_q && (m_bid == ID1);
    end
  end

  always_ff @(posedge clk) begin
    if (m_bvalid) begin
      b_resp_q <= m_bresp;
    end
  end

  assign response_valid = b_valid_q;
  assign response_error = (b_resp_q != 2'b00);

  // anything held for a slice keeps its clock running
  for (genvar j = 0; j < 2; j++) begin : g_busy
    assign busy[j] = !ar_empty[j] || !beat_empty[j] || !aw_empty[j] || req_credit_q[j] || out_credit_q[j] || read_valid[j] || response_valid[j];
  end

  // Credits bound every FIFO, so none can overflow.
  ar_credit_bound : assert property (@(posedge clk) disable iff (!rst_n) !(req_valid[0] && ar_full[0]) && !(req_valid[1] && ar_full[1]));
  beat_credit_bound : assert property (@(posedge clk) disable iff (!rst_n) !(out_valid[0] && beat_full[0]) && !(out_valid[1] && beat_full[1]));
  last_matches_length : assert property (@(posedge clk) disable iff (!rst_n) !(out_valid[0] && out_first[0] && (out_last[0] != (out_len[0] == 4'd0))) && !(out_valid[1] && out_first[1] && (out_last[1] != (out_len[1] == 4'd0))));
  header_bound : assert property (@(posedge clk) disable iff (!rst_n) !(out_valid[0] && out_first[0] && aw_full[0]) && !(out_valid[1] && out_first[1] && aw_full[1]));

  order_count_bound : assert property (@(posedge clk) disable iff (!rst_n) (order_count <= 3'd4) && (order_empty_q == (order_count == 3'd0)) && (order_full_q == (order_count == 3'd4)));

  pop_ready_matches_order : assert property (@(posedge clk) disable iff (!rst_n) pop_ready_q == (order_empty_q ? 2'b00 : (order_head ? 2'b10 : 2'b01)));

  // the beat that W loads is in its FIFO
  beat_in_time : assert property (@(posedge clk) disable iff (!rst_n) !(w_load && beat_empty[order_head]));
  order_single_matches : assert property (@(posedge clk) disable iff (!rst_n) order_single_q == (order_count == 3'd1));
  w_end_matches : assert property (@(posedge clk) disable iff (!rst_n) !order_empty_q |-> (w_end_q == (w_beat_q == order_length)));

  head_copies_agree : assert property (@(posedge clk) disable iff (!rst_n) !order_empty_q |-> (order_head_copy == {HEAD_COPIES{order_head}}));

endmodule
