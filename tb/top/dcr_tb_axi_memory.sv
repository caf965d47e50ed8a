// AXI4 subordinate memory with protocol checks, one for each manager port
module dcr_tb_axi_memory
  import dcr_top_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           port,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    int unsigned length;
    int unsigned beat;
    longint due;
    int serial;
  } read_burst_t;

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    int unsigned length;
    int serial;
  } write_burst_t;

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    logic [1:0] response;
    longint due;
    int serial;
  } response_t;

  read_burst_t reads [$];
  write_burst_t addresses [$];
  logic [255:0] beat_data [$];
  logic [31:0] beat_strobe [$];
  bit beat_last [$];
  response_t responses [$];

  int stream;
  bit trace;

  initial
    trace = $test$plusargs("trace");
  longint cycles_out_of_reset = 0;
  int unsigned idle_write_cycles = 0;
  int unsigned aw_accepted = 0;
  int unsigned w_bursts_started = 0;
  int unsigned w_beats_in_burst = 0;
  bit w_beat_due = 0;
  bit ready_fault_seen = 0;

  bit aw_waiting = 0;
  bit w_waiting = 0;
  bit ar_waiting = 0;
  logic [66:0] aw_held;
  logic [288:0] w_held;
  logic [66:0] ar_held;

  bit r_presenting = 0;
  logic [3:0] r_id;
  bit r_burst_open = 0;
  logic [3:0] r_open_id;
  bit b_presenting = 0;
  logic [3:0] b_id;

  // IDs of the bursts whose WLAST has not been taken, in AW order
  logic [3:0] aw_order [$];
  int unsigned lasts_ahead = 0;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic logic [1:0] error_response();
    return random_below(2, stream) == 0 ? 2'b10 : 2'b11;
  endfunction

  function automatic int first_of_id(logic [3:0] id);
    foreach (reads[i])
      if (reads[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic int first_response_of_id(logic [3:0] id);
    foreach (responses[i])
      if (responses[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic void clear_state();
    reads.delete();
    addresses.delete();
    beat_data.delete();
    beat_strobe.delete();
    beat_last.delete();
    responses.delete();
    aw_accepted = 0;
    w_bursts_started = 0;
    w_beats_in_burst = 0;
    w_beat_due = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    r_presenting = 0;
    r_burst_open = 0;
    b_presenting = 0;
    cycles_out_of_reset = 0;
    aw_order.delete();
    lasts_ahead = 0;
    for (int id = 0; id < 16; id++) begin
      bursts_waiting[port][id] = 0;
      bursts_waiting_last[port][id] = 0;
    end
  endfunction

  function automatic void count_waiting(logic [3:0] id);
    if (bursts_waiting[port][id] > bursts_waiting_most[port][id]) begin
      bursts_waiting_most[port][id] = bursts_waiting[port][id];
      if (bursts_waiting[port][id] > BURSTS_WAITING_LIMIT)
        fail($sformatf("port %0d: %0d write bursts of ID %0d wait for their responses after their AW", port,
                       bursts_waiting[port][id], id));
    end
    if (bursts_waiting_last[port][id] > bursts_waiting_last_most[port][id]) begin
      bursts_waiting_last_most[port][id] = bursts_waiting_last[port][id];
      if (bursts_waiting_last[port][id] > BURSTS_WAITING_LIMIT)
        fail($sformatf("port %0d: %0d write bursts of ID %0d wait for their responses after their WLAST", port,
                       bursts_waiting_last[port][id], id));
    end
  endfunction

  function automatic void check_attributes(string channel, logic [39:0] address, logic [7:0] length,
                                           logic [2:0] size, logic [1:0] burst, logic lock,
                                           logic [3:0] cache, logic [2:0] protection, logic [3:0] id);
    if (size != 3'd5 || burst != 2'b01 || lock != 1'b0 || cache != 4'b0011 || protection != 3'b000)
      fail($sformatf("port %0d: %s at %h has size %0d, burst %0d, lock %0d, cache %b, prot %0d", port, channel,
                     address, size, burst, lock, cache, protection));
    if (address[4:0] != 5'h0)
      fail($sformatf("port %0d: %s address %h is not beat aligned", port, channel, address));
    if (length > 8'd7)
      fail($sformatf("port %0d: %s at %h has %0d beats", port, channel, address, length + 1));
    if (int'(address[11:0]) + 32 * (int'(length) + 1) > 4096)
      fail($sformatf("port %0d: %s at %h crosses a 4 KB boundary", port, channel, address));
    if (id[3:1] != 3'(port))
      fail($sformatf("port %0d: %s at %h has ID %0d, which is not a slice of this port", port, channel, address, id));
  endfunction

  // Pairs each write address with its data once both have arrived
  function automatic void match_writes();
    while (addresses.size() > 0) begin
      write_burst_t burst;
      int last_index;
      int beats;
      logic [255:0] data [8];
      logic [31:0] strobe [8];
      bit commit;

      burst = addresses[0];
      last_index = -1;
      foreach (beat_last[i])
        if (beat_last[i] && last_index < 0)
          last_index = i;
      if (last_index < 0 && beat_data.size() <= int'(burst.length))
        break;
      beats = last_index < 0 ? int'(burst.length) + 1 : last_index + 1;
      if (beats != int'(burst.length) + 1)
        fail($sformatf("port %0d: write at %h has WLAST on beat %0d of %0d", port, burst.address, beats,
                       burst.length + 1));
      for (int b = 0; b < 8; b++) begin
        data[b] = '0;
        strobe[b] = '0;
      end
      for (int b = 0; b < beats; b++) begin
        if (b < 8) begin
          data[b] = beat_data[0];
          strobe[b] = beat_strobe[0];
        end
        void'(beat_data.pop_front());
        void'(beat_strobe.pop_front());
        void'(beat_last.pop_front());
      end
      void'(addresses.pop_front());
      if (beats == int'(burst.length) + 1)
        scoreboard::check_write_data(port, burst.serial, burst.address, burst.length, data, strobe);

      commit = !write_error.exists(burst.address[39:5]);
      if (commit)
        for (int b = 0; b < beats && b < 8; b++)
          scoreboard::memory_write(burst.address[39:5] + 35'(b), data[b], strobe[b]);
      responses.push_back('{id: burst.id, address: burst.address, response: commit ? 2'b00 : error_response(),
                            due: cycle + longint'(settings.write_latency) +
                                 longint'(random_below(settings.write_jitter + 1, stream)),
                            serial: burst.serial});
    end
  endfunction

  // Every channel is evaluated at the falling edge for the rising edge
  // that follows, so a transfer is decided where it will happen.
  always @(negedge clk) begin
    stream = port == 0 ? STREAM_PORT0 : STREAM_PORT1;
    if (!rst_n) begin
      if (awvalid || wvalid || arvalid)
        fail($sformatf("port %0d: a valid is high while rst_n is asserted (AW %b W %b AR %b)", port, awvalid,
                       wvalid, arvalid));
      if (rready || bready)
        fail($sformatf("port %0d: a ready is high while rst_n is asserted (R %b B %b)", port, rready, bready));
      clear_state();
      awready = 0;
      wready = 0;
      arready = 0;
      bvalid = 0;
      rvalid = 0;
      rlast = 0;
      if (!wvalid)
        idle_write_cycles++;
    end else begin
      cycles_out_of_reset++;

      // Offers held from the last cycle
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot} !== aw_held))
        fail($sformatf("port %0d: AW changed or dropped before AWREADY (address %h)", port, aw_held[60:21]));
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} !== w_held))
        fail($sformatf("port %0d: W changed or dropped before WREADY", port));
      if (ar_waiting && (!arvalid || {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot} !== ar_held))
        fail($sformatf("port %0d: AR changed or dropped before ARREADY (address %h)", port, ar_held[60:21]));

      if (cycles_out_of_reset > 8 && !(rready && bready)) begin
        if (!ready_fault_seen)
          fail($sformatf("port %0d: RREADY %b BREADY %b outside reset", port, rready, bready));
        ready_fault_seen = 1;
      end

      // Write address
      awready = held_ready(CHANNEL_AW, port, chance(settings.aw_ready_percent, stream));
      if (awvalid && awready) begin
        check_attributes("write", awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awid);
        address_taken(CHANNEL_AW, port, awid);
        addresses.push_back('{id: awid, address: awaddr, length: awlen,
                              serial: scoreboard::check_write_address(port, awid, awaddr, awlen)});
      end

      // Write data
      wready = chance(settings.w_ready_percent, stream);
      if (wvalid && w_beats_in_burst == 0 && aw_accepted + (awvalid ? 1 : 0) <= w_bursts_started)
        fail($sformatf("port %0d: a write burst's first W beat came before its AW", port));
      if (record_ports && wvalid && w_beats_in_burst == 0 && !w_waiting && addresses.size() > 0)
        write_offer_cycle[addresses[0].address] = cycle;
      if (w_beat_due && !wvalid)
        fail($sformatf("port %0d: gap in a write burst after beat %0d", port, w_beats_in_burst));
      if (!wvalid)
        idle_write_cycles++;
      w_beat_due = 0;
      if (trace && awvalid && awready)
        $display("%0t port %0d AW id %0d address %h length %0d", $realtime, port, awid, awaddr, awlen);
      if (record_ports && wvalid && wready) begin
        if (port == 0)
          w_beat_cycles0.push_back(cycle);
        else
          w_beat_cycles1.push_back(cycle);
      end
      if (wvalid && wready) begin
        if (trace)
          $display("%0t port %0d W last %b strobe %h data %h", $realtime, port, wlast, wstrb, wdata);
        if (w_beats_in_burst == 0)
          w_bursts_started++;
        beat_data.push_back(wdata);
        beat_strobe.push_back(wstrb);
        beat_last.push_back(wlast);
        w_beats_in_burst = wlast ? 0 : w_beats_in_burst + 1;
        w_beat_due = !wlast;
      end
      if (awvalid && awready)
        aw_accepted++;
      aw_waiting = awvalid && !awready;
      aw_held = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot};
      w_waiting = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
      match_writes();

      // Read address
      arready = held_ready(CHANNEL_AR, port, chance(settings.ar_ready_percent, stream));
      if (arvalid && arready) begin
        check_attributes("read", araddr, arlen, arsize, arburst, arlock, arcache, arprot, arid);
        address_taken(CHANNEL_AR, port, arid);
        if (arlen != 8'd0 && arlen != 8'd1 && arlen != 8'd7)
          fail($sformatf("port %0d: read at %h has %0d beats", port, araddr, arlen + 1));
        if (trace)
          $display("%0t port %0d AR id %0d address %h length %0d", $realtime, port, arid, araddr, arlen);
        reads.push_back('{id: arid, address: araddr, length: arlen, beat: 0,
                          due: cycle + longint'(settings.read_latency) +
                               longint'(random_below(settings.read_jitter + 1, stream)),
                          serial: scoreboard::check_read(port, arid, araddr, arlen)});
      end
      ar_waiting = arvalid && !arready;
      ar_held = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot};

      // Read data, in order within an ID
      if (!r_presenting) begin
        int pick;
        pick = -1;
        if (r_burst_open && !settings.interleave) begin
          pick = first_of_id(r_open_id);
        end else begin
          int candidates [$];
          candidates.delete();
          for (int id = 0; id < 16; id++) begin
            int index;
            index = first_of_id(4'(id));
            if (index >= 0 && reads[index].due <= cycle)
              candidates.push_back(index);
          end
          if (candidates.size() > 0)
            pick = candidates[random_below(candidates.size(), stream)];
        end
        if (pick >= 0 && chance(settings.r_valid_percent, stream)) begin
          beat_address_t beat;
          r_presenting = 1;
          r_id = reads[pick].id;
          beat = reads[pick].address[39:5] + 35'(reads[pick].beat);
          rid = reads[pick].id;
          rlast = reads[pick].beat == reads[pick].length;
          if (read_error.exists(beat)) begin
            rdata = random_beat(stream);
            rresp = error_response();
          end else begin
            rdata = memory_beat(beat);
            rresp = 2'b00;
          end
        end
      end
      rvalid = r_presenting;
      if (!r_presenting) begin
        rid = 4'(random_below(16, stream));
        rlast = random_below(2, stream) == 0;
        rresp = 2'(random_below(4, stream));
      end
      if (r_presenting && rready) begin
        int index;
        if (trace)
          $display("%0t port %0d R id %0d last %b resp %0d data %h", $realtime, port, rid, rlast, rresp, rdata);
        index = first_of_id(r_id);
        r_presenting = 0;
        if (reads[index].beat == reads[index].length) begin
          if (record_ports)
            read_end_cycle[reads[index].address] = cycle;
          scoreboard::transaction_closed(reads[index].serial, reads[index].address, 1);
          reads.delete(index);
          r_burst_open = 0;
        end else begin
          reads[index].beat++;
          r_burst_open = 1;
          r_open_id = r_id;
        end
      end

      // Write responses, in order within an ID
      if (!b_presenting) begin
        int candidates [$];
        candidates.delete();
        for (int id = 0; id < 16; id++) begin
          int index;
          index = first_response_of_id(4'(id));
          if (index >= 0 && responses[index].due <= cycle)
            candidates.push_back(index);
        end
        // With a pause period, responses are held for the first three
        // quarters of each period and then leave back to back. A hold keeps
        // them all until the test lets them go.
        if (settings.b_pause_period != 0 && cycle % settings.b_pause_period < settings.b_pause_period * 3 / 4)
          candidates.delete();
        if (settings.b_hold)
          candidates.delete();
        if (candidates.size() > 0 && chance(settings.b_valid_percent, stream)) begin
          int pick;
          pick = candidates[random_below(candidates.size(), stream)];
          b_presenting = 1;
          b_id = responses[pick].id;
          bid = responses[pick].id;
          bresp = responses[pick].response;
        end
      end
      bvalid = b_presenting;
      if (b_presenting && bready) begin
        int index;
        if (bursts_waiting[port][b_id] > 0)
          bursts_waiting[port][b_id]--;
        if (bursts_waiting_last[port][b_id] > 0)
          bursts_waiting_last[port][b_id]--;
        index = first_response_of_id(b_id);
        scoreboard::transaction_closed(responses[index].serial, responses[index].address, 0);
        responses.delete(index);
        b_presenting = 0;
      end

      // Bursts waiting, with this edge's responses taken off first
      if (awvalid && awready) begin
        bursts_waiting[port][awid]++;
        if (lasts_ahead > 0) begin
          lasts_ahead--;
          bursts_waiting_last[port][awid]++;
        end else begin
          aw_order.push_back(awid);
        end
        count_waiting(awid);
      end
      if (wvalid && wready && wlast) begin
        if (aw_order.size() > 0) begin
          logic [3:0] id;
          id = aw_order.pop_front();
          bursts_waiting_last[port][id]++;
          count_waiting(id);
        end else begin
          lasts_ahead++;
        end
      end
    end

    read_burst_open[port] = r_burst_open || r_presenting;
    write_burst_open[port] = w_beats_in_burst != 0;
    port_transactions[port] = reads.size() + addresses.size() + responses.size() + beat_data.size();
    responses_waiting[port] = responses.size();
    if (port == 0)
      idle_history0.push_back(idle_write_cycles);
    else
      idle_history1.push_back(idle_write_cycles);
  end

endmodule
