// Self-checking testbench of dcr_top
module top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcr_model_pkg::*;
  import dcr_top_tb_pkg::*;

  // Clock, resets and scan

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  wire cfg_clk_phase;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [15:0] slice_scan_in = '0;
  wire [63:0] slice_scan_out;

  real period_ns = 0.709;
  int unsigned period_ps;
  int unsigned high_ps;
  int unsigned low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) * 1ps) clk = 1'b1;
      #(real'(high_ps) * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle++;

  // Barrier command and completion

  logic bar_cmd_valid = 1'b0;
  wire bar_cmd_ready;
  logic [127:0] bar_cmd_data = '0;
  wire bar_done_valid;
  logic bar_done_ready = 1'b0;
  wire [15:0] bar_done_tag;
  wire bar_done_error;

  // AXI4 manager ports

  wire [3:0] m_awid [2];
  wire [39:0] m_awaddr [2];
  wire [7:0] m_awlen [2];
  wire [2:0] m_awsize [2];
  wire [1:0] m_awburst [2];
  wire m_awlock [2];
  wire [3:0] m_awcache [2];
  wire [2:0] m_awprot [2];
  wire m_awvalid [2];
  wire m_awready [2];
  wire [255:0] m_wdata [2];
  wire [31:0] m_wstrb [2];
  wire m_wlast [2];
  wire m_wvalid [2];
  wire m_wready [2];
  wire [3:0] m_bid [2];
  wire [1:0] m_bresp [2];
  wire m_bvalid [2];
  wire m_bready [2];
  wire [3:0] m_arid [2];
  wire [39:0] m_araddr [2];
  wire [7:0] m_arlen [2];
  wire [2:0] m_arsize [2];
  wire [1:0] m_arburst [2];
  wire m_arlock [2];
  wire [3:0] m_arcache [2];
  wire [2:0] m_arprot [2];
  wire m_arvalid [2];
  wire m_arready [2];
  wire [3:0] m_rid [2];
  wire [255:0] m_rdata [2];
  wire [1:0] m_rresp [2];
  wire m_rlast [2];
  wire m_rvalid [2];
  wire m_rready [2];

  // AXI4-Lite register port

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  dcr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_clk_phase  (cfg_clk_phase),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_scan_in  (slice_scan_in),
    .slice_scan_out (slice_scan_out),
    .bar_cmd_valid  (bar_cmd_valid),
    .bar_cmd_ready  (bar_cmd_ready),
    .bar_cmd_data   (bar_cmd_data),
    .bar_done_valid (bar_done_valid),
    .bar_done_ready (bar_done_ready),
    .bar_done_tag   (bar_done_tag),
    .bar_done_error (bar_done_error),
    .m0_axi_awid    (m_awid[0]),
    .m0_axi_awaddr  (m_awaddr[0]),
    .m0_axi_awlen   (m_awlen[0]),
    .m0_axi_awsize  (m_awsize[0]),
    .m0_axi_awburst (m_awburst[0]),
    .m0_axi_awlock  (m_awlock[0]),
    .m0_axi_awcache (m_awcache[0]),
    .m0_axi_awprot  (m_awprot[0]),
    .m0_axi_awvalid (m_awvalid[0]),
    .m0_axi_awready (m_awready[0]),
    .m0_axi_wdata   (m_wdata[0]),
    .m0_axi_wstrb   (m_wstrb[0]),
    .m0_axi_wlast   (m_wlast[0]),
    .m0_axi_wvalid  (m_wvalid[0]),
    .m0_axi_wready  (m_wready[0]),
    .m0_axi_bid     (m_bid[0]),
    .m0_axi_bresp   (m_bresp[0]),
    .m0_axi_bvalid  (m_bvalid[0]),
    .m0_axi_bready  (m_bready[0]),
    .m0_axi_arid    (m_arid[0]),
    .m0_axi_araddr  (m_araddr[0]),
    .m0_axi_arlen   (m_arlen[0]),
    .m0_axi_arsize  (m_arsize[0]),
    .m0_axi_arburst (m_arburst[0]),
    .m0_axi_arlock  (m_arlock[0]),
    .m0_axi_arcache (m_arcache[0]),
    .m0_axi_arprot  (m_arprot[0]),
    .m0_axi_arvalid (m_arvalid[0]),
    .m0_axi_arready (m_arready[0]),
    .m0_axi_rid     (m_rid[0]),
    .m0_axi_rdata   (m_rdata[0]),
    .m0_axi_rresp   (m_rresp[0]),
    .m0_axi_rlast   (m_rlast[0]),
    .m0_axi_rvalid  (m_rvalid[0]),
    .m0_axi_rready  (m_rready[0]),
    .m1_axi_awid    (m_awid[1]),
    .m1_axi_awaddr  (m_awaddr[1]),
    .m1_axi_awlen   (m_awlen[1]),
    .m1_axi_awsize  (m_awsize[1]),
    .m1_axi_awburst (m_awburst[1]),
    .m1_axi_awlock  (m_awlock[1]),
    .m1_axi_awcache (m_awcache[1]),
    .m1_axi_awprot  (m_awprot[1]),
    .m1_axi_awvalid (m_awvalid[1]),
    .m1_axi_awready (m_awready[1]),
    .m1_axi_wdata   (m_wdata[1]),
    .m1_axi_wstrb   (m_wstrb[1]),
    .m1_axi_wlast   (m_wlast[1]),
    .m1_axi_wvalid  (m_wvalid[1]),
    .m1_axi_wready  (m_wready[1]),
    .m1_axi_bid     (m_bid[1]),
    .m1_axi_bresp   (m_bresp[1]),
    .m1_axi_bvalid  (m_bvalid[1]),
    .m1_axi_bready  (m_bready[1]),
    .m1_axi_arid    (m_arid[1]),
    .m1_axi_araddr  (m_araddr[1]),
    .m1_axi_arlen   (m_arlen[1]),
    .m1_axi_arsize  (m_arsize[1]),
    .m1_axi_arburst (m_arburst[1]),
    .m1_axi_arlock  (m_arlock[1]),
    .m1_axi_arcache (m_arcache[1]),
    .m1_axi_arprot  (m_arprot[1]),
    .m1_axi_arvalid (m_arvalid[1]),
    .m1_axi_arready (m_arready[1]),
    .m1_axi_rid     (m_rid[1]),
    .m1_axi_rdata   (m_rdata[1]),
    .m1_axi_rresp   (m_rresp[1]),
    .m1_axi_rlast   (m_rlast[1]),
    .m1_axi_rvalid  (m_rvalid[1]),
    .m1_axi_rready  (m_rready[1]),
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
    .s_axil_rready  (s_axil_rready)
  );

  for (genvar p = 0; p < 2; p++) begin : g_memory
    dcr_tb_axi_memory u_memory (
      .clk     (clk),
      .rst_n   (rst_n),
      .port    (p),
      .awid    (m_awid[p]),
      .awaddr  (m_awaddr[p]),
      .awlen   (m_awlen[p]),
      .awsize  (m_awsize[p]),
      .awburst (m_awburst[p]),
      .awlock  (m_awlock[p]),
      .awcache (m_awcache[p]),
      .awprot  (m_awprot[p]),
      .awvalid (m_awvalid[p]),
      .awready (m_awready[p]),
      .wdata   (m_wdata[p]),
      .wstrb   (m_wstrb[p]),
      .wlast   (m_wlast[p]),
      .wvalid  (m_wvalid[p]),
      .wready  (m_wready[p]),
      .bid     (m_bid[p]),
      .bresp   (m_bresp[p]),
      .bvalid  (m_bvalid[p]),
      .bready  (m_bready[p]),
      .arid    (m_arid[p]),
      .araddr  (m_araddr[p]),
      .arlen   (m_arlen[p]),
      .arsize  (m_arsize[p]),
      .arburst (m_arburst[p]),
      .arlock  (m_arlock[p]),
      .arcache (m_arcache[p]),
      .arprot  (m_arprot[p]),
      .arvalid (m_arvalid[p]),
      .arready (m_arready[p]),
      .rid     (m_rid[p]),
      .rdata   (m_rdata[p]),
      .rresp   (m_rresp[p]),
      .rlast   (m_rlast[p]),
      .rvalid  (m_rvalid[p]),
      .rready  (m_rready[p])
    );
  end

  // Register shadow
  //
  // A write taken at the edge that ends cycle c is seen by commands and
  // reads from cycle c + 1 on, so each descriptor register keeps its value
  // from before the last write.

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] DONE_COUNT_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_COUNT_ADDRESS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4443_5201;

  logic [31:0] register_now [32];
  logic [31:0] register_before [32];
  longint register_cycle [32];

  function automatic logic [31:0] register_mask(int index);
    case (index % 8)
      0: return 32'hFFFF_FF00;
      2: return 32'hFFFF_FFE0;
      4: return 32'hFFFF_FFC0;
      6: return 32'h00FF_FFFF;
      7: return 32'h0000_0001;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic bit is_descriptor_register(logic [11:0] address);
    return address >= 12'h100 && address < 12'h180 && address[1:0] == 2'b00;
  endfunction

  // A command taken in the three cycles after cfg_rst_n falls, before the
  // command port closes, copies the descriptors as they were.
  logic [31:0] register_kept [32];
  longint cfg_asserted_cycle = -1;

  function automatic logic [31:0] register_at(int index, longint at_cycle);
    if (cfg_asserted_cycle >= 0 && at_cycle >= cfg_asserted_cycle && at_cycle < cfg_asserted_cycle + 3)
      return register_kept[index];
    return register_cycle[index] == at_cycle ? register_before[index] : register_now[index];
  endfunction

  function automatic void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                           longint at_cycle);
    int index;
    logic [31:0] value;
    if (!is_descriptor_register(address))
      return;
    index = (int'(address) - 'h100) / 4;
    value = register_now[index];
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    register_before[index] = register_now[index];
    register_now[index] = value & register_mask(index);
    register_cycle[index] = at_cycle;
  endfunction

  function automatic void registers_cleared();
    for (int i = 0; i < 32; i++)
      register_kept[i] = register_at(i, cycle);
    cfg_asserted_cycle = cycle;
    for (int i = 0; i < 32; i++) begin
      register_now[i] = '0;
      register_before[i] = '0;
      register_cycle[i] = -1;
    end
  endfunction

  initial
    registers_cleared();

  // Expected value of a register that the bench can predict alone
  function automatic logic [31:0] expected_register(logic [11:0] address, longint at_cycle);
    if (address == ID_ADDRESS)
      return ID_VALUE;
    if (is_descriptor_register(address))
      return register_at((int'(address) - 'h100) / 4, at_cycle);
    return '0;
  endfunction

  // Register master on cfg_clk
  //
  // cfg_clk_phase is high in the clk cycle that ends on a cfg_clk edge. The
  // master samples in the falling half of that cycle and changes its outputs
  // in the falling half of the next one.

  int unsigned cfg_reset_epoch = 0;
  bit slow_register_responses = 0;
  bit register_served = 0;
  int unsigned register_wait_cycles = 0;
  logic [31:0] register_expected;

  task automatic wait_phase(bit phase);
    do
      @(negedge clk);
    while (cfg_clk_phase !== phase);
  endtask

  function automatic logic random_ready();
    return !slow_register_responses || chance(50, STREAM_REGISTER);
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int unsigned epoch;
    bit first;
    bit seen;

    wait_phase(0);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    register_wait_cycles = 0;
    forever begin
      wait_phase(1);
      if (cfg_rst_n && s_axil_awready !== s_axil_wready)
        fail($sformatf("register write at %h: AWREADY %b and WREADY %b differ", address, s_axil_awready,
                       s_axil_wready));
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
        break;
      register_wait_cycles++;
    end
    register_written(address, data, strobe, cycle);
    epoch = cfg_reset_epoch;

    wait_phase(0);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'(random32(STREAM_REGISTER));
    s_axil_wdata = random32(STREAM_REGISTER);
    s_axil_bready = random_ready();
    first = 1;
    seen = 0;
    forever begin
      wait_phase(1);
      if (epoch != cfg_reset_epoch || !cfg_rst_n) begin
        s_axil_bready = 1'b0;
        register_served = 0;
        return;
      end
      if (first && s_axil_bvalid !== 1'b1)
        fail($sformatf("register write at %h: no response in the cfg_clk cycle after it was taken", address));
      if (seen && s_axil_bvalid !== 1'b1)
        fail($sformatf("register write at %h: BVALID dropped before BREADY", address));
      first = 0;
      seen = s_axil_bvalid === 1'b1;
      if (seen && s_axil_bready)
        break;
      wait_phase(0);
      s_axil_bready = random_ready();
    end
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("register write at %h: response %b", address, s_axil_bresp));
    register_served = 1;
    wait_phase(0);
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output longint taken);
    int unsigned epoch;
    bit first;
    bit seen;

    data = 'x;
    wait_phase(0);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    register_wait_cycles = 0;
    forever begin
      wait_phase(1);
      if (s_axil_arready === 1'b1)
        break;
      register_wait_cycles++;
    end
    taken = cycle;
    register_expected = expected_register(address, cycle);
    epoch = cfg_reset_epoch;

    wait_phase(0);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(random32(STREAM_REGISTER));
    s_axil_rready = random_ready();
    first = 1;
    seen = 0;
    forever begin
      wait_phase(1);
      if (epoch != cfg_reset_epoch || !cfg_rst_n) begin
        s_axil_rready = 1'b0;
        register_served = 0;
        return;
      end
      if (first && s_axil_rvalid !== 1'b1)
        fail($sformatf("register read at %h: no data in the cfg_clk cycle after it was taken", address));
      if (seen && s_axil_rvalid !== 1'b1)
        fail($sformatf("register read at %h: RVALID dropped before RREADY", address));
      first = 0;
      seen = s_axil_rvalid === 1'b1;
      if (seen && s_axil_rready)
        break;
      wait_phase(0);
      s_axil_rready = random_ready();
    end
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("register read at %h: response %b", address, s_axil_rresp));
    register_served = 1;
    wait_phase(0);
    s_axil_rready = 1'b0;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    longint taken;
    read_register(address, data, taken);
    if (register_served && data !== expected)
      fail($sformatf("register %h%s reads %h, expected %h", address, what, data, expected));
  endtask

  task automatic check_known_register(logic [11:0] address);
    logic [31:0] data;
    longint taken;
    read_register(address, data, taken);
    if (register_served && data !== register_expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, register_expected));
  endtask

  // Surfaces and descriptors

  typedef struct {
    logic [39:0] tile_base;
    logic [39:0] depth_base;
    logic [39:0] color_base;
    logic [23:0] clear;
  } surface_t;

  function automatic surface_t make_surface(int index);
    surface_t surface;
    logic [39:0] base;
    base = 40'(index + 1) << 36;
    surface.tile_base = base + (40'(random_below(32'h10_0000)) << 8);
    surface.depth_base = base + 40'h4_0000_0000 + (40'(random_below(32'h100_0000)) << 5);
    surface.color_base = base + 40'h8_0000_0000 + (40'(random_below(32'h100_0000)) << 6);
    surface.clear = 24'(random32());
    return surface;
  endfunction

  task automatic program_descriptor(int descriptor, surface_t surface, bit valid = 1);
    logic [11:0] base;
    base = 12'h100 + 12'(32 * descriptor);
    write_register(base + 12'h1C, 32'(random32()) & ~32'h1);
    write_register(base + 12'h00, {surface.tile_base[31:8], 8'(random32())});
    write_register(base + 12'h04, {24'(random32()), surface.tile_base[39:32]});
    write_register(base + 12'h08, {surface.depth_base[31:5], 5'(random32())});
    write_register(base + 12'h0C, {24'(random32()), surface.depth_base[39:32]});
    write_register(base + 12'h10, {surface.color_base[31:6], 6'(random32())});
    write_register(base + 12'h14, {24'(random32()), surface.color_base[39:32]});
    write_register(base + 12'h18, {8'(random32()), surface.clear});
    write_register(base + 12'h1C, {31'(random32()), valid});
  endtask

  function automatic void descriptor_at(int descriptor, longint at_cycle, inout barrier_t barrier);
    int base;
    base = 8 * descriptor;
    barrier.tile_base = {register_at(base + 1, at_cycle)[7:0], register_at(base + 0, at_cycle)[31:8], 8'h0};
    barrier.depth_base = {register_at(base + 3, at_cycle)[7:0], register_at(base + 2, at_cycle)[31:5], 5'h0};
    barrier.color_base = {register_at(base + 5, at_cycle)[7:0], register_at(base + 4, at_cycle)[31:6], 6'h0};
    barrier.clear = register_at(base + 6, at_cycle)[23:0];
    barrier.valid = register_at(base + 7, at_cycle)[0];
  endfunction

  // Command driver

  logic [127:0] pending_commands [$];
  bit command_driver_on = 1;
  int unsigned command_valid_percent = 100;
  logic [15:0] next_tag;
  longint last_accept_cycle = -1;
  int unsigned barriers_accepted = 0;

  function automatic logic [127:0] command_word(logic [15:0] tag, logic [1:0] descriptor, longint unsigned first,
                                               longint unsigned count);
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32 * i +: 32] = random32(STREAM_COMMAND);
    word[15:0] = tag;
    word[17:16] = descriptor;
    word[55:32] = 24'(first);
    word[87:64] = 24'(count);
    return word;
  endfunction

  function automatic void push_command(logic [1:0] descriptor, longint unsigned first, longint unsigned count);
    pending_commands.push_back(command_word(next_tag, descriptor, first, count));
    next_tag++;
  endfunction

  // A command taken at the edge that ends cycle c copies the descriptor as
  // it was in cycle c. The command driver passes no cycle, since it calls
  // this in cycle c itself.
  function automatic void accept_command(logic [127:0] word, longint at_cycle = -1);
    barrier_t barrier;
    if (at_cycle < 0)
      at_cycle = cycle;
    barrier.serial = next_serial++;
    barrier.tag = word[15:0];
    barrier.descriptor = word[17:16];
    barrier.first = longint'(word[55:32]);
    barrier.count = longint'(word[87:64]);
    barrier.accept_cycle = at_cycle;
    descriptor_at(int'(word[17:16]), at_cycle, barrier);
    scoreboard::plan_barrier(barrier);
    barriers.push_back(barrier);
    last_accept_cycle = at_cycle;
    barriers_accepted++;
  endfunction

  always @(negedge clk) begin
    if (command_driver_on) begin
      if (pending_commands.size() > 0 && (bar_cmd_valid || chance(command_valid_percent, STREAM_COMMAND))) begin
        bar_cmd_valid = 1'b1;
        bar_cmd_data = pending_commands[0];
        if (bar_cmd_ready === 1'b1) begin
          accept_command(pending_commands[0]);
          void'(pending_commands.pop_front());
        end
      end else begin
        bar_cmd_valid = 1'b0;
        bar_cmd_data = {random64(STREAM_COMMAND), random64(STREAM_COMMAND)};
      end
    end
  end

  // Command driver sampled at the rising edge
  //
  // A handshake is taken as the bench sees it at the edge, and the next
  // command is offered 20 ps later.

  bit edge_driver_on = 0;
  logic [127:0] edge_commands [$];
  longint negedge_cycle = 0;
  int unsigned edge_handshakes = 0;

  always @(negedge clk)
    negedge_cycle = cycle;

  always @(posedge clk) begin
    bit taken;
    if (edge_driver_on) begin
      taken = bar_cmd_valid && bar_cmd_ready === 1'b1;
      if (taken) begin
        accept_command(bar_cmd_data, negedge_cycle);
        edge_handshakes++;
      end
      #(20ps);
      if (taken || !bar_cmd_valid) begin
        if (edge_commands.size() > 0) begin
          bar_cmd_valid = 1'b1;
          bar_cmd_data = edge_commands.pop_front();
        end else begin
          bar_cmd_valid = 1'b0;
        end
      end
    end
  end

  // bar_cmd_ready edges
  //
  // A change may land before or after the bench notes the rising edge of
  // its own time step. clk is high for less than a cycle, so with clk high
  // and the last noted edge older than that, the edge is the current one.
  // Times are copied into variables before any arithmetic, because one
  // simulator rounds $realtime to the time unit inside an expression.

  bit ready_edge_check = 0;
  int unsigned ready_changes = 0;
  realtime rise_time = 0.0;

  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    rise_time = now;
  end

  always @(bar_cmd_ready) begin
    realtime now;
    real since_ps;
    if (ready_edge_check) begin
      now = $realtime;
      since_ps = (now - rise_time) * 1000.0;
      if (clk === 1'b1 && since_ps > real'(high_ps))
        since_ps = 0.0;
      ready_changes++;
      if (since_ps > 0.5)
        fail($sformatf("bar_cmd_ready changed to %b at %t, %0.0f ps after a clk rising edge (rst_n %b cfg_rst_n %b)",
                       bar_cmd_ready, now, since_ps, rst_n, cfg_rst_n));
    end
  end

  // Completion monitor

  int unsigned done_ready_percent = 100;
  bit done_waiting = 0;
  logic [16:0] done_held;
  longint done_first_cycle = 0;
  barrier_t finished [$];
  barrier_t completed [$];
  int unsigned done_count = 0;
  int unsigned error_count = 0;

  function automatic void compare_barrier_region(barrier_t barrier);
    longint unsigned low;
    longint unsigned high;
    longint unsigned first_group;
    longint unsigned last_group;
    int unsigned differences;

    if (barrier.fault)
      return;
    low = barrier.first >= 64 ? barrier.first - 64 : 0;
    high = barrier.first + barrier.count + 64;
    for (longint unsigned tile = low; tile < high; tile++)
      for (int b = 0; b < 8; b++) begin
        beat_address_t beat;
        beat = beat_address_t'(((barrier.tile_base + 40'(tile * 256)) >> 5) + 40'(b));
        if (scoreboard::beat_differs(beat)) begin
          differences++;
          scoreboard::report_difference(beat, $sformatf("tile %0d of barrier %h", tile, barrier.tag));
        end
      end
    first_group = low / 64;
    last_group = (high - 1) / 64;
    for (longint unsigned group = first_group; group <= last_group; group++)
      for (int b = 0; b < 2; b++) begin
        beat_address_t beat;
        beat = beat_address_t'(((barrier.color_base + 40'(group * 64)) >> 5) + 40'(b));
        if (scoreboard::beat_differs(beat)) begin
          differences++;
          scoreboard::report_difference(beat, $sformatf("color metadata of group %0d of barrier %h", group, barrier.tag));
        end
      end
  endfunction

  // Checked one cycle after the completion was taken, so that every port has
  // recorded the responses of the cycle in which completion was raised.
  function automatic void check_finished(barrier_t barrier);
    int unsigned serial;
    serial = barrier.serial;
    if (reads_left[serial] != 0)
      fail($sformatf("barrier %h completed with %0d of its reads never issued", barrier.tag, reads_left[serial]));
    if (writes_left[serial] != 0)
      fail($sformatf("barrier %h completed with %0d of its writes never issued", barrier.tag, writes_left[serial]));
    if (open_transactions[serial] != 0)
      fail($sformatf("barrier %h completed with %0d of its transactions still open", barrier.tag,
                     open_transactions[serial]));
    if (last_response_cycle[serial] >= barrier.done_cycle)
      fail($sformatf("barrier %h completed in cycle %0d, not after its last response in cycle %0d", barrier.tag,
                     barrier.done_cycle, last_response_cycle[serial]));
    if (barriers.size() == 0 && pending_commands.size() == 0) begin
      if (port_transactions[0] != 0 || port_transactions[1] != 0)
        fail($sformatf("ports still busy (%0d, %0d) after the last barrier %h completed", port_transactions[0],
                       port_transactions[1], barrier.tag));
      compare_barrier_region(barrier);
    end
  endfunction

  always @(negedge clk) begin
    while (finished.size() > 0)
      check_finished(finished.pop_front());

    if (!rst_n) begin
      if (bar_done_valid === 1'b1)
        fail("bar_done_valid is high while rst_n is asserted");
      done_waiting = 0;
      bar_done_ready = chance(50, STREAM_DONE);
    end else begin
      if (done_waiting && (bar_done_valid !== 1'b1 || {bar_done_error, bar_done_tag} !== done_held))
        fail("completion changed or dropped before it was taken");
      bar_done_ready = chance(done_ready_percent, STREAM_DONE);
      if (bar_done_valid === 1'b1) begin
        if (!done_waiting)
          done_first_cycle = cycle;
        if (bar_done_ready) begin
          if (barriers.size() == 0) begin
            fail($sformatf("completion %h with no barrier outstanding", bar_done_tag));
          end else begin
            barrier_t barrier;
            barrier = barriers.pop_front();
            barrier.done_cycle = done_first_cycle;
            if (bar_done_tag !== barrier.tag)
              fail($sformatf("completion tag %h, expected %h", bar_done_tag, barrier.tag));
            if (bar_done_error !== barrier.error)
              fail($sformatf("barrier %h completed with error %b, expected %b", barrier.tag, bar_done_error,
                             barrier.error));
            done_count++;
            error_count += bar_done_error === 1'b1 ? 1 : 0;
            finished.push_back(barrier);
            completed.push_back(barrier);
          end
        end
      end
      done_waiting = bar_done_valid === 1'b1 && !bar_done_ready;
      done_held = {bar_done_error, bar_done_tag};
    end
  end

  // Reset and clock monitors

  bit phase_running = 0;
  logic phase_before;
  longint rst_released_cycle = 0;
  longint cfg_released_cycle = 0;


  always @(negedge clk) begin
    if (!rst_n && !cfg_rst_n) begin
      phase_running = 0;
    end else begin
      if (phase_running && cfg_clk_phase === phase_before)
        fail("cfg_clk_phase did not toggle");
      if (cfg_clk_phase !== 1'b0 && cfg_clk_phase !== 1'b1)
        fail("cfg_clk_phase is unknown out of reset");
      if (phase_before !== cfg_clk_phase && (cfg_clk_phase === 1'b0 || cfg_clk_phase === 1'b1))
        phase_running = 1;
    end
    phase_before = cfg_clk_phase;

    if (!cfg_rst_n && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
                       s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("a register port ready or valid is high while cfg_rst_n is asserted");
    if (!rst_n && bar_cmd_ready !== 1'b0)
      fail($sformatf("bar_cmd_ready is %b while rst_n is asserted", bar_cmd_ready));

    // bar_cmd_ready moves only at clk edges. After cfg_rst_n falls it closes
    // at the third edge, ahead of the register block's reset, and it stays
    // closed until the fifth cycle after the release at least.
    if (!cfg_rst_n && bar_cmd_ready !== 1'b0 && bar_cmd_ready !== 1'b1)
      fail($sformatf("bar_cmd_ready is %b while cfg_rst_n is asserted", bar_cmd_ready));
    if ((!cfg_rst_n || cycle - cfg_released_cycle < 5) && cycle - cfg_asserted_cycle >= 3 && bar_cmd_ready === 1'b1)
      fail($sformatf("bar_cmd_ready is high %0d cycles after cfg_rst_n was asserted", cycle - cfg_asserted_cycle));

  end

  // Resets are asserted and released a quarter period after a rising edge,
  // so that the falling-edge checks see their effect in the same cycle.
  task automatic edge_delay();
    @(posedge clk);
    #(real'(high_ps) * 0.5ps);
  endtask

  task automatic assert_rst();
    edge_delay();
    rst_n = 1'b0;
    scoreboard::abandon_barriers();
    finished.delete();
    done_count = 0;
    error_count = 0;
  endtask

  task automatic release_rst();
    edge_delay();
    rst_n = 1'b1;
    rst_released_cycle = cycle;
  endtask

  task automatic assert_cfg_rst();
    edge_delay();
    cfg_rst_n = 1'b0;
    cfg_reset_epoch++;
    registers_cleared();
  endtask

  task automatic release_cfg_rst();
    edge_delay();
    cfg_rst_n = 1'b1;
    cfg_released_cycle = cycle;
  endtask

  // cfg_rst_n asserted and released between two clk edges, in a cycle whose
  // cfg_clk_phase is the one given. It has no minimum width, unlike rst_n.
  task automatic pulse_cfg_rst(bit phase);
    do
      edge_delay();
    while (cfg_clk_phase !== phase);
    cfg_rst_n = 1'b0;
    cfg_reset_epoch++;
    registers_cleared();
    #(real'(high_ps) * 1ps);
    cfg_rst_n = 1'b1;
    cfg_released_cycle = cycle;
  endtask

  // Both resets fall at time zero, so that asynchronous resets see an edge.
  // The slices take their reset through registers, which start in any state
  // in a netlist run, so the design's assertions wait until the reset has
  // reached them.
  task automatic power_on_reset();
    $assertoff;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8)
      @(negedge clk);
    $asserton;
    repeat (12)
      @(negedge clk);
    edge_delay();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_released_cycle = cycle;
    cfg_released_cycle = cycle;
    repeat (4)
      @(negedge clk);
  endtask

  // Test helpers

  longint watchdog_limit = 200_000;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: the test ran past %0d cycles (%0d barriers outstanding, %0d commands unsent)",
                     watchdog_limit, barriers.size(), pending_commands.size()));
      finish_bench();
    end
    if (stop_requested) begin
      $display("stopping after %0d failures", failures);
      finish_bench();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_all_done();
    while (pending_commands.size() > 0 || barriers.size() > 0 || finished.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  function automatic void finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endfunction

  task automatic check_counts();
    check_register(DONE_COUNT_ADDRESS, done_count, " (DONE_COUNT)");
    check_register(ERROR_COUNT_ADDRESS, error_count, " (ERROR_COUNT)");
    check_register(STATUS_ADDRESS, 32'h0, " (STATUS when idle)");
  endtask

  task automatic end_test();
    wait_all_done();
    wait_cycles(4);
    scoreboard::compare_all("final image");
    if (port_transactions[0] != 0 || port_transactions[1] != 0)
      fail("a port still holds transactions at the end");
    $display("%0d barriers completed, %0d with an error, in %0d cycles", completed.size(),
             count_errors(), cycle);
    finish_bench();
  endtask

  function automatic int unsigned count_errors();
    int unsigned errors;
    foreach (completed[i])
      errors += completed[i].error;
    return errors;
  endfunction

  function automatic longint unsigned find_tile(surface_t surface, longint unsigned first, longint unsigned count,
                                                logic [3:0] code);
    for (longint unsigned tile = first; tile < first + count; tile++)
      if (image_beat(beat_address_t'((surface.depth_base + 40'(tile / 64) * 32) >> 5))[4 * (tile % 64) +: 4] == code)
        return tile;
    return first;
  endfunction

  function automatic logic [39:0] tile_address(surface_t surface, longint unsigned tile);
    return surface.tile_base + 40'(tile * 256);
  endfunction

  // Sustained workload

  localparam int unsigned WORKLOAD_TILES = 4096;
  localparam int unsigned EDGE_TILES = 1024;

  task automatic test_workload();
    surface_t surface;
    longint start_cycle;
    longint window_start;
    longint window_end;
    realtime start_time;
    realtime end_time;
    int unsigned idle0;
    int unsigned idle1;
    longint first_history_cycle;
    real rate;

    settings.read_latency = 100;
    settings.write_latency = 100;
    surface = make_surface(0);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, WORKLOAD_TILES, MIX_ANY, 1);
    power_on_reset();
    first_history_cycle = cycle - longint'(idle_history0.size()) + 1;
    program_descriptor(0, surface);
    tile_write_cycles.delete();
    tile_write_times.delete();

    start_cycle = cycle;
    push_command(0, 0, WORKLOAD_TILES);
    wait_all_done();

    if (tile_write_cycles.size() != WORKLOAD_TILES) begin
      fail($sformatf("workload wrote %0d tiles, expected %0d", tile_write_cycles.size(), WORKLOAD_TILES));
    end else begin
      tile_write_cycles.sort();
      tile_write_times.sort();
      window_start = tile_write_cycles[EDGE_TILES - 1];
      window_end = tile_write_cycles[WORKLOAD_TILES - EDGE_TILES - 1];
      start_time = tile_write_times[EDGE_TILES - 1];
      end_time = tile_write_times[WORKLOAD_TILES - EDGE_TILES - 1];
      rate = 64.0 * real'(WORKLOAD_TILES - 2 * EDGE_TILES) / real'(window_end - window_start);
      idle0 = idle_history0[window_end - first_history_cycle] - idle_history0[window_start - first_history_cycle];
      idle1 = idle_history1[window_end - first_history_cycle] - idle_history1[window_start - first_history_cycle];
      $display("workload: %0d tiles, window of %0d tiles over cycles %0d to %0d", WORKLOAD_TILES,
               WORKLOAD_TILES - 2 * EDGE_TILES, window_start, window_end);
      $display("FIGURE pixels_per_cycle %0.3f", rate);
      $display("FIGURE idle_write_cycles %0d", idle0 + idle1);
      $display("FIGURE idle_write_cycles_m0 %0d", idle0);
      $display("FIGURE idle_write_cycles_m1 %0d", idle1);
      $display("FIGURE workload_start_ns %0.1f", start_time);
      $display("FIGURE workload_end_ns %0.1f", end_time);
      $display("FIGURE cycles %0d", completed[0].done_cycle - start_cycle);
    end
    check_counts();
    end_test();
  endtask

  // Idle activity

  task automatic test_idle();
    realtime start_time;
    power_on_reset();
    program_descriptor(0, make_surface(0));
    start_time = $realtime;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(700);
      check_known_register(ID_ADDRESS);
      check_counts();
    end
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0.1f", start_time);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    end_test();
  endtask

  // Every fourth tile raw and the rest clear. The converter takes a tile
  // every 8 cycles whatever its kind, and neither port is full, so all four
  // slices keep that rate.
  localparam int unsigned MIX_TILES = 1024;
  localparam int unsigned MIX_EDGE = 256;

  task automatic test_raw_mix();
    surface_t surface;
    real rate;

    surface = make_surface(13);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, MIX_TILES, MIX_RAW);
    for (longint unsigned t = 0; t < MIX_TILES; t++)
      if (t % 4 != 3)
        stimulus::preset_code(surface.depth_base, t, 4'd0);
    program_descriptor(2, surface);
    tile_write_cycles.delete();
    push_command(2, 0, MIX_TILES);
    wait_all_done();
    if (tile_write_cycles.size() != MIX_TILES) begin
      fail($sformatf("raw mix wrote %0d tiles, expected %0d", tile_write_cycles.size(), MIX_TILES));
      return;
    end
    tile_write_cycles.sort();
    rate = 64.0 * real'(MIX_TILES - 2 * MIX_EDGE) /
           real'(tile_write_cycles[MIX_TILES - MIX_EDGE - 1] - tile_write_cycles[MIX_EDGE - 1]);
    $display("raw mix: %0.3f pixels a cycle", rate);
    if (rate < 31.5)
      fail($sformatf("raw mix converted %0.3f pixels a cycle, below 31.5", rate));
  endtask

  // Short ranges straight after a long barrier

  task automatic test_ranges();
    surface_t long_surface;
    surface_t short_surface;
    longint unsigned firsts [5] = '{0, 60, 64, 0, 100};
    longint unsigned counts [5] = '{1, 10, 64, 192, 10};

    settings.read_latency = 40;
    settings.write_latency = 20;
    long_surface = make_surface(1);
    short_surface = make_surface(2);
    stimulus::fill_surface(long_surface.tile_base, long_surface.depth_base, 0, 768, MIX_ANY);
    stimulus::fill_surface(short_surface.tile_base, short_surface.depth_base, 0, 320, MIX_ANY);
    power_on_reset();
    program_descriptor(0, long_surface);
    program_descriptor(1, short_surface);
    test_raw_mix();

    for (int i = 0; i < 5; i++) begin
      push_command(0, 64 * i, 512);
      push_command(1, firsts[i], counts[i]);
      wait_all_done();
    end
    check_counts();
    end_test();
  endtask

  // 33 groups a slice behind a long round trip

  task automatic test_large();
    surface_t surface;
    settings.read_latency = 200;
    settings.write_latency = 200;
    surface = make_surface(3);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, 8448, MIX_TWO_BEAT);
    power_on_reset();
    program_descriptor(2, surface);
    push_command(2, 0, 8448);
    wait_all_done();
    check_counts();
    end_test();
  endtask

  // Write responses stay in the memory until this many wait on port 0, and
  // 40 cycles later they leave back to back.
  task automatic hold_responses(int unsigned count);
    longint start;
    settings.b_hold = 1;
    start = cycle;
    while (responses_waiting[0] < count && cycle < start + 20_000)
      @(negedge clk);
    if (responses_waiting[0] < count)
      fail($sformatf("only %0d of %0d write responses were held on port 0", responses_waiting[0], count));
    wait_cycles(40);
    settings.b_hold = 0;
  endtask

  // Command faults and error responses

  task automatic test_errors();
    surface_t surface;
    surface_t other;
    surface_t top;
    surface_t held;
    longint unsigned tile;

    settings.read_latency = 30;
    settings.write_latency = 12;
    surface = make_surface(4);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, 4096, MIX_ANY);
    power_on_reset();
    program_descriptor(0, surface);
    program_descriptor(1, make_surface(5), 0);

    // faults queued behind a long barrier complete after it, in order
    push_command(0, 0, 512);
    push_command(1, 0, 64);
    push_command(0, 100, 0);
    push_command(0, 24'hFF_FFC0, 65);
    wait_all_done();

    // overlapping regions
    other = surface;
    other.color_base = surface.tile_base + 40'(256 * 300);
    program_descriptor(2, other);
    push_command(2, 256, 64);
    wait_all_done();
    other = surface;
    other.depth_base = surface.color_base + 40'h80;
    program_descriptor(2, other);
    push_command(2, 256, 64);
    wait_all_done();
    other = surface;
    other.depth_base = surface.tile_base + 40'(256 * 64 * 5) + 40'h20;
    program_descriptor(2, other);
    push_command(2, 256, 512);
    wait_all_done();

    // regions at the top of the address space: ending at 2^40 is allowed
    top.tile_base = 40'hFF_FFFF_0000;
    top.depth_base = 40'h00_0000_1000;
    top.color_base = 40'h00_0001_0000;
    top.clear = 24'h12_3456;
    stimulus::fill_surface(top.tile_base, top.depth_base, 0, 256, MIX_ANY);
    program_descriptor(3, top);
    push_command(3, 0, 256);
    push_command(3, 200, 57);
    wait_all_done();
    top.depth_base = 40'hFF_FFFF_FFE0;
    top.tile_base = 40'h00_0100_0000;
    stimulus::fill_surface(top.tile_base, top.depth_base, 0, 64, MIX_ANY);
    program_descriptor(3, top);
    push_command(3, 0, 64);
    push_command(3, 0, 65);
    wait_all_done();

    // reserved codes
    for (int i = 0; i < 12; i++)
      stimulus::preset_code(surface.depth_base, 2048 + random_below(256), 4'(6 + random_below(10)));
    push_command(0, 2048, 256);
    wait_all_done();

    // read errors: a metadata beat, and tiles of one, two and eight beats
    read_error[beat_address_t'((surface.depth_base + 40'(32 * 42)) >> 5)] = 1;
    tile = find_tile(surface, 2304, 512, 4'd1);
    read_error[tile_address(surface, tile) >> 5] = 1;
    tile = find_tile(surface, 2304, 512, 4'd3);
    read_error[(tile_address(surface, tile) >> 5) + 1] = 1;
    tile = find_tile(surface, 2304, 512, 4'd5);
    read_error[(tile_address(surface, tile) >> 5) + 5] = 1;
    push_command(0, 2304, 512);
    wait_all_done();

    // write errors on tiles and on color metadata
    for (int i = 0; i < 6; i++)
      write_error[tile_address(surface, 2816 + random_below(512)) >> 5] = 1;
    write_error[(surface.color_base + 40'(64 * 47)) >> 5] = 1;
    push_command(0, 2816, 512);
    wait_all_done();

    // Tile read errors on every third tile of one group a slice, with write
    // responses held and then sent back to back. Each barrier keeps one
    // slice busy, so the responses of its tiles queue behind dropped tiles.
    write_error.delete();
    for (longint unsigned t = 3328; t < 3584; t++) begin
      logic [3:0] code;
      code = image_beat(beat_address_t'((surface.depth_base + 40'(t / 64) * 32) >> 5))[4 * (t % 64) +: 4];
      if (t % 3 == 1 && code != 4'd0 && code < 4'd6)
        read_error[tile_address(surface, t) >> 5] = 1;
    end
    settings.b_pause_period = 400;
    for (int s = 0; s < 4; s++)
      push_command(0, 3328 + 64 * s, 64);
    wait_all_done();
    settings.b_pause_period = 0;

    // Slice 0's write responses held behind one tile and then sent back to
    // back, while five dropped tiles and a window of skipped groups retire
    // one a cycle ahead of them: 33 responses wait in the slice, and the
    // tile writes that failed must still leave their strobes low. After
    // rst_n, the 16 responses of a first barrier pass through the slice's
    // response queue, so that the held ones fill it from entry 15 on.
    assert_rst();
    wait_cycles(20);
    release_rst();
    wait_cycles(8);
    held = make_surface(6);
    read_error.delete();
    write_error.delete();
    stimulus::preset_code(held.depth_base, 8255, 4'd0);
    for (longint unsigned group = 129; group < 132; group++)
      read_error[beat_address_t'((held.depth_base + 40'(32 * group)) >> 5)] = 1;
    for (longint unsigned t = 8448; t < 8464; t++)
      stimulus::preset_code(held.depth_base, t, 4'd0);
    program_descriptor(1, held);
    push_command(1, 8255, 209);
    hold_responses(17);
    wait_all_done();

    stimulus::preset_code(held.depth_base, 58, 4'd0);
    for (longint unsigned t = 59; t < 64; t++) begin
      stimulus::preset_code(held.depth_base, t, 4'd1);
      read_error[tile_address(held, t) >> 5] = 1;
    end
    for (longint unsigned group = 1; group < 124; group++)
      read_error[beat_address_t'((held.depth_base + 40'(32 * group)) >> 5)] = 1;
    for (longint unsigned t = 7936; t < 8000; t++)
      stimulus::preset_code(held.depth_base, t, 4'd0);
    for (longint unsigned t = 7937; t < 7943; t++)
      write_error[tile_address(held, t) >> 5] = 1;
    // Slice 0's queue of 32 write bursts waiting for responses also holds
    // its five dropped tiles, so 27 responses can be held on port 0.
    push_command(1, 58, 7942);
    hold_responses(27);
    wait_all_done();

    // a clean barrier carries no stale error
    read_error.delete();
    write_error.delete();
    push_command(0, 3584, 256);
    wait_all_done();
    check_counts();
    end_test();
  endtask

  // rst_n alone inside bursts

  task automatic test_reset_core();
    surface_t surface;
    logic [31:0] data;
    longint taken;

    settings.read_latency = 24;
    settings.read_jitter = 8;
    settings.write_latency = 8;
    settings.w_ready_percent = 70;
    settings.r_valid_percent = 70;
    surface = make_surface(6);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, 2048, MIX_READ);
    power_on_reset();
    program_descriptor(0, surface);
    program_descriptor(1, make_surface(7));

    for (int round = 0; round < 4; round++) begin
      bit in_write;
      int unsigned hold;
      longint asserted;
      longint unsigned first;
      longint unsigned count;

      // round 1 keeps one slice busy and leaves the others idle
      first = round == 1 ? 0 : 64 * random_below(8);
      count = round == 1 ? 64 : 512 + random_below(1024);
      push_command(0, first, count);
      in_write = round % 2 == 0;
      wait_cycles(round == 1 ? 10 + random_below(40) : 30 + random_below(200));
      while (!(in_write ? (write_burst_open[0] || write_burst_open[1]) : (read_burst_open[0] || read_burst_open[1])))
        @(negedge clk);
      wait_cycles(random_below(2));
      if (barriers.size() == 0)
        fail($sformatf("round %0d: the barrier ended before rst_n could be asserted inside it", round));
      $display("round %0d: rst_n asserted inside a %s burst in cycle %0d", round, in_write ? "write" : "read",
               cycle);
      assert_rst();
      asserted = cycle;
      pending_commands.delete();
      hold = 16 + random_below(16);
      wait_cycles(2);

      // registers stay readable and cfg_clk keeps its phase
      read_register(12'h100, data, taken);
      if (!register_served || data !== register_expected)
        fail($sformatf("descriptor register read during rst_n gave %h (served %b)", data, register_served));
      check_known_register(ID_ADDRESS);
      while (cycle - asserted < longint'(hold))
        @(negedge clk);

      // the next barrier is offered from the first cycle after release
      push_command(0, 64 * random_below(16), 256 + random_below(512));
      release_rst();
      while (last_accept_cycle < rst_released_cycle)
        @(negedge clk);
      $display("round %0d: command taken %0d cycles after rst_n was released", round,
               last_accept_cycle - rst_released_cycle);
      if (last_accept_cycle - rst_released_cycle > 8)
        fail($sformatf("command taken %0d cycles after rst_n was released", last_accept_cycle - rst_released_cycle));
      wait_all_done();
      check_counts();
    end
    end_test();
  endtask

  // cfg_rst_n alone, in register traffic and under a running barrier

  task automatic test_reset_cfg();
    surface_t surface;
    surface_t second;
    logic [31:0] data;
    longint taken;
    longint started;
    int unsigned epoch;

    settings.read_latency = 30;
    settings.write_latency = 10;
    surface = make_surface(8);
    second = make_surface(9);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, 2048, MIX_ANY);
    stimulus::fill_surface(second.tile_base, second.depth_base, 0, 512, MIX_ANY);
    power_on_reset();

    // Both resets released together with a command waiting. It names a
    // descriptor that the reset cleared, so it completes as a fault.
    assert_rst();
    assert_cfg_rst();
    push_command(0, 0, 64);
    wait_cycles(20);
    started = barriers_accepted;
    edge_delay();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_released_cycle = cycle;
    cfg_released_cycle = cycle;
    while (barriers_accepted == started)
      @(negedge clk);
    $display("command taken %0d cycles after both resets were released", last_accept_cycle - cfg_released_cycle);
    // bar_cmd_ready rises at the eighth edge (interface, Where requests
    // meet): three in the synchronizer, three clk stages, one cfg_clk edge,
    // and cfg_clk restarts with the release.
    if (last_accept_cycle - cfg_released_cycle != 8)
      fail($sformatf("command taken %0d cycles after both resets were released", last_accept_cycle - cfg_released_cycle));
    wait_all_done();

    // in register traffic
    epoch = cfg_reset_epoch;
    fork
      begin
        for (int i = 0; i < 40 && cfg_reset_epoch == epoch; i++) begin
          write_register(12'h140 + 12'(4 * random_below(8)), random32());
          if (cfg_reset_epoch == epoch)
            check_known_register(12'h140 + 12'(4 * random_below(8)));
        end
      end
      begin
        wait_cycles(40 + random_below(60));
        assert_cfg_rst();
        wait_cycles(4 + random_below(12));
        release_cfg_rst();
      end
    join
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;

    // an access in the first cfg_clk cycle after release
    read_register(12'h140, data, taken);
    $display("register read after cfg_rst_n taken after %0d cfg_clk cycles", register_wait_cycles);
    if (!register_served || register_wait_cycles > 3)
      fail($sformatf("register read after cfg_rst_n waited %0d cfg_clk cycles", register_wait_cycles));
    for (int i = 0; i < 32; i++)
      check_known_register(12'h100 + 12'(4 * i));

    // under a running barrier, with one queued behind it
    program_descriptor(0, surface);
    program_descriptor(1, second);
    push_command(0, 0, 512);
    push_command(1, 0, 128);
    while (port_transactions[0] == 0 && port_transactions[1] == 0)
      @(negedge clk);
    wait_cycles(100);
    read_register(STATUS_ADDRESS, data, taken);
    $display("STATUS with one barrier running and one queued reads %h", data);
    if (data[8] !== 1'b1 || (data[2:0] !== 3'd1 && data[2:0] !== 3'd2) || (data & ~32'h107) !== 0)
      fail($sformatf("STATUS reads %h with one barrier running and one queued", data));
    // A command offered once the port has closed waits for the release.
    assert_cfg_rst();
    while (bar_cmd_ready !== 1'b0)
      @(negedge clk);
    push_command(0, 0, 64);
    wait_cycles(10 + random_below(10));
    started = barriers_accepted;
    release_cfg_rst();
    while (barriers_accepted == started)
      @(negedge clk);
    $display("command taken %0d cycles after cfg_rst_n was released", last_accept_cycle - cfg_released_cycle);
    if (last_accept_cycle - cfg_released_cycle > 8)
      fail($sformatf("command taken %0d cycles after cfg_rst_n was released", last_accept_cycle - cfg_released_cycle));
    check_register(12'h11C, 32'h0, " (descriptor 0 valid after cfg_rst_n)");
    wait_all_done();

    // A pulse shorter than a clk cycle, in either cfg_clk phase, with a
    // command offered from the cycle it starts. The command is taken before
    // the port closes and runs with the descriptor as it was.
    for (int phase = 0; phase < 2; phase++) begin
      program_descriptor(0, surface);
      started = barriers_accepted;
      fork
        pulse_cfg_rst(phase[0]);
        begin
          wait (!cfg_rst_n);
          push_command(0, 0, 64);
        end
      join
      while (barriers_accepted == started)
        @(negedge clk);
      $display("command taken %0d cycles after a short cfg_rst_n pulse in cfg_clk phase %0d",
               last_accept_cycle - cfg_released_cycle, phase);
      if (last_accept_cycle - cfg_released_cycle > 8)
        fail($sformatf("command taken %0d cycles after a short cfg_rst_n pulse",
                       last_accept_cycle - cfg_released_cycle));
      wait_all_done();
      check_register(12'h11C, 32'h0, " (descriptor 0 valid after a short cfg_rst_n pulse)");
    end

    program_descriptor(0, surface);
    push_command(0, 1024, 300);
    wait_all_done();
    check_counts();
    end_test();
  endtask

  // Descriptor and register behaviour

  task automatic test_descriptors();
    surface_t surface;
    surface_t moved;
    surface_t shared;
    logic [31:0] data;
    logic [31:0] expected;
    longint taken;
    longint command_cycle;
    longint write_cycle;
    longint read_cycle;
    bit read_done;
    bit write_done;
    bit same_cycle;

    settings.read_latency = 20;
    settings.write_latency = 6;
    surface = make_surface(10);
    moved = make_surface(11);
    shared = make_surface(12);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, 1024, MIX_ANY);
    stimulus::fill_surface(moved.tile_base, moved.depth_base, 0, 1024, MIX_ANY);
    stimulus::fill_surface(shared.tile_base, shared.depth_base, 0, 512, MIX_ANY);
    stimulus::fill_surface(shared.tile_base, shared.depth_base, 8192, 512, MIX_ANY);
    power_on_reset();

    // register map
    check_known_register(ID_ADDRESS);
    check_counts();
    for (int i = 0; i < 32; i++)
      write_register(12'h100 + 12'(4 * i), 32'hFFFF_FFFF);
    for (int i = 0; i < 32; i++)
      check_known_register(12'h100 + 12'(4 * i));
    write_register(12'h108, 32'hA5C3_9E71, 4'b0101);
    check_known_register(12'h108);
    write_register(12'h180, 32'h1234_5678);
    check_register(12'h180, 32'h0, " (unmapped)");
    check_register(12'h010, 32'h0, " (unmapped)");
    check_register(12'hFFC, 32'h0, " (unmapped)");
    write_register(ID_ADDRESS, 32'h0);
    check_known_register(ID_ADDRESS);

    // a register read and write to one address in one cycle: the read is
    // offered once the write is seen to be taken at the next cfg_clk edge
    wait_phase(0);
    s_axil_awaddr = 12'h114;
    s_axil_wdata = 32'h0000_0077;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    write_cycle = -1;
    read_cycle = -1;
    read_done = 0;
    write_done = 0;
    while (!(read_done && write_done)) begin
      @(negedge clk);
      if (cfg_clk_phase === 1'b0) begin
        if (write_cycle >= 0) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        if (read_cycle >= 0)
          s_axil_arvalid = 1'b0;
        if (read_cycle < 0 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
          s_axil_araddr = 12'h114;
          s_axil_arvalid = 1'b1;
        end
      end else begin
        if (read_cycle >= 0 && !read_done && s_axil_rvalid === 1'b1) begin
          data = s_axil_rdata;
          read_done = 1;
        end
        if (write_cycle >= 0 && s_axil_bvalid === 1'b1)
          write_done = 1;
        if (write_cycle < 0 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
          write_cycle = cycle;
          register_written(12'h114, 32'h0000_0077, 4'hF, cycle);
        end
        if (read_cycle < 0 && s_axil_arvalid && s_axil_arready === 1'b1) begin
          read_cycle = cycle;
          expected = expected_register(12'h114, cycle);
        end
      end
    end
    wait_phase(0);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    $display("register read and write to one address taken in cycles %0d and %0d", read_cycle, write_cycle);
    if (read_cycle != write_cycle)
      $display("note: the read and the write were not taken in one cycle");
    if (data !== expected)
      fail($sformatf("register read beside a write gave %h, expected %h", data, expected));

    // a descriptor write in the cycle after a command that names it
    program_descriptor(0, surface);
    program_descriptor(1, surface);
    command_driver_on = 0;
    wait_phase(0);
    s_axil_awaddr = 12'h100;
    s_axil_wdata = {moved.tile_base[31:8], 8'h0};
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && bar_cmd_ready === 1'b1))
      wait_phase(0);
    bar_cmd_valid = 1'b1;
    bar_cmd_data = command_word(next_tag++, 0, 0, 256);
    accept_command(bar_cmd_data);
    command_cycle = cycle;
    wait_phase(1);
    bar_cmd_valid = 1'b0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1))
      wait_phase(1);
    register_written(12'h100, {moved.tile_base[31:8], 8'h0}, 4'hF, cycle);
    write_cycle = cycle;
    wait_phase(0);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    wait_phase(1);
    wait_phase(0);
    s_axil_bready = 1'b0;
    $display("command taken in cycle %0d, descriptor written in cycle %0d", command_cycle, write_cycle);
    if (write_cycle != command_cycle + 1)
      fail("the descriptor write did not land in the cycle after the command");

    // a descriptor write in the cycle that a command naming it is taken
    same_cycle = 0;
    for (int attempt = 0; attempt < 8 && !same_cycle; attempt++) begin
      wait_phase(0);
      s_axil_awaddr = 12'h120;
      s_axil_wdata = {moved.tile_base[31:8], 8'h0};
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      do
        wait_phase(1);
      while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1));
      if (bar_cmd_ready === 1'b1) begin
        bar_cmd_valid = 1'b1;
        bar_cmd_data = command_word(next_tag++, 1, 512, 256);
        accept_command(bar_cmd_data);
        same_cycle = 1;
      end
      register_written(12'h120, {moved.tile_base[31:8], 8'h0}, 4'hF, cycle);
      @(negedge clk);
      bar_cmd_valid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b1;
      wait_phase(1);
      wait_phase(0);
      s_axil_bready = 1'b0;
      if (!same_cycle) begin
        program_descriptor(1, surface);
      end
    end
    if (!same_cycle)
      fail("could not take a command in the cycle of a descriptor write");
    command_driver_on = 1;
    wait_all_done();

    // the moved descriptors now hold a mix of both bases
    program_descriptor(0, moved);
    push_command(0, 0, 320);
    wait_all_done();

    // two barriers over one surface, and over the same window slots
    program_descriptor(2, shared);
    push_command(2, 0, 256);
    push_command(2, 0, 256);
    push_command(2, 8192, 256);
    push_command(2, 100, 200);
    wait_all_done();

    // completions held back, and a full queue
    done_ready_percent = 30;
    push_command(0, 0, 512);
    for (int i = 0; i < 8; i++)
      push_command(2, 64 * random_below(8), 1 + random_below(200));
    wait_cycles(300);
    check_register(STATUS_ADDRESS, 32'h0000_0104, " (STATUS with one running and a full queue)");
    wait_all_done();
    done_ready_percent = 100;
    check_counts();
    end_test();
  endtask

  // Slice turns behind a held AW or AR
  //
  // Each slice has one group of workload tiles, which read 2 beats and write
  // 4. Once AW has been held long enough, W has drained and each slice's 16
  // beat credits are spent on bursts that wait for their AW, so each has 4
  // waiting. Once AR has been held long enough, the data read before the
  // hold has been converted, the 32-beat room is free, and each slice has 4
  // requests waiting, one for each request credit. Fewer can wait only when
  // fewer remain in the group.

  localparam int unsigned TURN_TILES = 256;
  localparam int unsigned TURN_HOLD = 150;
  localparam int unsigned TURNS_WAITING = 4;

  task automatic check_turns(int channel, logic [1:0] descriptor, longint unsigned first);
    string name;
    int unsigned start [2][2];
    int unsigned work;
    longint deadline;
    bit under_way;

    name = channel == CHANNEL_AW ? "AW" : "AR";
    for (int p = 0; p < 2; p++)
      for (int j = 0; j < 2; j++)
        start[p][j] = addresses_taken[channel][p][j];
    push_command(descriptor, first, TURN_TILES);

    // all four slices under way
    deadline = cycle + 4000;
    do begin
      @(negedge clk);
      under_way = 1;
      for (int p = 0; p < 2; p++)
        for (int j = 0; j < 2; j++)
          if (addresses_taken[channel][p][j] - start[p][j] < 8)
            under_way = 0;
    end while (!under_way && cycle < deadline);
    if (!under_way)
      fail($sformatf("turns on %s: the slices did not all start", name));

    // The port may have chosen its next addresses before the hold, while
    // only one slice had one waiting. A few are let through after a first
    // hold, so only addresses chosen with both queues full are checked.
    address_hold[channel] = 1;
    wait_cycles(TURN_HOLD);
    let_through[channel][0] = 4;
    let_through[channel][1] = 4;
    deadline = cycle + 200;
    while ((let_through[channel][0] != 0 || let_through[channel][1] != 0) && cycle < deadline)
      @(negedge clk);
    if (let_through[channel][0] != 0 || let_through[channel][1] != 0)
      fail($sformatf("turns on %s: the addresses let through did not leave", name));
    wait_cycles(TURN_HOLD);

    // release
    work = channel == CHANNEL_AW ? 64 : 65;
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 2; j++) begin
        int unsigned left;
        left = work - (addresses_taken[channel][p][j] - start[p][j]);
        turns_due[channel][p][j] = left < TURNS_WAITING ? left : TURNS_WAITING;
        if (left < TURNS_WAITING)
          fail($sformatf("turns on %s: ID %0d has only %0d left to send", name, 2 * p + j, left));
      end
      turns_taken[channel][p] = 0;
      turns_checked[channel][p] = 0;
      turns_open[channel][p] = 1;
    end
    address_hold[channel] = 0;
    wait_all_done();

    for (int p = 0; p < 2; p++) begin
      $display("port %0d: %0d %ss after the hold checked for turns", p, turns_checked[channel][p], name);
      if (turns_open[channel][p] || turns_checked[channel][p] < 2 * TURNS_WAITING - 2)
        fail($sformatf("port %0d: the turn check on %s ended after %0d addresses", p, name,
                       turns_checked[channel][p]));
      turns_open[channel][p] = 0;
    end
  endtask

  // Random back-pressure and latencies

  task automatic test_backpressure();
    surface_t surfaces [3];
    surface_t turn_surface;
    settings.read_latency = 4 + random_below(60);
    settings.read_jitter = random_below(40);
    settings.write_latency = 1 + random_below(30);
    settings.write_jitter = random_below(30);
    settings.aw_ready_percent = 30 + random_below(60);
    settings.w_ready_percent = 40 + random_below(55);
    settings.ar_ready_percent = 30 + random_below(60);
    settings.r_valid_percent = 50 + random_below(51);
    settings.b_valid_percent = 50 + random_below(51);
    settings.interleave = 1;
    done_ready_percent = 40 + random_below(60);
    command_valid_percent = 30 + random_below(70);
    slow_register_responses = 1;
    $display("read latency %0d+%0d, write latency %0d+%0d, ready AW %0d%% W %0d%% AR %0d%%, R %0d%% B %0d%%",
             settings.read_latency, settings.read_jitter, settings.write_latency, settings.write_jitter,
             settings.aw_ready_percent, settings.w_ready_percent, settings.ar_ready_percent,
             settings.r_valid_percent, settings.b_valid_percent);

    for (int s = 0; s < 3; s++) begin
      surfaces[s] = make_surface(s);
      stimulus::fill_surface(surfaces[s].tile_base, surfaces[s].depth_base, 0, 1536, MIX_ANY);
    end
    for (int i = 0; i < 10; i++)
      stimulus::preset_code(surfaces[random_below(3)].depth_base, random_below(1536), 4'(6 + random_below(10)));
    power_on_reset();
    for (int s = 0; s < 3; s++)
      program_descriptor(s, surfaces[s]);

    for (int i = 0; i < 9; i++) begin
      longint unsigned first;
      longint unsigned count;
      first = random_below(1400);
      count = 1 + random_below(i % 3 == 0 ? 1536 - int'(first) : 140);
      push_command(2'(random_below(3)), first, count);
      if (random_below(3) == 0)
        wait_all_done();
    end
    wait_all_done();

    // slice turns, with every channel ready but the one held
    turn_surface = make_surface(3);
    stimulus::fill_surface(turn_surface.tile_base, turn_surface.depth_base, 0, 2 * TURN_TILES, MIX_ANY, 1);
    program_descriptor(3, turn_surface);
    settings.aw_ready_percent = 100;
    settings.w_ready_percent = 100;
    settings.ar_ready_percent = 100;
    settings.r_valid_percent = 100;
    settings.b_valid_percent = 100;
    check_turns(CHANNEL_AW, 3, 0);
    check_turns(CHANNEL_AR, 3, TURN_TILES);
    slow_register_responses = 0;
    check_counts();
    end_test();
  endtask

  // Write responses held behind 64 one-beat bursts of slice 0

  localparam int unsigned B_HOLD_CYCLES = 2000;

  task automatic test_bursts_waiting();
    surface_t surface;

    settings.read_latency = 20;
    settings.write_latency = 4;
    surface = make_surface(0);
    for (longint unsigned t = 0; t < 64; t++)
      stimulus::preset_code(surface.depth_base, t, 4'd0);
    power_on_reset();
    program_descriptor(0, surface);

    settings.b_hold = 1;
    push_command(0, 0, 64);
    wait_cycles(B_HOLD_CYCLES);
    $display("port 0 ID 0: at most %0d write bursts waiting after their AW and %0d after their WLAST, %0d held",
             bursts_waiting_most[0][0], bursts_waiting_last_most[0][0], responses_waiting[0]);
    if (responses_waiting[0] == 0)
      fail("no write response was held on port 0");
    if (barriers.size() != 1)
      fail("the barrier completed while its write responses were held");
    settings.b_hold = 0;
    wait_all_done();
    for (int p = 0; p < 2; p++)
      for (int id = 0; id < 16; id++)
        if (bursts_waiting[p][id] != 0 || bursts_waiting_last[p][id] != 0)
          fail($sformatf("port %0d ID %0d: %0d bursts still counted as waiting at the end", p, id,
                         bursts_waiting[p][id]));
    check_counts();
    end_test();
  endtask

  // Empty jobs after a barrier with an error
  //
  // Barrier A covers group g of slice s = g mod 4 and has one error of a
  // given kind. Barriers B and C lie in groups g + 1 and g + 2, so slice s
  // gets an empty job in both, and they must complete without an error.

  task automatic test_error_then_empty();
    surface_t surface;
    string kinds [4] = '{"tile read", "tile write", "color metadata write", "depth metadata read"};
    int unsigned planned;

    settings.read_latency = 20;
    settings.write_latency = 8;
    surface = make_surface(4);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, 1536, MIX_ANY);
    power_on_reset();
    program_descriptor(0, surface);

    for (int kind = 0; kind < 4; kind++) begin
      longint unsigned group;
      longint unsigned tile;
      int unsigned n;

      group = 5 * kind + 4;
      tile = 64 * group + random_below(64);
      case (kind)
        0: begin
          for (int i = 0; i < 64; i++) begin
            logic [3:0] code;
            tile = 64 * group + (longint'(i) + 17) % 64;
            code = image_beat(beat_address_t'((surface.depth_base + 40'(group * 32)) >> 5))[4 * (tile % 64) +: 4];
            if (code != 4'd0 && code < 4'd6)
              break;
          end
          read_error[tile_address(surface, tile) >> 5] = 1;
        end
        1: write_error[tile_address(surface, tile) >> 5] = 1;
        2: write_error[(surface.color_base + 40'(64 * group)) >> 5] = 1;
        default: read_error[(surface.depth_base + 40'(32 * group)) >> 5] = 1;
      endcase

      push_command(0, 64 * group, 64);
      if (kind == 0)
        wait_all_done();
      push_command(0, 64 * (group + 1) + 3, 20);
      push_command(0, 64 * (group + 2) + 40, 10);
      wait_all_done();

      n = completed.size();
      $display("%s error in group %0d (slice %0d): barriers completed with error %b, %b, %b", kinds[kind], group,
               group % 4, completed[n - 3].error, completed[n - 2].error, completed[n - 1].error);
      if (completed[n - 3].error !== 1'b1 || completed[n - 2].error !== 1'b0 || completed[n - 1].error !== 1'b0)
        fail($sformatf("%s error: the barriers were planned with errors %b, %b, %b, not 1, 0, 0", kinds[kind],
                       completed[n - 3].error, completed[n - 2].error, completed[n - 1].error));
      read_error.delete();
      write_error.delete();
    end

    planned = count_errors();
    check_register(DONE_COUNT_ADDRESS, completed.size(), " (DONE_COUNT)");
    check_register(ERROR_COUNT_ADDRESS, planned, " (ERROR_COUNT, barriers with an error)");
    check_counts();
    end_test();
  endtask

  // cfg_rst_n between clk edges with a command held on the port
  //
  // Each trial asserts and releases cfg_rst_n at a different time inside a
  // cycle, with one barrier running, one queued and a third offered.

  localparam int unsigned EDGE_TRIALS = 8;

  function automatic void offer_command(logic [1:0] descriptor, longint unsigned first, longint unsigned count);
    edge_commands.push_back(command_word(next_tag, descriptor, first, count));
    next_tag++;
  endfunction

  task automatic wait_edge_commands();
    while (edge_commands.size() > 0 || bar_cmd_valid || barriers.size() > 0 || finished.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic test_reset_cfg_edges();
    surface_t surface;
    surface_t second;
    int unsigned offsets [EDGE_TRIALS] = '{60, 140, 230, 320, 390, 470, 560, 650};
    longint start;

    settings.read_latency = 30;
    settings.write_latency = 10;
    surface = make_surface(8);
    second = make_surface(9);
    stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, 1024, MIX_ANY);
    stimulus::fill_surface(second.tile_base, second.depth_base, 0, 512, MIX_ANY);
    power_on_reset();
    command_driver_on = 0;
    bar_cmd_valid = 1'b0;
    edge_driver_on = 1;
    ready_edge_check = 1;

    for (int trial = 0; trial < EDGE_TRIALS; trial++) begin
      int unsigned assert_offset;
      int unsigned release_offset;
      int unsigned hold;

      assert_offset = offsets[trial] * period_ps / 709;
      release_offset = offsets[(trial + 3) % EDGE_TRIALS] * period_ps / 709;
      hold = 2 + random_below(12);
      program_descriptor(0, surface);
      program_descriptor(1, second);
      program_descriptor(2, surface, 0);

      // one barrier running and one queued
      offer_command(0, 64 * random_below(8), 192 + random_below(128));
      offer_command(1, 64 * random_below(4), 32 + random_below(96));
      start = cycle;
      while ((edge_commands.size() > 0 || bar_cmd_valid || (port_transactions[0] == 0 && port_transactions[1] == 0))
             && cycle < start + 2000)
        @(negedge clk);
      wait_cycles(20 + random_below(40));
      if (barriers.size() < 2 || bar_cmd_ready !== 1'b1)
        fail($sformatf("trial %0d: %0d barriers outstanding and bar_cmd_ready %b before cfg_rst_n", trial,
                       barriers.size(), bar_cmd_ready));

      // A command is offered 20 ps after an edge and cfg_rst_n falls later
      // in the same cycle, then rises inside another cycle. It names
      // descriptor 2, which is not valid before the reset either, so it
      // completes as a fault whichever copy it takes at the edge after the
      // assertion.
      @(posedge clk);
      offer_command(2, 64 * random_below(4), 64);
      #(real'(assert_offset) * 1ps);
      cfg_rst_n = 1'b0;
      cfg_reset_epoch++;
      registers_cleared();
      wait_cycles(hold);
      @(posedge clk);
      #(real'(release_offset) * 1ps);
      cfg_rst_n = 1'b1;
      cfg_released_cycle = cycle;
      $display("trial %0d: cfg_rst_n asserted %0d ps and released %0d ps after an edge, %0d cycles apart", trial,
               assert_offset, release_offset, cfg_released_cycle - cfg_asserted_cycle);
      wait_edge_commands();
    end

    // descriptors written again and more commands
    program_descriptor(0, surface);
    program_descriptor(1, second);
    offer_command(0, 0, 512);
    offer_command(1, 100, 200);
    wait_edge_commands();
    ready_edge_check = 0;

    $display("%0d commands taken at rising edges, %0d completed, bar_cmd_ready changed %0d times", edge_handshakes,
             completed.size(), ready_changes);
    if (completed.size() != edge_handshakes)
      fail($sformatf("%0d commands were taken and %0d completed", edge_handshakes, completed.size()));
    check_counts();
    end_test();
  endtask

  // Port figures: tile latency, sustained rate against the memory round
  // trip, and one slice alone on its write port
  //
  // The round trip is the memory's read and write latency: an AR taken at
  // edge e has its first R beat taken at edge e + N, and a burst whose last
  // W beat is taken at edge e has its B response taken at edge e + N, with
  // every channel ready.

  function automatic int unsigned round_trip_of(int unsigned fallback);
    int unsigned cycles;
    cycles = fallback;
    void'($value$plusargs("round_trip=%d", cycles));
    settings.read_latency = cycles;
    settings.write_latency = cycles;
    return cycles;
  endfunction

  // Random texels, which always code raw to 8 sectors
  function automatic void place_raw_tile(surface_t surface, longint unsigned tile);
    logic [2047:0] data;
    for (int b = 0; b < 8; b++)
      data[256 * b +: 256] = random_beat();
    stimulus::preset_tile(surface.tile_base, tile, data);
    stimulus::preset_code(surface.depth_base, tile, 4'd5);
  endfunction

  function automatic void place_tile(surface_t surface, longint unsigned tile, logic [3:0] code);
    logic [3:0] drawn;
    logic [2047:0] data;
    if (code == 4'd5) begin
      place_raw_tile(surface, tile);
      return;
    end
    do
      stimulus::random_tile(code == 4'd0 ? MIX_ANY : MIX_READ, drawn, data);
    while (drawn != code);
    stimulus::preset_tile(surface.tile_base, tile, data);
    stimulus::preset_code(surface.depth_base, tile, code);
  endfunction

  function automatic int unsigned sectors_of(surface_t surface, longint unsigned tile, logic [3:0] code);
    logic [2047:0] data;
    logic [2047:0] coded;
    int unsigned sectors;
    bit raw;
    for (int b = 0; b < 8; b++)
      data[256 * b +: 256] = image_beat(tile_address(surface, tile)[39:5] + 35'(b));
    convert_tile(code, data, surface.clear, sectors, raw, coded);
    return sectors;
  endfunction

  // Middle of a run: from the write of tile margin - 1 to that of tile
  // count - margin - 1, in the order the writes ended
  task automatic write_window(int unsigned count, int unsigned margin, output longint start, output longint finish);
    start = 0;
    finish = 1;
    if (tile_write_cycles.size() != count) begin
      fail($sformatf("%0d tiles written, expected %0d", tile_write_cycles.size(), count));
      return;
    end
    tile_write_cycles.sort();
    start = tile_write_cycles[margin - 1];
    finish = tile_write_cycles[count - margin - 1];
  endtask

  // Single-tile barriers on an idle unit. The latency runs from the edge
  // that takes the tile's last R beat, or for a clear tile its group's depth
  // metadata beat, to the first edge with WVALID high for the tile's burst.
  localparam int unsigned LATENCY_TILES = 8;

  task automatic test_latency();
    surface_t surface;
    longint unsigned tiles [6][LATENCY_TILES];
    int unsigned round_trip;

    round_trip = round_trip_of(20);
    surface = make_surface(14);
    for (int code = 0; code < 6; code++)
      for (int k = 0; k < LATENCY_TILES; k++) begin
        tiles[code][k] = 64 * longint'(LATENCY_TILES * code + k) + longint'(random_below(64));
        place_tile(surface, tiles[code][k], 4'(code));
      end
    power_on_reset();
    program_descriptor(0, surface);
    record_ports = 1;
    $display("round trip %0d cycles", round_trip);

    for (int code = 0; code < 6; code++) begin
      longint lowest;
      longint highest;
      lowest = -1;
      highest = -1;
      for (int k = 0; k < LATENCY_TILES; k++) begin
        longint unsigned tile;
        logic [39:0] address;
        logic [39:0] start_address;
        longint latency;

        tile = tiles[code][k];
        address = tile_address(surface, tile);
        start_address = code == 0 ? surface.depth_base + 40'(tile / 64 * 32) : address;
        read_end_cycle.delete();
        write_offer_cycle.delete();
        push_command(0, tile, 1);
        wait_all_done();
        if (!read_end_cycle.exists(start_address) || !write_offer_cycle.exists(address)) begin
          fail($sformatf("tile %0d: no read or no write seen at the ports", tile));
          continue;
        end
        latency = write_offer_cycle[address] - read_end_cycle[start_address];
        $display("tile %0d, slice %0d, code %0d, %0d beats read, %0d sectors: %0d cycles from cycle %0d", tile,
                 tile / 64 % 4, code, beats_of_code(4'(code)), sectors_of(surface, tile, 4'(code)), latency,
                 read_end_cycle[start_address]);
        if (lowest < 0 || latency < lowest)
          lowest = latency;
        if (latency > highest)
          highest = latency;
      end
      $display("FIGURE tile_latency code %0d, %0d beats read: %0d to %0d cycles", code, beats_of_code(4'(code)),
               lowest, highest);
    end
    record_ports = 0;
    check_counts();
    end_test();
  endtask

  // Pixels a cycle of the whole unit, without the first and last 1,024
  // tiles, on workload tiles (+surface=workload) or raw tiles (+surface=raw)
  task automatic test_rates();
    surface_t surface;
    string kind;
    int unsigned round_trip;
    longint start;
    longint finish;

    round_trip = round_trip_of(100);
    kind = "workload";
    void'($value$plusargs("surface=%s", kind));
    surface = make_surface(15);
    if (kind == "workload") begin
      stimulus::fill_surface(surface.tile_base, surface.depth_base, 0, WORKLOAD_TILES, MIX_ANY, 1);
    end else if (kind == "raw") begin
      for (longint unsigned tile = 0; tile < WORKLOAD_TILES; tile++)
        place_raw_tile(surface, tile);
    end else begin
      fail($sformatf("unknown surface %s", kind));
      finish_bench();
    end
    power_on_reset();
    program_descriptor(0, surface);
    tile_write_cycles.delete();
    push_command(0, 0, WORKLOAD_TILES);
    wait_all_done();

    write_window(WORKLOAD_TILES, EDGE_TILES, start, finish);
    $display("%s surface, round trip %0d cycles: %0d tiles, window of %0d tiles over cycles %0d to %0d", kind,
             round_trip, WORKLOAD_TILES, WORKLOAD_TILES - 2 * EDGE_TILES, start, finish);
    $display("FIGURE pixels_per_cycle %s round_trip %0d: %0.3f", kind, round_trip,
             64.0 * real'(WORKLOAD_TILES - 2 * EDGE_TILES) / real'(finish - start));
    check_counts();
    end_test();
  endtask

  // Slice 0 converts raw tiles while every group of the other slices is
  // skipped on a depth metadata read error, so slice 1 leaves port 0's W
  // channel to it. The barrier completes with its error flag set.
  localparam int unsigned ALONE_GROUPS = 24;
  localparam int unsigned ALONE_EDGE = 256;

  task automatic test_alone();
    surface_t surface;
    int unsigned round_trip;
    int unsigned tiles;
    int unsigned busy;
    longint start;
    longint finish;

    round_trip = round_trip_of(20);
    surface = make_surface(16);
    for (longint unsigned group = 0; group < 4 * ALONE_GROUPS; group++) begin
      if (group % 4 == 0) begin
        for (longint unsigned tile = 64 * group; tile < 64 * group + 64; tile++)
          place_raw_tile(surface, tile);
      end else begin
        read_error[beat_address_t'((surface.depth_base + 40'(32 * group)) >> 5)] = 1;
      end
    end
    power_on_reset();
    program_descriptor(0, surface);
    tile_write_cycles.delete();
    w_beat_cycles0.delete();
    record_ports = 1;
    push_command(0, 0, 256 * ALONE_GROUPS);
    wait_all_done();
    record_ports = 0;

    tiles = 64 * ALONE_GROUPS;
    write_window(tiles, ALONE_EDGE, start, finish);
    busy = 0;
    foreach (w_beat_cycles0[i])
      if (w_beat_cycles0[i] > start && w_beat_cycles0[i] <= finish)
        busy++;
    $display("slice 0 alone, round trip %0d cycles: %0d raw tiles, window of %0d tiles over cycles %0d to %0d",
             round_trip, tiles, tiles - 2 * ALONE_EDGE, start, finish);
    $display("FIGURE alone_cycles_per_tile round_trip %0d: %0.3f", round_trip,
             real'(finish - start) / real'(tiles - 2 * ALONE_EDGE));
    $display("FIGURE alone_w_busy round_trip %0d: %0.1f%% (%0d of %0d cycles)", round_trip,
             100.0 * real'(busy) / real'(finish - start), busy, finish - start);
    check_counts();
    end_test();
  endtask

  // Test selection

  initial begin
    string test;
    int unsigned seed;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    next_tag = 16'(random32());
    $display("test %s, seed %0d, clk period %0d ps", test, seed, period_ps);

    case (test)
      "workload": begin
        watchdog_limit = 30_000;
        test_workload();
      end
      "idle": begin
        watchdog_limit = 10_000;
        test_idle();
      end
      "ranges": begin
        watchdog_limit = 30_000;
        test_ranges();
      end
      "large": begin
        watchdog_limit = 80_000;
        test_large();
      end
      "errors": begin
        watchdog_limit = 60_000;
        test_errors();
      end
      "reset_core": begin
        watchdog_limit = 40_000;
        test_reset_core();
      end
      "reset_cfg": begin
        watchdog_limit = 30_000;
        test_reset_cfg();
      end
      "descriptors": begin
        watchdog_limit = 40_000;
        test_descriptors();
      end
      "backpressure": begin
        watchdog_limit = 80_000;
        test_backpressure();
      end
      "bursts_waiting": begin
        watchdog_limit = 10_000;
        test_bursts_waiting();
      end
      "error_then_empty": begin
        watchdog_limit = 20_000;
        test_error_then_empty();
      end
      "reset_cfg_edges": begin
        watchdog_limit = 40_000;
        test_reset_cfg_edges();
      end
      "latency": begin
        watchdog_limit = 40_000;
        test_latency();
      end
      "rates": begin
        watchdog_limit = 200_000;
        test_rates();
      end
      "alone": begin
        watchdog_limit = 100_000;
        test_alone();
      end
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_bench();
      end
    endcase
  end

endmodule
