// Unit bench of the slice control, acting as spine and memory
`timescale 1ns / 1ps

module tb_slice_unit;

  localparam int SLICE = 1;
  localparam logic [39:0] TILE_REGION  = 40'h10_0000_0000;
  localparam logic [39:0] DEPTH_REGION = 40'h40_0000_0000;
  localparam logic [39:0] COLOR_REGION = 40'h80_0000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic         in_valid = 1'b0;
  logic [1:0]   in_kind = '0;
  bit           in_meta = 1'b0;
  logic         in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_credit;
  logic         req_valid;
  logic [39:0]  req_addr;
  logic [3:0]   req_len;
  logic         req_credit = 1'b0;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [39:0]  out_addr;
  logic [3:0]   out_len;
  logic [31:0]  out_strb;
  logic [255:0] out_data;
  logic         out_credit = 1'b0;
  logic         rsp_valid = 1'b0;
  logic         rsp_error = 1'b0;
  logic         st_busy;
  logic         st_done;
  logic         st_done_seq;
  logic         st_error;
  logic [15:0]  scan_out;

  dcr_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_kind     (in_kind),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_credit   (in_credit),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_len     (req_len),
    .req_credit  (req_credit),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_addr    (out_addr),
    .out_len     (out_len),
    .out_strb    (out_strb),
    .out_data    (out_data),
    .out_credit  (out_credit),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .st_busy     (st_busy),
    .st_done     (st_done),
    .st_done_seq (st_done_seq),
    .st_error    (st_error),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // memory and error injection
  logic [255:0] depth_meta [int];
  bit           meta_read_error [int];
  bit           tile_read_error [int];
  bit           tile_write_error [int];
  bit           meta_write_error [int];

  // bench settings
  int read_latency_min = 20;
  int read_latency_max = 100;
  int rsp_latency_min  = 10;
  int rsp_latency_max  = 60;
  int credit_delay_max = 6;

  localparam int LATENCY_LIMIT = 32;

  longint now = 0;
  int     failures = 0;

  always @(posedge clk) now <= now + 1;

  task automatic fail(input string text);
    failures++;
    $error("t=%0d %s", now, text);
  endtask

  // jobs
  typedef struct {
    logic [39:0] tile_base;
    logic [39:0] depth_base;
    logic [39:0] color_base;
    logic [23:0] clear;
    bit          sequence_bit;
    bit          empty;
    int          first_tile;
    int          last_tile;
    int          first_group;
    int          last_group;
    bit          static_error;
  } job_t;

  job_t job_send_queue[$];
  job_t job_run_queue[$];

  // expected streams of the running job
  int command_expect[$];
  int tile_read_expect[$];
  int meta_read_expect[$];

  // observed results, by tile and group
  int           packed_sectors [int];
  bit           packed_raw [int];
  bit           packed_error [int];
  logic [255:0] packed_data [int][$];
  bit           tile_written [int];
  bit           tile_response_ok [int];
  bit           tile_response_done [int];
  bit           group_published [int];
  bit           group_response_done [int];
  bit           dynamic_error;
  int           jobs_done = 0;
  longint       first_pack_time;
  longint       last_pack_time;
  int           packed_count;

  function automatic logic [255:0] job_message(input job_t j);
    logic [255:0] m;
    m = '0;
    m[31:0]    = j.tile_base[39:8];
    m[66:32]   = j.depth_base[39:5];
    m[100:67]  = j.color_base[39:6];
    m[124:101] = j.clear;
    m[125]     = j.sequence_bit;
    m[126]     = j.empty;
    m[151:128] = 24'(j.first_tile);
    m[175:152] = 24'(j.last_tile);
    m[193:176] = 18'(j.first_group);
    m[211:194] = 18'(j.last_group);
    return m;
  endfunction

  function automatic int beats_of(input int code);
    if (code == 0) return 0;
    if (code == 1) return 1;
    if (code == 5) return 8;
    return 2;
  endfunction

  function automatic int code_of(input int tile);
    logic [255:0] beat;
    beat = depth_meta[tile / 64];
    return int'(beat[4 * (tile % 64) +: 4]);
  endfunction

  // job of this slice for a barrier range
  function automatic job_t make_job(input int first_tile, input int count, input bit sequence_bit);
    job_t j;
    int g0;
    int g1;
    j.tile_base    = TILE_REGION + 40'(($urandom % 16) * 40'h1_0000_0000);
    j.depth_base   = DEPTH_REGION + 40'(($urandom % 256) * 32);
    j.color_base   = COLOR_REGION + 40'(($urandom % 256) * 64);
    j.clear        = 24'($urandom);
    j.sequence_bit = sequence_bit;
    j.first_tile   = first_tile;
    j.last_tile    = first_tile + count - 1;
    g0 = first_tile / 64;
    g1 = j.last_tile / 64;
    j.first_group = -1;
    j.last_group  = -1;
    for (int g = g0; g <= g1; g++) begin
      if (g % 4 == SLICE) begin
        if (j.first_group < 0) j.first_group = g;
        j.last_group = g;
      end
    end
    j.empty = j.first_group < 0;
    if (j.empty) begin
      j.first_group = 0;
      j.last_group  = 0;
    end
    j.static_error = 1'b0;
    return j;
  endfunction

  task automatic expect_job(inout job_t j);
    command_expect.delete();
    tile_read_expect.delete();
    meta_read_expect.delete();
    if (j.empty) return;
    for (int g = j.first_group; g <= j.last_group; g += 4) begin
      meta_read_expect.push_back(g);
      if (meta_read_error.exists(g)) begin
        j.static_error = 1'b1;
        continue;
      end
      for (int t = 64 * g; t < 64 * g + 64; t++) begin
        int c;
        if (t < j.first_tile || t > j.last_tile) continue;
        c = code_of(t);
        if (c > 5) begin
          j.static_error = 1'b1;
          continue;
        end
        command_expect.push_back(t * 8 + c);
        if (c != 0) tile_read_expect.push_back(t * 8 + c);
      end
    end
  endtask

  // spine: job messages and read data on the in link
  typedef struct {
    logic [39:0] addr;
    int          beats;
    longint      due;
  } read_t;

  read_t  read_queue[$];
  int     read_beat = 0;
  int     job_credits = 1;
  int     reset_cycles = 0;
  bit     job_at_release = 1'b0;
  int     req_credits_held = 4;
  longint req_credit_due[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      req_credit  <= 1'b0;
      read_queue.delete();
      req_credit_due.delete();
      read_beat        = 0;
      job_credits      = 1;
      req_credits_held = 4;
    end else begin
      in_valid   <= 1'b0;
      in_meta    <= 1'b0;
      req_credit <= 1'b0;
      if (in_credit) job_credits++;

      // read requests
      if (req_valid) begin
        read_t r;
        int lat;
        if (req_credits_held == 0) fail("read request without a credit");
        req_credits_held--;
        req_credit_due.push_back(now + 2 + $urandom % 4);
        lat = read_latency_min + $urandom % (read_latency_max - read_latency_min + 1);
        r.addr  = req_addr;
        r.beats = int'(req_len) + 1;
        r.due   = now + lat;
        if (read_queue.size() > 0 && read_queue[$].due > r.due) r.due = read_queue[$].due;
        read_queue.push_back(r);
        check_request(req_addr, int'(req_len));
      end
      if (req_credit_due.size() > 0 && req_credit_due[0] <= now) begin
        void'(req_credit_due.pop_front());
        req_credit <= 1'b1;
        req_credits_held++;
      end

      // one beat a cycle: read data first, then job messages
      if (read_queue.size() > 0 && read_queue[0].due <= now) begin
        send_read_beat();
      end else if (job_send_queue.size() > 0 && job_credits > 0) begin
        job_t j;
        j = job_send_queue.pop_front();
        job_credits--;
        job_run_queue.push_back(j);
        in_valid <= 1'b1;
        in_kind  <= 2'd0;
        in_last  <= 1'b1;
        in_data  <= job_message(j);
      end
    end

    // rst_n from this process, so that a job can meet its release
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst_n <= (reset_cycles == 0);
      if (reset_cycles == 0 && job_at_release) begin
        job_t j;
        j = job_send_queue.pop_front();
        job_credits--;
        job_run_queue.push_back(j);
        in_valid <= 1'b1;
        in_kind  <= 2'd0;
        in_last  <= 1'b1;
        in_data  <= job_message(j);
        job_at_release = 1'b0;
      end
    end
  end

  task automatic send_read_beat();
    read_t r;
    bit error;
    r = read_queue[0];
    error = 1'b0;
    in_valid <= 1'b1;
    in_last  <= (read_beat == r.beats - 1);
    if (r.addr >= DEPTH_REGION && r.addr < COLOR_REGION) begin
      int g;
      g = int'((r.addr - job_run_queue[0].depth_base) >> 5);
      in_data <= depth_meta[g];
      in_meta <= 1'b1;
      error = meta_read_error.exists(g);
    end else begin
      int t;
      t = int'((r.addr - job_run_queue[0].tile_base) >> 8);
      in_data <= {8{32'(t) * 32'h9E3779B1 + 32'(read_beat)}};
      error = tile_read_error.exists(t);
    end
    in_kind <= error ? 2'd2 : 2'd1;
    if (read_beat == r.beats - 1) begin
      void'(read_queue.pop_front());
      read_beat = 0;
    end else begin
      read_beat++;
    end
  endtask

  task automatic check_request(input logic [39:0] addr, input int len);
    job_t j;
    j = job_run_queue[0];
    if (addr >= DEPTH_REGION && addr < COLOR_REGION) begin
      int g;
      if (meta_read_expect.size() == 0) begin
        fail($sformatf("unexpected metadata read %h", addr));
        return;
      end
      g = meta_read_expect.pop_front();
      if (addr != j.depth_base + 40'(g * 32) || len != 0) begin
        fail($sformatf("metadata read %h len %0d, expected group %0d", addr, len, g));
      end
    end else begin
      int e;
      if (tile_read_expect.size() == 0) begin
        fail($sformatf("unexpected tile read %h", addr));
        return;
      end
      e = tile_read_expect.pop_front();
      if (addr != j.tile_base + 40'((e / 8) * 256) || len != beats_of(e % 8) - 1) begin
        fail($sformatf("tile read %h len %0d, expected tile %0d code %0d", addr, len, e / 8, e % 8));
      end
    end
  endtask

  // converter commands and packed tiles, watched inside the slice
  logic [255:0] pack_beats[$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.tile_valid && dut.tile_ready) begin
        int e;
        e = int'(dut.tile_index) * 8 + int'(dut.tile_code);
        if (command_expect.size() == 0) begin
          fail($sformatf("unexpected converter command, tile %0d", dut.tile_index));
        end else begin
          int x;
          x = command_expect.pop_front();
          if (x != e) fail($sformatf("converter command tile %0d code %0d, expected tile %0d code %0d",
                                     dut.tile_index, dut.tile_code, x / 8, x % 8));
        end
        if (dut.tile_clear != job_run_queue[0].clear) fail("clear value");
      end
      if (dut.pack_valid && dut.pack_ready) begin
        int t;
        t = int'(dut.pack_index);
        if (dut.pack_first) pack_beats.delete();
        pack_beats.push_back(dut.pack_data);
        if (dut.pack_last) begin
          packed_sectors[t] = int'(dut.pack_sectors);
          packed_raw[t]     = dut.pack_raw;
          packed_error[t]   = dut.pack_error;
          packed_data[t]    = pack_beats;
          if (dut.pack_error) dynamic_error = 1'b1;
          if (packed_count == 0) first_pack_time = now;
          last_pack_time = now;
          packed_count++;
        end
      end
    end
  end

  // spine: write beats, out credits and write responses
  typedef struct {
    bit     error;
    bit     meta;
    int     number;
    longint due;
  } response_t;

  response_t    response_queue[$];
  longint       out_credit_due[$];
  int           out_credits_held = 16;
  logic [39:0]  burst_addr;
  int           burst_len;
  logic [255:0] burst_data[$];
  logic [31:0]  burst_strb[$];
  bit           in_burst = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= 1'b0;
      rsp_valid  <= 1'b0;
      response_queue.delete();
      out_credit_due.delete();
      out_credits_held = 16;
      in_burst = 1'b0;
    end else begin
      out_credit <= 1'b0;
      rsp_valid  <= 1'b0;
      if (out_valid) begin
        longint due;
        if (out_first) begin
          if (in_burst) fail("burst started inside a burst");
          if (out_credits_held < int'(out_len) + 1) fail("burst started without credits for all beats");
          in_burst   = 1'b1;
          burst_addr = out_addr;
          burst_len  = int'(out_len);
          burst_data.delete();
          burst_strb.delete();
        end else if (!in_burst) begin
          fail("beat outside a burst");
        end
        out_credits_held--;
        due = now + 1 + $urandom % credit_delay_max;
        if (out_credit_due.size() > 0 && out_credit_due[$] >= due) due = out_credit_due[$] + 1;
        out_credit_due.push_back(due);
        burst_data.push_back(out_data);
        burst_strb.push_back(out_strb);
        if (out_last) begin
          if (burst_data.size() != burst_len + 1) fail("burst length");
          in_burst = 1'b0;
          check_burst();
        end
      end else if (in_burst) begin
        fail("gap inside a burst");
      end
      if (!out_valid && {out_first, out_last, out_addr, out_len, out_strb, out_data} !== '0) begin
        fail("write signals not zero outside out_valid");
      end
      if (out_credit_due.size() > 0 && out_credit_due[0] <= now) begin
        void'(out_credit_due.pop_front());
        out_credit <= 1'b1;
        out_credits_held++;
      end
      if (response_queue.size() > 0 && response_queue[0].due <= now) begin
        response_t r;
        r = response_queue.pop_front();
        rsp_valid <= 1'b1;
        rsp_error <= r.error;
        if (r.error) dynamic_error = 1'b1;
        if (r.meta) begin
          group_response_done[r.number] = 1'b1;
        end else begin
          tile_response_ok[r.number]   = !r.error;
          tile_response_done[r.number] = 1'b1;
        end
      end
    end
  end

  task automatic queue_response(input bit error, input bit meta, input int number);
    response_t r;
    r.error  = error;
    r.meta   = meta;
    r.number = number;
    r.due    = now + rsp_latency_min + $urandom % (rsp_latency_max - rsp_latency_min + 1);
    if (response_queue.size() > 0 && response_queue[$].due >= r.due) r.due = response_queue[$].due + 1;
    response_queue.push_back(r);
  endtask

  task automatic check_burst();
    job_t j;
    j = job_run_queue[0];
    if (burst_addr >= COLOR_REGION) begin
      int g;
      g = int'((burst_addr - j.color_base) >> 6);
      if (burst_addr != j.color_base + 40'(g * 64)) fail("metadata write not aligned");
      if (burst_len != 1) fail("metadata write length");
      if (g < j.first_group || g > j.last_group || (g % 4) != SLICE || meta_read_error.exists(g)) begin
        fail($sformatf("unexpected metadata write, group %0d", g));
      end
      if (group_published.exists(g)) fail($sformatf("group %0d published twice", g));
      group_published[g] = 1'b1;
      for (int i = 0; i < 64; i++) begin
        int  t;
        bit  strobe;
        bit  want;
        logic [7:0] value;
        logic [7:0] want_value;
        t = 64 * g + i;
        strobe = burst_strb[i / 32][i % 32];
        value  = burst_data[i / 32][8 * (i % 32) +: 8];
        want   = tile_written.exists(t) && tile_response_ok.exists(t) && tile_response_ok[t];
        if (tile_written.exists(t) && !tile_response_done.exists(t)) begin
          fail($sformatf("group %0d published before the response of tile %0d", g, t));
        end
        if (strobe != want) fail($sformatf("strobe of tile %0d is %0b", t, strobe));
        if (want) begin
          want_value = packed_raw[t] ? 8'h28 : 8'h10 + 8'(packed_sectors[t]);
          if (value != want_value) fail($sformatf("metadata byte of tile %0d is %h, expected %h", t, value, want_value));
        end
      end
      queue_response(meta_write_error.exists(g), 1'b1, g);
    end else begin
      int t;
      t = int'((burst_addr - j.tile_base) >> 8);
      if (burst_addr != j.tile_base + 40'(t * 256)) fail("tile write not aligned");
      if (!packed_sectors.exists(t)) begin
        fail($sformatf("write of tile %0d that was never packed", t));
        return;
      end
      if (packed_error[t]) fail($sformatf("write of tile %0d that had an error", t));
      if (tile_written.exists(t)) fail($sformatf("tile %0d written twice", t));
      if (burst_len != packed_sectors[t] - 1) fail($sformatf("tile %0d written with %0d beats", t, burst_len + 1));
      for (int b = 0; b <= burst_len && b < packed_data[t].size(); b++) begin
        if (burst_data[b] != packed_data[t][b]) fail($sformatf("tile %0d beat %0d data", t, b));
        if (burst_strb[b] != '1) fail($sformatf("tile %0d beat %0d strobes", t, b));
      end
      tile_written[t] = 1'b1;
      queue_response(tile_write_error.exists(t), 1'b0, t);
    end
  endtask

  // groups started from a direct beat and from the depth metadata SRAM
  int direct_groups = 0;
  int stored_groups = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_metadata.u_issue.direct_start) direct_groups++;
    if (rst_n && dut.u_metadata.u_issue.walk_start && !dut.u_metadata.u_issue.skip_group) stored_groups++;
  end

  // groups held in the window
  int window_peak;

  always @(posedge clk) begin
    if (rst_n && int'(dut.u_metadata.u_issue.window_used) > window_peak) begin
      window_peak = int'(dut.u_metadata.u_issue.window_used);
    end
  end

  // latency probes on a lone tile: pins to converter, converter to pins
  longint last_in_time;
  longint last_beat_time;
  longint meta_in_time;
  longint command_time;
  longint pack_last_time;
  longint first_out_time;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_kind != 2'd0 && in_last) last_in_time = now;
      if (dut.beat_valid && dut.beat_ready) last_beat_time = now;
      if (in_valid && in_meta) meta_in_time = now;
      if (dut.tile_valid && dut.tile_ready) command_time = now;
      if (dut.pack_valid && dut.pack_ready && dut.pack_last) pack_last_time = now;
      if (out_valid && out_first && out_addr < COLOR_REGION) first_out_time = now;
    end
  end

  always @(posedge clk) begin
    if (rst_n && st_done) begin
      job_t j;
      if (job_run_queue.size() == 0) begin
        fail("done without a job");
      end else begin
        j = job_run_queue.pop_front();
        if (st_done_seq != j.sequence_bit) fail("done sequence bit");
        if (st_error != (j.static_error || dynamic_error)) begin
          fail($sformatf("done error %0b, expected %0b", st_error, j.static_error || dynamic_error));
        end
        if (!j.empty) check_job_end(j);
        if (command_expect.size() != 0) fail("converter commands missing at done");
        if (tile_read_expect.size() != 0) fail("tile reads missing at done");
        if (meta_read_expect.size() != 0) fail("metadata reads missing at done");
      end
      jobs_done++;
    end
  end

  task automatic check_job_end(input job_t j);
    for (int g = j.first_group; g <= j.last_group; g += 4) begin
      if (meta_read_error.exists(g)) continue;
      if (!group_published.exists(g)) fail($sformatf("group %0d not published", g));
      else if (!group_response_done.exists(g)) fail($sformatf("done before the response of group %0d", g));
      for (int t = 64 * g; t < 64 * g + 64; t++) begin
        if (t < j.first_tile || t > j.last_tile || code_of(t) > 5) continue;
        if (!packed_sectors.exists(t)) fail($sformatf("tile %0d not converted", t));
        else if (!packed_error[t] && !tile_written.exists(t)) fail($sformatf("tile %0d not written", t));
      end
    end
  endtask

  // runs one job to its done event
  task automatic run_job(input job_t j, input int timeout);
    int done_before;
    longint start;
    $display("t=%0d job tiles %0d to %0d, groups %0d to %0d", now, j.first_tile, j.last_tile, j.first_group, j.last_group);
    clear_results();
    expect_job(j);
    done_before = jobs_done;
    job_send_queue.push_back(j);
    start = now;
    while (jobs_done == done_before && now - start < timeout) @(posedge clk);
    if (jobs_done == done_before) fail("job timed out");
    @(posedge clk);
  endtask

  task automatic clear_results();
    packed_sectors.delete();
    packed_raw.delete();
    packed_error.delete();
    packed_data.delete();
    tile_written.delete();
    tile_response_ok.delete();
    tile_response_done.delete();
    group_published.delete();
    group_response_done.delete();
    dynamic_error = 1'b0;
    packed_count  = 0;
  endtask

  task automatic fill_codes(input int first_group, input int last_group, input int mode);
    for (int g = first_group; g <= last_group; g++) begin
      logic [255:0] beat;
      for (int i = 0; i < 64; i++) begin
        int c;
        case (mode)
          0: c = $urandom % 6;
          1: c = 2;
          2: c = ($urandom % 8 == 0) ? 6 + $urandom % 10 : $urandom % 6;
          3: c = (i == 5) ? 0 : 7;
          default: c = 0;
        endcase
        beat[4 * i +: 4] = 4'(c);
      end
      depth_meta[g] = beat;
    end
  endtask

  task automatic clear_errors();
    meta_read_error.delete();
    tile_read_error.delete();
    tile_write_error.delete();
    meta_write_error.delete();
  endtask

  // 16 cycles of reset, with the next queued job sent in the first cycle
  // after release when with_job is set
  task automatic reset_slice(input bit with_job);
    job_at_release = with_job;
    reset_cycles   = 17;
    while (reset_cycles > 0) @(posedge clk);
    @(posedge clk);
  endtask

  // four-state check of every control output after reset
  task automatic check_known();
    if ($isunknown({in_credit, req_valid, out_valid, st_busy, st_done, st_done_seq, st_error, scan_out})) begin
      fail("control output unknown after reset");
    end
  endtask

  initial begin
    job_t j;
    longint span;
    reset_slice(1'b0);
    check_known();

    // empty job
    j = make_job(0, 64, 1'b1);
    run_job(j, 100);
    if (job_credits != 1) fail("job credit not returned");

    // one group, partial range, all tile kinds
    fill_codes(0, 63, 0);
    j = make_job(64 + 5, 50, 1'b0);
    run_job(j, 4000);

    // reserved codes and two groups
    fill_codes(0, 63, 2);
    j = make_job(64 + 10, 64 * 5, 1'b1);
    run_job(j, 8000);

    // errors of every kind
    fill_codes(0, 63, 0);
    clear_errors();
    meta_read_error[5] = 1'b1;
    for (int t = 64 * 1; t < 64 * 2; t += 7) tile_read_error[t] = 1'b1;
    for (int t = 64 * 1 + 3; t < 64 * 2; t += 5) tile_write_error[t] = 1'b1;
    meta_write_error[9] = 1'b1;
    j = make_job(0, 64 * 12, 1'b0);
    run_job(j, 20000);
    clear_errors();

    // out credits come back slowly, so bursts wait for them
    fill_codes(0, 63, 0);
    credit_delay_max = 60;
    j = make_job(64 * 4, 64 * 40, 1'b1);
    run_job(j, 100000);
    credit_delay_max = 6;

    // a barrier whose range ends in this slice's first group
    j = make_job(60, 8, 1'b1);
    run_job(j, 2000);

    // 40 groups, window wraps
    fill_codes(0, 200, 0);
    read_latency_min = 40;
    read_latency_max = 140;
    j = make_job(0, 64 * 160, 1'b0);
    run_job(j, 200000);

    // slow write responses fill the window
    fill_codes(0, 200, 3);
    rsp_latency_min = 5000;
    rsp_latency_max = 5100;
    window_peak = 0;
    j = make_job(0, 64 * 160, 1'b1);
    run_job(j, 200000);
    if (window_peak != 32) fail($sformatf("window reached %0d groups, not 32", window_peak));
    rsp_latency_min = 10;
    rsp_latency_max = 60;

    // sustained: two-beat tiles, 100-cycle round trip, fast credits
    fill_codes(0, 63, 1);
    read_latency_min = 100;
    read_latency_max = 100;
    credit_delay_max = 2;
    j = make_job(0, 64 * 32, 1'b0);
    run_job(j, 40000);
    span = last_pack_time - first_pack_time;
    $display("FIGURE unit_tile_interval_cycles %0.2f", real'(span) / real'(packed_count - 1));
    if (real'(span) / real'(packed_count - 1) > 8.2) fail("slice does not keep up with one tile every 8 cycles");

    // lone tiles: cycles spent outside the converter
    fill_codes(0, 63, 1);
    j = make_job(64 + 3, 1, 1'b1);
    run_job(j, 2000);
    $display("FIGURE unit_input_cycles %0d", last_beat_time - last_in_time);
    $display("FIGURE unit_output_cycles %0d", first_out_time - pack_last_time);
    $display("FIGURE unit_plane_tile_latency_cycles %0d", first_out_time - last_in_time);
    if (first_out_time - last_in_time > LATENCY_LIMIT) fail("plane tile latency over the bound");

    // a clear tile counts from its metadata beat at the pins
    fill_codes(0, 63, 4);
    j = make_job(64 + 3, 1, 1'b0);
    run_job(j, 2000);
    $display("FIGURE unit_clear_command_cycles %0d", command_time - meta_in_time);
    $display("FIGURE unit_output_cycles %0d", first_out_time - pack_last_time);
    $display("FIGURE unit_clear_tile_latency_cycles %0d", first_out_time - meta_in_time);
    if (first_out_time - meta_in_time > LATENCY_LIMIT) fail("clear tile latency over the bound");

    // two jobs back to back: the second waits in the job register
    fill_codes(0, 63, 0);
    read_latency_min = 20;
    read_latency_max = 80;
    begin
      job_t a;
      job_t b;
      int   done_before;
      a = make_job(64, 64 * 4, 1'b1);
      b = make_job(64, 64, 1'b0);
      b.tile_base = a.tile_base;
      clear_results();
      expect_job(b);
      expect_job(a);
      done_before = jobs_done;
      job_send_queue.push_back(a);
      job_send_queue.push_back(b);
      while (jobs_done < done_before + 1) @(posedge clk);
      clear_results();
      expect_job(b);
      while (jobs_done < done_before + 2) @(posedge clk);
    end

    // reset in mid-traffic, then a job in the first cycle after release
    j = make_job(0, 64 * 12, 1'b1);
    clear_results();
    expect_job(j);
    job_send_queue.push_back(j);
    repeat (700) @(posedge clk);
    begin
      int done_before;
      longint start;
      j = make_job(64, 64, 1'b0);
      reset_cycles = 17;
      while (rst_n) @(posedge clk);
      job_run_queue.delete();
      job_send_queue.delete();
      clear_results();
      expect_job(j);
      job_send_queue.push_back(j);
      job_at_release = 1'b1;
      done_before = jobs_done;
      while (reset_cycles > 0) @(posedge clk);
      start = now;
      while (jobs_done == done_before && now - start < 4000) @(posedge clk);
      if (jobs_done == done_before) fail("job sent at release never finished");
      if (job_credits != 1) fail("job credit not returned after release");
    end

    repeat (20) @(posedge clk);
    $display("groups started: %0d direct, %0d from the SRAM", direct_groups, stored_groups);
    if (direct_groups == 0 || stored_groups == 0) fail("a group start path was never used");
    if (failures == 0) begin
      $display("PASS tb_slice_unit jobs=%0d", jobs_done);
    end else begin
      $error("FAIL tb_slice_unit failures=%0d", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL tb_slice_unit global timeout");
    $finish;
  end

endmodule
