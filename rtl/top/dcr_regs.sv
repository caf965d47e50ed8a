// AXI4-Lite register block on cfg_clk: four surface descriptors and the
// status and counter registers. A write is taken when AW and W are both
// valid, with both readies raised together for one cycle in the cycle after,
// and a read whenever no read response is pending once the block is out of
// reset. Each has one response outstanding at most, in the cycle after it is
// taken. The ready and valid outputs are gated by a gate of their own,
// rst_n_gate, which closes as soon as cfg_rst_n is asserted.

module dcr_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_gate,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  // status from the clk domain
  input  logic [2:0]       queued,
  input  logic             running,
  input  logic [31:0]      done_count,
  input  logic [31:0]      error_count,

  output logic [3:0][31:0] desc_tile,
  output logic [3:0][34:0] desc_dmeta,
  output logic [3:0][33:0] desc_cmeta,
  output logic [3:0][23:0] desc_clear,
  output logic [3:0]       desc_valid,
  output logic             desc_changed,
  output logic             ready,
  output logic             ready_next
);

  localparam logic [31:0] ID_VALUE = 32'h4443_5201;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] mask;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    return (old & ~mask) | (data & mask);
  endfunction

  logic [3:0][31:0] tile_q;
  logic [3:0][34:0] dmeta_q;
  logic [3:0][33:0] cmeta_q;
  logic [3:0][23:0] clear_q;
  logic [3:0]       valid_q;
  logic             ready_q;
  logic             write_ready_q;
  logic             bvalid_q;
  logic             rvalid_q;
  logic             read_ready_q;
  logic [31:0]      rdata_q;
  logic             write;
  logic             read;

  // handshakes, taken exactly as the port shows them
  assign write = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign read = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_ready_q <= 1'b1;
    end else begin
      ready_q <= 1'b1;
      write_ready_q <= s_axil_awvalid && s_axil_wvalid && !write_ready_q && !bvalid_q;
      if (write) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read) begin
        rvalid_q <= 1'b1;
        read_ready_q <= 1'b0;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
        read_ready_q <= 1'b1;
      end
    end
  end

  assign s_axil_awready = write_ready_q && rst_n_gate;
  assign s_axil_wready = write_ready_q && rst_n_gate;
  assign s_axil_bvalid = bvalid_q && rst_n_gate;
  assign s_axil_bresp = 2'b00;
  // A read is offered only once both the block's reset and the gate have
  // released, so none is taken while the block is in reset, whichever of the
  // two releases first.
  assign s_axil_arready = read_ready_q && ready_q && rst_n_gate;
  assign s_axil_rvalid = rvalid_q && rst_n_gate;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = rdata_q;

  // register images as software sees them
  logic [3:0][7:0][31:0] image;

  for (genvar d = 0; d < 4; d++) begin : g_image
    assign image[d][0] = {tile_q[d][23:0], 8'd0};
    assign image[d][1] = {24'd0, tile_q[d][31:24]};
    assign image[d][2] = {dmeta_q[d][26:0], 5'd0};
    assign image[d][3] = {24'd0, dmeta_q[d][34:27]};
    assign image[d][4] = {cmeta_q[d][25:0], 6'd0};
    assign image[d][5] = {24'd0, cmeta_q[d][33:26]};
    assign image[d][6] = {8'd0, clear_q[d]};
    assign image[d][7] = {31'd0, valid_q[d]};
  end

  // descriptor writes
  logic        write_desc;
  logic [1:0]  write_index;
  logic [2:0]  write_reg;
  logic [31:0] write_value;

  assign write_desc = write && (s_axil_awaddr[11:7] == 5'b00010);
  assign write_index = s_axil_awaddr[6:5];
  assign write_reg = s_axil_awaddr[4:2];
  assign write_value = merge(image[write_index][write_reg], s_axil_wdata, s_axil_wstrb);

  // A descriptor changes only in reset or on a write. The flag stays high for
  // the cfg_clk cycle after, in which the command queue takes its shadow.
  logic changed_q;

  always_ff @(posedge clk) begin
    changed_q <= !rst_n || write_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_q <= '0;
      dmeta_q <= '0;
      cmeta_q <= '0;
      clear_q <= '0;
      valid_q <= '0;
    end else if (write_desc) begin
      case (write_reg)
        3'd0: tile_q[write_index][23:0] <= write_value[31:8];
        3'd1: tile_q[write_index][31:24] <= write_value[7:0];
        3'd2: dmeta_q[write_index][26:0] <= write_value[31:5];
        3'd3: dmeta_q[write_index][34:27] <= write_value[7:0];
        3'd4: cmeta_q[write_index][25:0] <= write_value[31:6];
        3'd5: cmeta_q[write_index][33:26] <= write_value[7:0];
        3'd6: clear_q[write_index] <= write_value[23:0];
        default: valid_q[write_index] <= write_value[0];
      endcase
    end
  end

  // Reads of the status and counters sample clk-domain registers. cfg_clk
  // is derived from clk, so these are ordinary timed paths.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (s_axil_araddr[11:7] == 5'b00010) begin
      read_value = image[s_axil_araddr[6:5]][s_axil_araddr[4:2]];
    end else if (s_axil_araddr[11:4] == 8'h00) begin
      case (s_axil_araddr[3:2])
        2'd0: read_value = ID_VALUE;
        2'd1: read_value = {23'd0, running, 5'd0, queued};
        2'd2: read_value = done_count;
        default: read_value = error_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      rdata_q <= read_value;
    end
  end

  assign desc_tile = tile_q;
  assign desc_dmeta = dmeta_q;
  assign desc_cmeta = cmeta_q;
  assign desc_clear = clear_q;
  assign desc_valid = valid_q;
  assign desc_changed = changed_q;
  assign ready = ready_q;

  // the value that ready_q takes at the next edge
  assign ready_next = rst_n;

  read_ready_is_idle : assert property (@(posedge clk) disable iff (!rst_n) read_ready_q == !rvalid_q);

endmodule
