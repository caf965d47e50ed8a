// AXI4 manager port shared by the two slices of one side. Read requests wait
// in a four-entry FIFO per slice (one entry a request credit) and go out by
// round robin. Write beats wait in a 16-beat FIFO per slice (one entry a beat
// credit) with their burst headers in a FIFO beside it. AW is picked by round
// robin and its slice and length are queued, so W follows the AW order burst
// by burst and the next burst starts in the cycle after the last beat of the
// one before. R and B are always taken and routed to the slice of their ID.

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
  logic             ar_valid_q;
  logic [39:0]      ar_addr_q;
  logic [3:0]       ar_len_q;
  logic             ar_id_q;
  logic [1:0]       req_credit_q;

  for (genvar j = 0; j < 2; j++) begin : g_ar
    dcr_fifo #(.WIDTH(44), .DEPTH(4)) u_fifo (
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

  assign ar_load = (!ar_valid_q || m_arready) && (ar_empty != 2'b11);
  assign ar_pop[0] = ar_load && !ar_pick;
  assign ar_pop[1] = ar_load && ar_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_last_pick <= 1'b0;
      req_credit_q <= 2'b00;
    end else begin
      if (ar_load) begin
        ar_valid_q <= 1'b1;
        ar_last_pick <= ar_pick;
      end else if (m_arready) begin
        ar_valid_q <= 1'b0;
      end
      req_credit_q <= ar_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_addr_q <= ar_head[ar_pick][43:4];
      ar_len_q <= ar_head[ar_pick][3:0];
      ar_id_q <= ar_pick;
    end
  end

  assign m_arvalid = ar_valid_q && rst_n_sync;
  assign m_araddr = ar_addr_q;
  assign m_arlen = {4'd0, ar_len_q};
  assign m_arid = ar_id_q ? ID1 : ID0;
  assign req_credit = req_credit_q;

  // R and B are always taken once out of reset
  logic take_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= 1'b1;
    end
  end

  // read data, routed by ID
  logic         r_valid_q;
  logic [3:0]   r_id_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic [255:0] r_data_q;

  assign m_rready = take_q && rst_n_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= m_rvalid && take_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m_rvalid) begin
      r_id_q <= m_rid;
      r_resp_q <= m_rresp;
      r_last_q <= m_rlast;
      r_data_q <= m_rdata;
    end
  end

  assign read_valid[0] = r_valid_q && (r_id_q == ID0);
  assign read_valid[1] = r_valid_q && (r_id_q == ID1);
  assign read_error = (r_resp_q != 2'b00);
  assign read_last = r_last_q;
  assign read_data = r_data_q;

  // writes

  logic [1:0]        beat_empty;
  logic [1:0]        beat_full;
  logic [1:0][287:0] beat_head;
  logic [1:0]        beat_pop;
  logic [1:0]        aw_empty;
  logic [1:0]        aw_full;
  logic [1:0][43:0]  aw_head;
  logic [1:0]        aw_pop;

  for (genvar j = 0; j < 2; j++) begin : g_w
    dcr_fifo #(.WIDTH(288), .DEPTH(16)) u_beats (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (out_valid[j]),
      .push_data ({out_strb[j], out_data[j]}),
      .pop       (beat_pop[j]),
      .head      (beat_head[j]),
      .empty     (beat_empty[j]),
      .full      (beat_full[j])
    );

    dcr_fifo #(.WIDTH(44), .DEPTH(16)) u_headers (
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
  logic aw_load;
  logic aw_pick;
  logic aw_last_pick;
  logic aw_valid_q;
  logic [39:0] aw_addr_q;
  logic [3:0]  aw_len_q;
  logic aw_id_q;
  logic order_empty;
  logic order_full;
  logic order_head;
  logic order_pop;

  // The order queue holds the slice and length of each burst whose AW has
  // gone. It shifts toward entry 0, so its head comes straight from flops and
  // the W load decision stays short.
  logic [3:0][4:0] order_q;
  logic [3:0][4:0] order_shifted;
  logic [2:0]      order_count;
  logic [2:0]      order_count_next;
  logic [1:0]      order_slot;
  logic [3:0]      order_length;

  assign order_empty = (order_count == 3'd0);
  assign order_full = (order_count == 3'd4);
  assign order_head = order_q[0][4];
  assign order_length = order_q[0][3:0];
  assign order_count_next = order_count + {2'd0, aw_load} - {2'd0, order_pop};
  assign order_shifted = order_pop ? {5'd0, order_q[3:1]} : order_q;
  assign order_slot = order_pop ? 2'(order_count - 3'd1) : 2'(order_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 3'd0;
    end else begin
      order_count <= order_count_next;
    end
  end

  always_ff @(posedge clk) begin
    order_q <= order_shifted;
    if (aw_load) begin
      order_q[order_slot] <= {aw_pick, aw_head[aw_pick][3:0]};
    end
  end

  always_comb begin
    if (!aw_empty[0] && !aw_empty[1]) begin
      aw_pick = !aw_last_pick;
    end else begin
      aw_pick = aw_empty[0];
    end
  end

  assign aw_load = (!aw_valid_q || m_awready) && !order_full && (aw_empty != 2'b11);
  assign aw_pop[0] = aw_load && !aw_pick;
  assign aw_pop[1] = aw_load && aw_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_last_pick <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_valid_q <= 1'b1;
        aw_last_pick <= aw_pick;
      end else if (m_awready) begin
        aw_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_addr_q <= aw_head[aw_pick][43:4];
      aw_len_q <= aw_head[aw_pick][3:0];
      aw_id_q <= aw_pick;
    end
  end

  assign m_awvalid = aw_valid_q && rst_n_sync;
  assign m_awaddr = aw_addr_q;
  assign m_awlen = {4'd0, aw_len_q};
  assign m_awid = aw_id_q ? ID1 : ID0;

  // write data in AW order
  logic         w_load;
  logic         w_end;
  logic [3:0]   w_beat_q;
  logic         w_valid_q;
  logic [255:0] w_data_q;
  logic [31:0]  w_strb_q;
  logic         w_last_q;
  logic [1:0]   out_credit_q;
  logic [287:0] w_next;

  assign w_next = beat_head[order_head];
  assign w_load = (!w_valid_q || m_wready) && !order_empty && !beat_empty[order_head];
  assign w_end = (w_beat_q == order_length);
  assign beat_pop[0] = w_load && !order_head;
  assign beat_pop[1] = w_load && order_head;
  assign order_pop = w_load && w_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      w_beat_q <= 4'd0;
      out_credit_q <= 2'b00;
    end else begin
      if (order_pop) begin
        w_beat_q <= 4'd0;
      end else if (w_load) begin
        w_beat_q <= w_beat_q + 4'd1;
      end
      if (w_load) begin
        w_valid_q <= 1'b1;
      end else if (m_wready) begin
        w_valid_q <= 1'b0;
      end
      out_credit_q <= beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_last_q <= w_end;
      w_strb_q <= w_next[287:256];
      w_data_q <= w_next[255:0];
    end
  end

  assign m_wvalid = w_valid_q && rst_n_sync;
  assign m_wdata = w_data_q;
  assign m_wstrb = w_strb_q;
  assign m_wlast = w_last_q;
  assign out_credit = out_credit_q;

  // write responses, routed by ID
  logic       b_valid_q;
  logic [3:0] b_id_q;
  logic [1:0] b_resp_q;

  assign m_bready = take_q && rst_n_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= m_bvalid && take_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m_bvalid) begin
      b_id_q <= m_bid;
      b_resp_q <= m_bresp;
    end
  end

  assign response_valid[0] = b_valid_q && (b_id_q == ID0);
  assign response_valid[1] = b_valid_q && (b_id_q == ID1);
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

endmodule
