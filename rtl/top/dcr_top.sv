// Andalusite-DCR top level: the spine's own logic and the four slices

module dcr_top (
  // clock, resets and scan
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cfg_rst_n,
  output logic           cfg_clk_phase,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,
  input  logic [15:0]    slice_scan_in,
  output logic [63:0]    slice_scan_out,

  // barrier command and completion
  input  logic           bar_cmd_valid,
  output logic           bar_cmd_ready,
  input  logic [127:0]   bar_cmd_data,
  output logic           bar_done_valid,
  input  logic           bar_done_ready,
  output logic [15:0]    bar_done_tag,
  output logic           bar_done_error,

  // AXI4 manager port 0
  output logic [3:0]     m0_axi_awid,
  output logic [39:0]    m0_axi_awaddr,
  output logic [7:0]     m0_axi_awlen,
  output logic [2:0]     m0_axi_awsize,
  output logic [1:0]     m0_axi_awburst,
  output logic           m0_axi_awlock,
  output logic [3:0]     m0_axi_awcache,
  output logic [2:0]     m0_axi_awprot,
  output logic           m0_axi_awvalid,
  input  logic           m0_axi_awready,
  output logic [255:0]   m0_axi_wdata,
  output logic [31:0]    m0_axi_wstrb,
  output logic           m0_axi_wlast,
  output logic           m0_axi_wvalid,
  input  logic           m0_axi_wready,
  input  logic [3:0]     m0_axi_bid,
  input  logic [1:0]     m0_axi_bresp,
  input  logic           m0_axi_bvalid,
  output logic           m0_axi_bready,
  output logic [3:0]     m0_axi_arid,
  output logic [39:0]    m0_axi_araddr,
  output logic [7:0]     m0_axi_arlen,
  output logic [2:0]     m0_axi_arsize,
  output logic [1:0]     m0_axi_arburst,
  output logic           m0_axi_arlock,
  output logic [3:0]     m0_axi_arcache,
  output logic [2:0]     m0_axi_arprot,
  output logic           m0_axi_arvalid,
  input  logic           m0_axi_arready,
  input  logic [3:0]     m0_axi_rid,
  input  logic [255:0]   m0_axi_rdata,
  input  logic [1:0]     m0_axi_rresp,
  input  logic           m0_axi_rlast,
  input  logic           m0_axi_rvalid,
  output logic           m0_axi_rready,

  // AXI4 manager port 1
  output logic [3:0]     m1_axi_awid,
  output logic [39:0]    m1_axi_awaddr,
  output logic [7:0]     m1_axi_awlen,
  output logic [2:0]     m1_axi_awsize,
  output logic [1:0]     m1_axi_awburst,
  output logic           m1_axi_awlock,
  output logic [3:0]     m1_axi_awcache,
  output logic [2:0]     m1_axi_awprot,
  output logic           m1_axi_awvalid,
  input  logic           m1_axi_awready,
  output logic [255:0]   m1_axi_wdata,
  output logic [31:0]    m1_axi_wstrb,
  output logic           m1_axi_wlast,
  output logic           m1_axi_wvalid,
  input  logic           m1_axi_wready,
  input  logic [3:0]     m1_axi_bid,
  input  logic [1:0]     m1_axi_bresp,
  input  logic           m1_axi_bvalid,
  output logic           m1_axi_bready,
  output logic [3:0]     m1_axi_arid,
  output logic [39:0]    m1_axi_araddr,
  output logic [7:0]     m1_axi_arlen,
  output logic [2:0]     m1_axi_arsize,
  output logic [1:0]     m1_axi_arburst,
  output logic           m1_axi_arlock,
  output logic [3:0]     m1_axi_arcache,
  output logic [2:0]     m1_axi_arprot,
  output logic           m1_axi_arvalid,
  input  logic           m1_axi_arready,
  input  logic [3:0]     m1_axi_rid,
  input  logic [255:0]   m1_axi_rdata,
  input  logic [1:0]     m1_axi_rresp,
  input  logic           m1_axi_rlast,
  input  logic           m1_axi_rvalid,
  output logic           m1_axi_rready,

  // AXI4-Lite register port
  input  logic [11:0]    s_axil_awaddr,
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  output logic [1:0]     s_axil_bresp,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  input  logic [11:0]    s_axil_araddr,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready
);

  // Spine scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // clocks and resets
  logic       cfg_clk;
  logic       spine_rst_n;
  logic       command_rst_n;
  logic       done_rst_n;
  logic [1:0] port_rst_n;
  logic       cfg_rst_n_core;
  logic       cfg_open;
  logic       cfg_rst_n_sync;
  logic       cfg_rst_n_gate;
  logic [3:0] slice_clk;
  logic [3:0] slice_gate_open;
  logic [3:0] slice_rst_n;
  logic [3:0] need_clock;

  dcr_clocks u_clocks (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .need_clock      (need_clock),
    .cfg_clk         (cfg_clk),
    .cfg_clk_phase   (cfg_clk_phase),
    .spine_rst_n     (spine_rst_n),
    .command_rst_n   (command_rst_n),
    .done_rst_n      (done_rst_n),
    .port_rst_n      (port_rst_n),
    .cfg_rst_n_core  (cfg_rst_n_core),
    .cfg_open        (cfg_open),
    .cfg_rst_n_sync  (cfg_rst_n_sync),
    .cfg_rst_n_gate  (cfg_rst_n_gate),
    .slice_clk       (slice_clk),
    .slice_gate_open (slice_gate_open),
    .slice_rst_n     (slice_rst_n)
  );

  // register block
  logic [3:0][31:0] desc_tile;
  logic [3:0][34:0] desc_dmeta;
  logic [3:0][33:0] desc_cmeta;
  logic [3:0][23:0] desc_clear;
  logic [3:0]       desc_valid;
  logic             desc_changed;
  logic             cfg_ready;
  logic             cfg_ready_next;
  logic [2:0]       queued;
  logic             running;
  logic [31:0]      done_count;
  logic [31:0]      error_count;

  dcr_regs u_regs (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_n_sync),
    .rst_n_gate     (cfg_rst_n_gate),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .queued         (queued),
    .running        (running),
    .done_count     (done_count),
    .error_count    (error_count),
    .desc_tile      (desc_tile),
    .desc_dmeta     (desc_dmeta),
    .desc_cmeta     (desc_cmeta),
    .desc_clear     (desc_clear),
    .desc_valid     (desc_valid),
    .desc_changed   (desc_changed),
    .ready          (cfg_ready),
    .ready_next     (cfg_ready_next)
  );

  // barrier queue and command checks
  logic             pop;
  logic             head_valid;
  logic [15:0]      head_tag;
  logic [23:0]      head_first;
  logic [23:0]      head_count;
  logic [31:0]      head_tile;
  logic [34:0]      head_dmeta;
  logic [33:0]      head_cmeta;
  logic [23:0]      head_clear;
  logic             head_desc_valid;
  logic             check_done;
  logic             fault;
  logic [23:0]      first_tile;
  logic [23:0]      last_tile;
  logic [31:0]      tile_base;
  logic [34:0]      dmeta_base;
  logic [33:0]      cmeta_base;
  logic [3:0][17:0] first_group;
  logic [3:0][17:0] last_group;
  logic [3:0]       empty;

  dcr_queue u_queue (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .rst_n_sync      (command_rst_n),
    .cfg_open        (cfg_open),
    .cfg_ready       (cfg_ready),
    .cfg_ready_next  (cfg_ready_next),
    .cfg_edge        (cfg_clk_phase),
    .bar_cmd_valid   (bar_cmd_valid),
    .bar_cmd_ready   (bar_cmd_ready),
    .bar_cmd_data    (bar_cmd_data),
    .desc_tile       (desc_tile),
    .desc_dmeta      (desc_dmeta),
    .desc_cmeta      (desc_cmeta),
    .desc_clear      (desc_clear),
    .desc_valid      (desc_valid),
    .desc_changed    (desc_changed),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_first      (head_first),
    .head_count      (head_count),
    .head_tile       (head_tile),
    .head_dmeta      (head_dmeta),
    .head_cmeta      (head_cmeta),
    .head_clear      (head_clear),
    .head_desc_valid (head_desc_valid),
    .queued          (queued)
  );

  dcr_check u_check (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .head_valid  (head_valid),
    .pop         (pop),
    .first       (head_first),
    .count       (head_count),
    .tile        (head_tile),
    .dmeta       (head_dmeta),
    .cmeta       (head_cmeta),
    .desc_valid  (head_desc_valid),
    .done        (check_done),
    .fault       (fault),
    .first_tile  (first_tile),
    .last_tile   (last_tile),
    .tile_base   (tile_base),
    .dmeta_base  (dmeta_base),
    .cmeta_base  (cmeta_base),
    .first_group (first_group),
    .last_group  (last_group),
    .empty       (empty)
  );

  // dealer and completion
  logic [3:0]        job_valid;
  logic [3:0][255:0] job_data;
  logic [3:0]        job_ready;
  logic [3:0]        job_credit;
  logic [3:0]        status_busy;
  logic [3:0]        status_done;
  logic [3:0]        status_done_seq;
  logic [3:0]        status_error;
  logic [3:0]        dealer_need;

  dcr_dealer u_dealer (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .rst_n_sync        (done_rst_n),
    .check_done        (check_done),
    .fault             (fault),
    .tag               (head_tag),
    .first_tile        (first_tile),
    .last_tile         (last_tile),
    .tile              (tile_base),
    .dmeta             (dmeta_base),
    .cmeta             (cmeta_base),
    .clear             (head_clear),
    .first_group       (first_group),
    .last_group        (last_group),
    .empty             (empty),
    .pop               (pop),
    .links_ready       (slice_rst_n),
    .job_valid         (job_valid),
    .job_data          (job_data),
    .job_ready         (job_ready),
    .job_credit_return (job_credit),
    .status_done       (status_done),
    .status_done_seq   (status_done_seq),
    .status_error      (status_error),
    .need_clock        (dealer_need),
    .bar_done_valid    (bar_done_valid),
    .bar_done_ready    (bar_done_ready),
    .bar_done_tag      (bar_done_tag),
    .bar_done_error    (bar_done_error),
    .running           (running),
    .done_count        (done_count),
    .error_count       (error_count)
  );

  // link signals, core side
  logic [3:0]        read_valid;
  logic [1:0]        read_error;
  logic [1:0]        read_last;
  logic [1:0][255:0] read_data;
  logic [3:0]        req_credit;
  logic [3:0]        out_credit;
  logic [3:0]        response_valid;
  logic [1:0]        response_error;
  logic [3:0]        req_valid;
  logic [3:0][39:0]  req_addr;
  logic [3:0][3:0]   req_len;
  logic [3:0]        out_valid;
  logic [3:0]        out_first;
  logic [3:0]        out_last;
  logic [3:0][39:0]  out_addr;
  logic [3:0][3:0]   out_len;
  logic [3:0][31:0]  out_strb;
  logic [3:0][255:0] out_data;
  logic [3:0]        link_busy;
  logic [3:0]        port_busy;

  // link signals, slice side
  logic [3:0]        slice_in_valid;
  logic [3:0][1:0]   slice_in_kind;
  logic [3:0]        slice_in_last;
  logic [3:0][255:0] slice_in_data;
  logic [3:0]        slice_in_credit;
  logic [3:0]        slice_req_valid;
  logic [3:0][39:0]  slice_req_addr;
  logic [3:0][3:0]   slice_req_len;
  logic [3:0]        slice_req_credit;
  logic [3:0]        slice_out_valid;
  logic [3:0]        slice_out_first;
  logic [3:0]        slice_out_last;
  logic [3:0][39:0]  slice_out_addr;
  logic [3:0][3:0]   slice_out_len;
  logic [3:0][31:0]  slice_out_strb;
  logic [3:0][255:0] slice_out_data;
  logic [3:0]        slice_out_credit;
  logic [3:0]        slice_rsp_valid;
  logic [3:0]        slice_rsp_error;
  logic [3:0]        slice_st_busy;
  logic [3:0]        slice_st_done;
  logic [3:0]        slice_st_done_seq;
  logic [3:0]        slice_st_error;

  // link stages, one set per slice on its gated clock
  for (genvar s = 0; s < 4; s++) begin : g_link
    dcr_link #(.STAGES(2)) u_link (
      .clk               (slice_clk[s]),
      .rst_n             (slice_rst_n[s]),
      .gate_open         (slice_gate_open[s]),
      .job_valid         (job_valid[s]),
      .job_data          (job_data[s]),
      .job_ready         (job_ready[s]),
      .read_valid        (read_valid[s]),
      .read_error        (read_error[s / 2]),
      .read_last         (read_last[s / 2]),
      .read_data         (read_data[s / 2]),
      .req_credit_return (req_credit[s]),
      .out_credit_return (out_credit[s]),
      .response_valid    (response_valid[s]),
      .response_error    (response_error[s / 2]),
      .job_credit        (job_credit[s]),
      .req_valid         (req_valid[s]),
      .req_addr          (req_addr[s]),
      .req_len           (req_len[s]),
      .out_valid         (out_valid[s]),
      .out_first         (out_first[s]),
      .out_last          (out_last[s]),
      .out_addr          (out_addr[s]),
      .out_len           (out_len[s]),
      .out_strb          (out_strb[s]),
      .out_data          (out_data[s]),
      .status_busy       (status_busy[s]),
      .status_done       (status_done[s]),
      .status_done_seq   (status_done_seq[s]),
      .status_error      (status_error[s]),
      .busy              (link_busy[s]),
      .slice_in_valid    (slice_in_valid[s]),
      .slice_in_kind     (slice_in_kind[s]),
      .slice_in_last     (slice_in_last[s]),
      .slice_in_data     (slice_in_data[s]),
      .slice_in_credit   (slice_in_credit[s]),
      .slice_req_valid   (slice_req_valid[s]),
      .slice_req_addr    (slice_req_addr[s]),
      .slice_req_len     (slice_req_len[s]),
      .slice_req_credit  (slice_req_credit[s]),
      .slice_out_valid   (slice_out_valid[s]),
      .slice_out_first   (slice_out_first[s]),
      .slice_out_last    (slice_out_last[s]),
      .slice_out_addr    (slice_out_addr[s]),
      .slice_out_len     (slice_out_len[s]),
      .slice_out_strb    (slice_out_strb[s]),
      .slice_out_data    (slice_out_data[s]),
      .slice_out_credit  (slice_out_credit[s]),
      .slice_rsp_valid   (slice_rsp_valid[s]),
      .slice_rsp_error   (slice_rsp_error[s]),
      .slice_st_busy     (slice_st_busy[s]),
      .slice_st_done     (slice_st_done[s]),
      .slice_st_done_seq (slice_st_done_seq[s]),
      .slice_st_error    (slice_st_error[s])
    );
  end

  assign need_clock = dealer_need | link_busy | port_busy | status_busy;

  // Read data, credits and responses enter a link only while its gate is
  // open, which the slice's job or a busy link stage guarantees.
  link_gate_open : assert property (@(posedge clk) disable iff (!spine_rst_n) ((read_valid | req_credit | out_credit | response_valid) & ~slice_gate_open) == 4'd0);

  // AXI4 manager ports, slices 0 and 1 on port 0, slices 2 and 3 on port 1
  dcr_port #(.PORT(0)) u_port0 (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .rst_n_sync     (port_rst_n[0]),
    .req_valid      (req_valid[1:0]),
    .req_addr       (req_addr[1:0]),
    .req_len        (req_len[1:0]),
    .out_valid      (out_valid[1:0]),
    .out_first      (out_first[1:0]),
    .out_last       (out_last[1:0]),
    .out_addr       (out_addr[1:0]),
    .out_len        (out_len[1:0]),
    .out_strb       (out_strb[1:0]),
    .out_data       (out_data[1:0]),
    .read_valid     (read_valid[1:0]),
    .read_error     (read_error[0]),
    .read_last      (read_last[0]),
    .read_data      (read_data[0]),
    .req_credit     (req_credit[1:0]),
    .out_credit     (out_credit[1:0]),
    .response_valid (response_valid[1:0]),
    .response_error (response_error[0]),
    .busy           (port_busy[1:0]),
    .m_awid     (m0_axi_awid),
    .m_awaddr   (m0_axi_awaddr),
    .m_awlen    (m0_axi_awlen),
    .m_awsize   (m0_axi_awsize),
    .m_awburst  (m0_axi_awburst),
    .m_awlock   (m0_axi_awlock),
    .m_awcache  (m0_axi_awcache),
    .m_awprot   (m0_axi_awprot),
    .m_awvalid  (m0_axi_awvalid),
    .m_awready  (m0_axi_awready),
    .m_wdata    (m0_axi_wdata),
    .m_wstrb    (m0_axi_wstrb),
    .m_wlast    (m0_axi_wlast),
    .m_wvalid   (m0_axi_wvalid),
    .m_wready   (m0_axi_wready),
    .m_bid      (m0_axi_bid),
    .m_bresp    (m0_axi_bresp),
    .m_bvalid   (m0_axi_bvalid),
    .m_bready   (m0_axi_bready),
    .m_arid     (m0_axi_arid),
    .m_araddr   (m0_axi_araddr),
    .m_arlen    (m0_axi_arlen),
    .m_arsize   (m0_axi_arsize),
    .m_arburst  (m0_axi_arburst),
    .m_arlock   (m0_axi_arlock),
    .m_arcache  (m0_axi_arcache),
    .m_arprot   (m0_axi_arprot),
    .m_arvalid  (m0_axi_arvalid),
    .m_arready  (m0_axi_arready),
    .m_rid      (m0_axi_rid),
    .m_rdata    (m0_axi_rdata),
    .m_rresp    (m0_axi_rresp),
    .m_rlast    (m0_axi_rlast),
    .m_rvalid   (m0_axi_rvalid),
    .m_rready   (m0_axi_rready)
  );

  dcr_port #(.PORT(1)) u_port1 (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .rst_n_sync     (port_rst_n[1]),
    .req_valid      (req_valid[3:2]),
    .req_addr       (req_addr[3:2]),
    .req_len        (req_len[3:2]),
    .out_valid      (out_valid[3:2]),
    .out_first      (out_first[3:2]),
    .out_last       (out_last[3:2]),
    .out_addr       (out_addr[3:2]),
    .out_len        (out_len[3:2]),
    .out_strb       (out_strb[3:2]),
    .out_data       (out_data[3:2]),
    .read_valid     (read_valid[3:2]),
    .read_error     (read_error[1]),
    .read_last      (read_last[1]),
    .read_data      (read_data[1]),
    .req_credit     (req_credit[3:2]),
    .out_credit     (out_credit[3:2]),
    .response_valid (response_valid[3:2]),
    .response_error (response_error[1]),
    .busy           (port_busy[3:2]),
    .m_awid     (m1_axi_awid),
    .m_awaddr   (m1_axi_awaddr),
    .m_awlen    (m1_axi_awlen),
    .m_awsize   (m1_axi_awsize),
    .m_awburst  (m1_axi_awburst),
    .m_awlock   (m1_axi_awlock),
    .m_awcache  (m1_axi_awcache),
    .m_awprot   (m1_axi_awprot),
    .m_awvalid  (m1_axi_awvalid),
    .m_awready  (m1_axi_awready),
    .m_wdata    (m1_axi_wdata),
    .m_wstrb    (m1_axi_wstrb),
    .m_wlast    (m1_axi_wlast),
    .m_wvalid   (m1_axi_wvalid),
    .m_wready   (m1_axi_wready),
    .m_bid      (m1_axi_bid),
    .m_bresp    (m1_axi_bresp),
    .m_bvalid   (m1_axi_bvalid),
    .m_bready   (m1_axi_bready),
    .m_arid     (m1_axi_arid),
    .m_araddr   (m1_axi_araddr),
    .m_arlen    (m1_axi_arlen),
    .m_arsize   (m1_axi_arsize),
    .m_arburst  (m1_axi_arburst),
    .m_arlock   (m1_axi_arlock),
    .m_arcache  (m1_axi_arcache),
    .m_arprot   (m1_axi_arprot),
    .m_arvalid  (m1_axi_arvalid),
    .m_arready  (m1_axi_arready),
    .m_rid      (m1_axi_rid),
    .m_rdata    (m1_axi_rdata),
    .m_rresp    (m1_axi_rresp),
    .m_rlast    (m1_axi_rlast),
    .m_rvalid   (m1_axi_rvalid),
    .m_rready   (m1_axi_rready)
  );

  // slices

  dcr_slice u_slice_sw (
    .clk         (slice_clk[0]),
    .rst_n       (slice_rst_n[0]),
    .in_valid    (slice_in_valid[0]),
    .in_kind     (slice_in_kind[0]),
    .in_last     (slice_in_last[0]),
    .in_data     (slice_in_data[0]),
    .in_credit   (slice_in_credit[0]),
    .req_valid   (slice_req_valid[0]),
    .req_addr    (slice_req_addr[0]),
    .req_len     (slice_req_len[0]),
    .req_credit  (slice_req_credit[0]),
    .out_valid   (slice_out_valid[0]),
    .out_first   (slice_out_first[0]),
    .out_last    (slice_out_last[0]),
    .out_addr    (slice_out_addr[0]),
    .out_len     (slice_out_len[0]),
    .out_strb    (slice_out_strb[0]),
    .out_data    (slice_out_data[0]),
    .out_credit  (slice_out_credit[0]),
    .rsp_valid   (slice_rsp_valid[0]),
    .rsp_error   (slice_rsp_error[0]),
    .st_busy     (slice_st_busy[0]),
    .st_done     (slice_st_done[0]),
    .st_done_seq (slice_st_done_seq[0]),
    .st_error    (slice_st_error[0]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in),
    .scan_out    (slice_scan_out[15:0])
  );

  dcr_slice u_slice_nw (
    .clk         (slice_clk[1]),
    .rst_n       (slice_rst_n[1]),
    .in_valid    (slice_in_valid[1]),
    .in_kind     (slice_in_kind[1]),
    .in_last     (slice_in_last[1]),
    .in_data     (slice_in_data[1]),
    .in_credit   (slice_in_credit[1]),
    .req_valid   (slice_req_valid[1]),
    .req_addr    (slice_req_addr[1]),
    .req_len     (slice_req_len[1]),
    .req_credit  (slice_req_credit[1]),
    .out_valid   (slice_out_valid[1]),
    .out_first   (slice_out_first[1]),
    .out_last    (slice_out_last[1]),
    .out_addr    (slice_out_addr[1]),
    .out_len     (slice_out_len[1]),
    .out_strb    (slice_out_strb[1]),
    .out_data    (slice_out_data[1]),
    .out_credit  (slice_out_credit[1]),
    .rsp_valid   (slice_rsp_valid[1]),
    .rsp_error   (slice_rsp_error[1]),
    .st_busy     (slice_st_busy[1]),
    .st_done     (slice_st_done[1]),
    .st_done_seq (slice_st_done_seq[1]),
    .st_error    (slice_st_error[1]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in),
    .scan_out    (slice_scan_out[31:16])
  );

  dcr_slice u_slice_se (
    .clk         (slice_clk[2]),
    .rst_n       (slice_rst_n[2]),
    .in_valid    (slice_in_valid[2]),
    .in_kind     (slice_in_kind[2]),
    .in_last     (slice_in_last[2]),
    .in_data     (slice_in_data[2]),
    .in_credit   (slice_in_credit[2]),
    .req_valid   (slice_req_valid[2]),
    .req_addr    (slice_req_addr[2]),
    .req_len     (slice_req_len[2]),
    .req_credit  (slice_req_credit[2]),
    .out_valid   (slice_out_valid[2]),
    .out_first   (slice_out_first[2]),
    .out_last    (slice_out_last[2]),
    .out_addr    (slice_out_addr[2]),
    .out_len     (slice_out_len[2]),
    .out_strb    (slice_out_strb[2]),
    .out_data    (slice_out_data[2]),
    .out_credit  (slice_out_credit[2]),
    .rsp_valid   (slice_rsp_valid[2]),
    .rsp_error   (slice_rsp_error[2]),
    .st_busy     (slice_st_busy[2]),
    .st_done     (slice_st_done[2]),
    .st_done_seq (slice_st_done_seq[2]),
    .st_error    (slice_st_error[2]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in),
    .scan_out    (slice_scan_out[47:32])
  );

  dcr_slice u_slice_ne (
    .clk         (slice_clk[3]),
    .rst_n       (slice_rst_n[3]),
    .in_valid    (slice_in_valid[3]),
    .in_kind     (slice_in_kind[3]),
    .in_last     (slice_in_last[3]),
    .in_data     (slice_in_data[3]),
    .in_credit   (slice_in_credit[3]),
    .req_valid   (slice_req_valid[3]),
    .req_addr    (slice_req_addr[3]),
    .req_len     (slice_req_len[3]),
    .req_credit  (slice_req_credit[3]),
    .out_valid   (slice_out_valid[3]),
    .out_first   (slice_out_first[3]),
    .out_last    (slice_out_last[3]),
    .out_addr    (slice_out_addr[3]),
    .out_len     (slice_out_len[3]),
    .out_strb    (slice_out_strb[3]),
    .out_data    (slice_out_data[3]),
    .out_credit  (slice_out_credit[3]),
    .rsp_valid   (slice_rsp_valid[3]),
    .rsp_error   (slice_rsp_error[3]),
    .st_busy     (slice_st_busy[3]),
    .st_done     (slice_st_done[3]),
    .st_done_seq (slice_st_done_seq[3]),
    .st_error    (slice_st_error[3]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in),
    .scan_out    (slice_scan_out[63:48])
  );

endmodule
