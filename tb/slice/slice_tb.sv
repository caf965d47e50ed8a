// Slice testbench: the spine and memory at the slice's own ports
module slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dcr_model_pkg::*;

  localparam int unsigned REQ_CREDITS = 4;
  localparam int unsigned OUT_CREDITS = 16;
  localparam int LATENCY_LIMIT = 32;
  localparam real INTERVAL_LIMIT = 8.0;
  localparam int RESET_CYCLES = 20;

  // Clock and reset

  real period_ns = 0.709;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Design under test

  logic         in_valid = 1'b0;
  logic [1:0]   in_kind = 2'd0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Jobs, surfaces and bookkeeping types

  typedef struct {
    logic [39:0] tile_base;
    logic [39:0] depth_base;
    logic [39:0] color_base;
    logic [23:0] clear_value;
  } surface_t;

  typedef struct {
    surface_t surface;
    int unsigned first_tile;
    int unsigned last_tile;
    int unsigned first_group;
    int unsigned last_group;
    bit empty;
  } job_t;

  typedef struct {
    logic [39:0] addr;
    int unsigned beats;
    longint cycle;
    bit is_meta;
    int unsigned index;
  } read_t;

  typedef struct {
    longint ready;
    bit error;
    bit is_meta;
    int unsigned index;
  } response_t;

  typedef enum int {
    TILE_WAITING,
    TILE_READING,
    TILE_READ,
    TILE_READ_ERROR,
    TILE_RESERVED,
    TILE_WRITTEN,
    TILE_DONE,
    TILE_WRITE_ERROR
  } tile_state_t;

  typedef enum int {
    GROUP_WAITING,
    GROUP_READING,
    GROUP_READY,
    GROUP_ERROR,
    GROUP_WRITTEN,
    GROUP_DONE
  } group_state_t;

  // Test settings

  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned slice_index = 1;
  logic [63:0] random_state;
  int round_trip = 20;
  int pace = 0;
  int response_delay = 8;
  int unsigned response_jitter = 0;
  int credit_delay = 3;
  int unsigned withhold_percent = 0;
  bit withhold_window = 1'b0;
  int request_credit_delay = 2;
  int empty_done_limit = 8;
  int unsigned read_error_beat [logic [39:0]];
  bit write_error_at [logic [39:0]];

  // Bench state

  longint now = 0;
  int failures = 0;
  bit finished = 1'b0;
  int reset_request = RESET_CYCLES;
  bit in_reset = 1'b1;
  int reset_edges = 0;
  longint release_cycle = 0;

  logic [255:0] memory [logic [34:0]];
  logic [255:0] snapshot [logic [34:0]];

  job_t pending_jobs [$];
  job_t job;
  bit job_active = 1'b0;
  bit job_sequence = 1'b0;
  int unsigned job_credits = 1;
  int unsigned jobs_sent = 0;
  int unsigned jobs_done = 0;
  longint job_message_cycle = 0;
  longint done_cycle = 0;
  bit expect_error = 1'b0;
  bit last_done_error = 1'b0;

  group_state_t group_state [int unsigned];
  tile_state_t tile_state [int unsigned];
  logic [3:0] tile_code [int unsigned];
  int unsigned tile_sectors [int unsigned];
  bit tile_raw [int unsigned];
  logic [2047:0] tile_image [int unsigned];
  longint tile_ready_cycle [int unsigned];
  int tile_latency [int unsigned];
  longint tile_write_cycles [$];
  int unsigned reads_seen = 0;
  int unsigned writes_seen = 0;
  int unsigned beats_out = 0;

  read_t reads [$];
  read_t current_read;
  int unsigned read_beat = 0;
  bit read_busy = 1'b0;
  longint last_tile_read_start = -1000;

  response_t responses [$];
  longint credit_due [$];
  longint request_credit_due [$];
  int unsigned request_credits = REQ_CREDITS;
  int unsigned out_credits = OUT_CREDITS;

  bit write_busy = 1'b0;
  bit write_is_meta = 1'b0;
  int unsigned write_index = 0;
  int unsigned write_beat = 0;
  int unsigned write_len = 0;
  logic [39:0] write_addr = '0;

  // Helpers

  // Loops with a constant count carry a pragma that keeps Verilator from
  // unrolling them, because unrolled they made the bench take minutes to build.

  task automatic fail(string message);
    if (finished)
      return;
    failures++;
    $display("ERROR cycle %0d: %s", now, message);
    if (failures >= 10)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d jobs, %0d reads, %0d writes, %0d failures", test_name, jobs_done, reads_seen,
             writes_seen, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] word;

    word = next_random(random_state);
    if (limit == 0)
      return 0;
    return int'(word[62:31] % limit);
  endfunction

  function automatic logic [255:0] memory_word(logic [34:0] key);
    logic [63:0] hash;
    logic [255:0] word;

    if (memory.exists(key))
      return memory[key];
    hash = {29'h0, key} ^ 64'hA5A5_5A5A_0F0F_F0F0;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      word[64 * i +: 64] = next_random(hash);
    return word;
  endfunction

  function automatic logic [34:0] beat_key(logic [39:0] addr);
    return addr[39:5];
  endfunction

  function automatic logic [39:0] tile_addr(surface_t surface, int unsigned tile);
    return surface.tile_base + 40'(tile) * 40'd256;
  endfunction

  function automatic logic [39:0] depth_addr(surface_t surface, int unsigned group);
    return surface.depth_base + 40'(group) * 40'd32;
  endfunction

  function automatic logic [39:0] color_addr(surface_t surface, int unsigned group);
    return surface.color_base + 40'(group) * 40'd64;
  endfunction

  function automatic surface_t make_surface(int unsigned number);
    surface_t surface;

    surface.tile_base = 40'h10_0000_0000 + 40'(number) * 40'h01_0000_0000;
    surface.depth_base = 40'hF0_0000_0000 + 40'(number) * 40'h0100_0000 + 40'h0E0;
    surface.color_base = 40'hF8_0000_0000 + 40'(number) * 40'h0200_0000 + 40'h0C0;
    surface.clear_value = 24'hC0_0000 + 24'(number * 24'h1357);
    return surface;
  endfunction

  // Memory contents

  task automatic set_code(surface_t surface, int unsigned tile, logic [3:0] code);
    logic [34:0] key;
    logic [255:0] word;

    key = beat_key(depth_addr(surface, tile / 64));
    word = memory_word(key);
    word[4 * (tile % 64) +: 4] = code;
    memory[key] = word;
  endtask

  task automatic set_tile(surface_t surface, int unsigned tile, logic [3:0] code, logic [2047:0] data);
    logic [34:0] key;

    key = beat_key(tile_addr(surface, tile));
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++)
      memory[key + 35'(b)] = data[256 * b +: 256];
    set_code(surface, tile, code);
  endtask

  function automatic logic [2047:0] tile_data(surface_t surface, int unsigned tile);
    logic [34:0] key;
    logic [2047:0] data;

    key = beat_key(tile_addr(surface, tile));
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++)
      data[256 * b +: 256] = memory_word(key + 35'(b));
    return data;
  endfunction

  // One tile of a random kind: clear, planes, raw that codes small or large
  task automatic set_random_tile(surface_t surface, int unsigned tile, int unsigned reserved_percent);
    logic [2047:0] data;
    logic [3:0] code;
    tile_texels_t texels;
    widths_t widths;
    int unsigned pick;

    pick = random_below(100);
    if (pick < reserved_percent) begin
      code = 4'(6 + random_below(10));
      data = tile_data(surface, tile);
    end else if (pick < 12) begin
      code = 4'd0;
      data = tile_data(surface, tile);
    end else if (pick < 42) begin
      code = 4'(1 + random_below(4));
      make_random_plane_tile(random_state, code, data);
    end else if (pick < 72) begin
      make_sized_tile(1 + random_below(7), random_below(1000), code, data);
    end else if (pick < 80) begin
      code = 4'd5;
      make_noise_raw_tile(random_state, data);
    end else begin
      code = 4'd5;
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++)
        widths[k] = random_below(33);
      make_width_texels(widths, 32'(next_random(random_state)), texels);
      build_raw_tile(texels, data);
    end
    set_tile(surface, tile, code, data);
  endtask

  function automatic logic [3:0] tile_code_in_memory(surface_t surface, int unsigned tile);
    logic [255:0] word;

    word = memory_word(beat_key(depth_addr(surface, tile / 64)));
    return word[4 * (tile % 64) +: 4];
  endfunction

  // Job expectations

  function automatic bit tile_in_job(int unsigned tile);
    return tile >= job.first_tile && tile <= job.last_tile;
  endfunction

  task automatic prepare_job();
    logic [3:0] code;
    logic [2047:0] data;
    logic [34:0] key;
    int unsigned sectors;
    bit raw;
    logic [2047:0] image;

    group_state.delete();
    tile_state.delete();
    tile_code.delete();
    tile_sectors.delete();
    tile_raw.delete();
    tile_image.delete();
    tile_ready_cycle.delete();
    tile_latency.delete();
    tile_write_cycles.delete();
    snapshot.delete();
    expect_error = 1'b0;
    if (job.empty)
      return;

    for (int unsigned g = job.first_group; g <= job.last_group; g += 4) begin
      group_state[g] = GROUP_WAITING;
      key = beat_key(color_addr(job.surface, g));
      snapshot[key] = memory_word(key);
      snapshot[key + 35'd1] = memory_word(key + 35'd1);
      for (int unsigned t = 64 * g; t < 64 * g + 64; t++) begin
        key = beat_key(tile_addr(job.surface, t));
        /* verilator unroll_disable */
        for (int b = 0; b < 8; b++)
          snapshot[key + 35'(b)] = memory_word(key + 35'(b));
        if (!tile_in_job(t))
          continue;
        code = tile_code_in_memory(job.surface, t);
        tile_code[t] = code;
        if (code_is_reserved(code)) begin
          tile_state[t] = TILE_RESERVED;
          continue;
        end
        tile_state[t] = TILE_WAITING;
        data = tile_data(job.surface, t);
        convert_tile(code, data, job.surface.clear_value, sectors, raw, image);
        tile_sectors[t] = sectors;
        tile_raw[t] = raw;
        tile_image[t] = image;
      end
    end
  endtask

  function automatic bit strobe_expected(int unsigned tile);
    return tile_state.exists(tile) && tile_state[tile] == TILE_DONE;
  endfunction

  // Whole-job check at the done event
  task automatic check_job_end();
    logic [34:0] key;
    logic [255:0] expected;
    logic [255:0] actual;
    int unsigned tile;

    if (reads.size() != 0 || read_busy)
      fail($sformatf("done with %0d reads still unanswered", reads.size() + read_busy));
    if (responses.size() != 0 || write_busy)
      fail("done before every write has its response");
    if (job.empty)
      return;

    foreach (group_state[g]) begin
      if (group_state[g] != GROUP_DONE && group_state[g] != GROUP_ERROR)
        fail($sformatf("group %0d not finished at done (state %s)", g, group_state[g].name()));
      if (group_state[g] != GROUP_DONE)
        continue;
      for (int unsigned t = 64 * g; t < 64 * g + 64; t++)
        if (tile_state.exists(t) && !(tile_state[t] inside {TILE_DONE, TILE_WRITE_ERROR, TILE_READ_ERROR,
                                                            TILE_RESERVED}))
          fail($sformatf("tile %0d not finished at done (state %s)", t, tile_state[t].name()));
    end

    foreach (snapshot[k]) begin
      key = k;
      expected = snapshot[k];
      actual = memory_word(key);
      if (key >= beat_key(job.surface.tile_base) && key < beat_key(job.surface.tile_base) + 35'h800_0000) begin
        tile = int'((key - beat_key(job.surface.tile_base)) / 8);
        if (tile_state.exists(tile) && tile_state[tile] inside {TILE_DONE, TILE_WRITE_ERROR} &&
            (key % 8) < tile_sectors[tile])
          expected = tile_image[tile][256 * (key % 8) +: 256];
      end else begin
        /* verilator unroll_disable */
        for (int j = 0; j < 32; j++) begin
          tile = int'(((key - beat_key(job.surface.color_base)) * 32) + 35'(j));
          if (strobe_expected(tile))
            expected[8 * j +: 8] = color_byte(tile_sectors[tile], tile_raw[tile]);
        end
      end
      if (actual !== expected)
        fail($sformatf("memory at 0x%0h differs after the job: 0x%0h, expected 0x%0h", {key, 5'h0}, actual,
                       expected));
    end
  endtask

  // Read requests

  task automatic take_request();
    read_t read;
    logic [39:0] offset;
    int unsigned index;

    reads_seen++;
    if (request_credits == 0)
      fail("read request without a request credit");
    else
      request_credits--;
    request_credit_due.push_back(now + request_credit_delay);

    read.addr = req_addr;
    read.beats = int'(req_len) + 1;
    read.cycle = now;
    if (!job_active || job.empty) begin
      fail($sformatf("read of 0x%0h with no job running", req_addr));
      return;
    end

    offset = req_addr - job.surface.depth_base;
    if (offset[4:0] == 5'd0 && group_state.exists(int'(offset / 32))) begin
      index = int'(offset / 32);
      read.is_meta = 1'b1;
      read.index = index;
      if (group_state[index] != GROUP_WAITING)
        fail($sformatf("depth metadata of group %0d read twice", index));
      if (read.beats != 1)
        fail($sformatf("depth metadata read of %0d beats", read.beats));
      group_state[index] = GROUP_READING;
      reads.push_back(read);
      return;
    end

    offset = req_addr - job.surface.tile_base;
    index = int'(offset / 256);
    if (offset[7:0] == 8'd0 && offset < 40'h01_0000_0000 && tile_state.exists(index)) begin
      read.is_meta = 1'b0;
      read.index = index;
      if (group_state[index / 64] != GROUP_READY)
        fail($sformatf("tile %0d read before its metadata or in a skipped group", index));
      if (tile_state[index] != TILE_WAITING || tile_code[index] == 4'd0)
        fail($sformatf("tile %0d read again or not to be read (code %0d, state %s)", index, tile_code[index],
                       tile_state[index].name()));
      if (read.beats != beats_of_code(tile_code[index]))
        fail($sformatf("tile %0d read with %0d beats, code %0d", index, read.beats, tile_code[index]));
      tile_state[index] = TILE_READING;
      reads.push_back(read);
      return;
    end

    fail($sformatf("stray read of 0x%0h, %0d beats", req_addr, read.beats));
  endtask

  // Read data and job messages on the input link

  task automatic finish_read(read_t read, bit error);
    if (read.is_meta) begin
      group_state[read.index] = error ? GROUP_ERROR : GROUP_READY;
      if (error) begin
        expect_error = 1'b1;
        return;
      end
      for (int unsigned t = 64 * read.index; t < 64 * read.index + 64; t++) begin
        if (!tile_state.exists(t))
          continue;
        if (tile_state[t] == TILE_RESERVED)
          expect_error = 1'b1;
        tile_ready_cycle[t] = now + 1;
      end
    end else begin
      tile_state[read.index] = error ? TILE_READ_ERROR : TILE_READ;
      tile_ready_cycle[read.index] = now + 1;
      if (error)
        expect_error = 1'b1;
    end
  endtask

  task automatic drive_input();
    logic [255:0] word;
    bit error;
    bit start;

    in_valid <= 1'b0;
    in_kind <= 2'd0;
    in_last <= 1'b0;

    if (!read_busy && pending_jobs.size() != 0 && job_credits != 0 && !job_active) begin
      job = pending_jobs.pop_front();
      job_sequence = !job_sequence;
      job_credits--;
      jobs_sent++;
      job_active = 1'b1;
      job_message_cycle = now + 1;
      prepare_job();
      word = '0;
      word[31:0] = job.surface.tile_base[39:8];
      word[66:32] = job.surface.depth_base[39:5];
      word[100:67] = job.surface.color_base[39:6];
      word[124:101] = job.surface.clear_value;
      word[125] = job_sequence;
      word[126] = job.empty;
      word[151:128] = job.first_tile[23:0];
      word[175:152] = job.last_tile[23:0];
      word[193:176] = job.first_group[17:0];
      word[211:194] = job.last_group[17:0];
      in_valid <= 1'b1;
      in_kind <= 2'd0;
      in_last <= 1'b1;
      in_data <= word;
      return;
    end

    if (!read_busy && reads.size() != 0 && now + 1 >= reads[0].cycle + round_trip) begin
      start = reads[0].is_meta || now + 1 >= last_tile_read_start + pace;
      if (start) begin
        current_read = reads.pop_front();
        read_busy = 1'b1;
        read_beat = 0;
        if (!current_read.is_meta)
          last_tile_read_start = now + 1;
      end
    end
    if (!read_busy)
      return;

    word = memory_word(beat_key(current_read.addr) + 35'(read_beat));
    error = read_error_beat.exists(current_read.addr) && read_error_beat[current_read.addr] == read_beat;
    in_valid <= 1'b1;
    in_kind <= error ? ((current_read.index % 2 == 1) ? 2'd3 : 2'd2) : 2'd1;
    in_last <= read_beat + 1 == current_read.beats;
    in_data <= word;
    if (read_beat + 1 == current_read.beats) begin
      read_busy = 1'b0;
      finish_read(current_read, read_error_beat.exists(current_read.addr));
    end
    read_beat++;
  endtask

  // Write bursts

  task automatic start_write();
    logic [39:0] offset;
    int unsigned index;

    write_busy = 1'b1;
    write_addr = out_addr;
    write_len = int'(out_len);
    write_beat = 0;
    writes_seen++;
    if (!job_active || job.empty) begin
      fail($sformatf("write to 0x%0h with no job running", out_addr));
      write_index = 32'hFFFF_FFFF;
      return;
    end

    offset = out_addr - job.surface.tile_base;
    index = int'(offset / 256);
    if (offset[7:0] == 8'd0 && offset < 40'h01_0000_0000 && tile_state.exists(index)) begin
      write_is_meta = 1'b0;
      write_index = index;
      if (!(tile_state[index] == TILE_READ || (tile_state[index] == TILE_WAITING && tile_code[index] == 4'd0 &&
                                               group_state[index / 64] == GROUP_READY)))
        fail($sformatf("tile %0d written in state %s (code %0d)", index, tile_state[index].name(),
                       tile_code[index]));
      if (write_len + 1 != tile_sectors[index])
        fail($sformatf("tile %0d written with %0d beats, expected %0d", index, write_len + 1,
                       tile_sectors[index]));
      tile_state[index] = TILE_WRITTEN;
      tile_write_cycles.push_back(now);
      if (tile_ready_cycle.exists(index))
        tile_latency[index] = int'(now - tile_ready_cycle[index]);
      return;
    end

    offset = out_addr - job.surface.color_base;
    index = int'(offset / 64);
    if (offset[5:0] == 6'd0 && group_state.exists(index)) begin
      write_is_meta = 1'b1;
      write_index = index;
      if (group_state[index] != GROUP_READY)
        fail($sformatf("color metadata of group %0d written in state %s", index, group_state[index].name()));
      if (write_len != 1)
        fail($sformatf("color metadata burst of %0d beats", write_len + 1));
      for (int unsigned t = 64 * index; t < 64 * index + 64; t++)
        if (tile_state.exists(t) && tile_state[t] inside {TILE_WAITING, TILE_READING, TILE_READ, TILE_WRITTEN})
          fail($sformatf("color metadata of group %0d written before tile %0d is finished (%s)", index, t,
                         tile_state[t].name()));
      group_state[index] = GROUP_WRITTEN;
      return;
    end

    write_index = 32'hFFFF_FFFF;
    fail($sformatf("stray write to 0x%0h, %0d beats", out_addr, write_len + 1));
  endtask

  task automatic take_write_beat();
    logic [34:0] key;
    logic [255:0] word;
    logic [255:0] expected;
    logic [31:0] expected_strobe;
    int unsigned tile;

    beats_out++;
    if (out_first && out_credits < int'(out_len) + 1)
      fail($sformatf("burst of %0d beats started with %0d credits", int'(out_len) + 1, out_credits));
    if (out_credits == 0)
      fail("write beat without a credit");
    else
      out_credits--;
    credit_due.push_back(now + credit_delay);

    if (out_first) begin
      if (write_busy)
        fail("burst started inside another burst");
      start_write();
    end else if (!write_busy) begin
      fail("write beat outside a burst");
      return;
    end

    if (out_last != (write_beat == write_len))
      fail($sformatf("out_last %0d at beat %0d of a %0d-beat burst", out_last, write_beat, write_len + 1));

    key = beat_key(write_addr) + 35'(write_beat);
    if (write_index != 32'hFFFF_FFFF && !write_is_meta) begin
      expected = tile_image[write_index][256 * (write_beat % 8) +: 256];
      if (out_strb !== 32'hFFFF_FFFF)
        fail($sformatf("tile %0d beat %0d strobes 0x%0h", write_index, write_beat, out_strb));
      if (out_data !== expected)
        fail($sformatf("tile %0d beat %0d data 0x%0h, expected 0x%0h (code %0d, %0d sectors, raw %0d)",
                       write_index, write_beat, out_data, expected, tile_code[write_index],
                       tile_sectors[write_index], tile_raw[write_index]));
    end else if (write_index != 32'hFFFF_FFFF) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 32; j++) begin
        tile = 64 * write_index + 32 * (write_beat % 2) + j;
        expected_strobe[j] = strobe_expected(tile);
        if (expected_strobe[j] && out_strb[j] && out_data[8 * j +: 8] !== color_byte(tile_sectors[tile],
                                                                                         tile_raw[tile]))
          fail($sformatf("color byte of tile %0d is 0x%0h, expected 0x%0h", tile, out_data[8 * j +: 8],
                         color_byte(tile_sectors[tile], tile_raw[tile])));
        if (!out_strb[j] && out_data[8 * j +: 8] !== 8'h00)
          fail($sformatf("color byte of tile %0d is 0x%0h under a low strobe", tile, out_data[8 * j +: 8]));
      end
      if (out_strb !== expected_strobe)
        fail($sformatf("color metadata of group %0d beat %0d strobes 0x%0h, expected 0x%0h", write_index,
                       write_beat, out_strb, expected_strobe));
    end

    word = memory_word(key);
    /* verilator unroll_disable */
    for (int j = 0; j < 32; j++)
      if (out_strb[j])
        word[8 * j +: 8] = out_data[8 * j +: 8];
    memory[key] = word;

    if (out_last || write_beat == write_len) begin
      response_t response;

      write_busy = 1'b0;
      response.ready = now + response_delay + random_below(response_jitter + 1);
      if (responses.size() != 0 && responses[$].ready >= response.ready)
        response.ready = responses[$].ready + 1;
      response.error = write_error_at.exists(write_addr);
      response.is_meta = write_is_meta;
      response.index = write_index;
      responses.push_back(response);
      if (write_index != 32'hFFFF_FFFF && !write_is_meta)
        tile_state[write_index] = TILE_WRITTEN;
    end
    write_beat++;
  endtask

  task automatic drive_response();
    response_t response;

    rsp_valid <= 1'b0;
    rsp_error <= 1'b0;
    if (responses.size() == 0 || responses[0].ready > now + 1)
      return;
    response = responses.pop_front();
    rsp_valid <= 1'b1;
    rsp_error <= response.error;
    if (response.error)
      expect_error = 1'b1;
    if (response.index == 32'hFFFF_FFFF)
      return;
    if (response.is_meta)
      group_state[response.index] = GROUP_DONE;
    else
      tile_state[response.index] = response.error ? TILE_WRITE_ERROR : TILE_DONE;
  endtask

  task automatic drive_credits();
    out_credit <= 1'b0;
    req_credit <= 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= now + 1 && random_below(100) >= withhold_percent &&
        !(withhold_window && (now / 300) % 3 == 0)) begin
      void'(credit_due.pop_front());
      out_credit <= 1'b1;
    end
    if (request_credit_due.size() != 0 && request_credit_due[0] <= now + 1) begin
      void'(request_credit_due.pop_front());
      req_credit <= 1'b1;
    end
  endtask

  // Status

  task automatic take_status();
    if (in_credit) begin
      job_credits++;
      if (job_credits > 1)
        fail("job credit returned twice");
    end

    if (st_done) begin
      if (!job_active) begin
        fail("done event with no job running");
      end else begin
        if (st_done_seq !== job_sequence)
          fail($sformatf("done carries sequence %0d, job has %0d", st_done_seq, job_sequence));
        if (st_error !== expect_error)
          fail($sformatf("done error %0d, expected %0d", st_error, expect_error));
        if (job.empty && now - job_message_cycle > empty_done_limit)
          fail($sformatf("empty job done after %0d cycles", now - job_message_cycle));
        check_job_end();
        last_done_error = st_error;
        job_active = 1'b0;
        jobs_done++;
        done_cycle = now;
      end
    end

    if (job_active && now >= job_message_cycle + 4 && st_busy !== 1'b1)
      fail("st_busy low while a job runs");
    if (!job_active && now >= done_cycle + 2 && now >= job_message_cycle + 4 && st_busy !== 1'b0)
      fail("st_busy high with no job");
  endtask

  // Reset

  task automatic flush_bench();
    reads.delete();
    responses.delete();
    credit_due.delete();
    request_credit_due.delete();
    read_busy = 1'b0;
    write_busy = 1'b0;
    job_active = 1'b0;
    job_credits = 1;
    request_credits = REQ_CREDITS;
    out_credits = OUT_CREDITS;
    last_tile_read_start = -1000;
  endtask

  // Clocked bench

  always @(posedge clk) begin
    now = now + 1;

    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 3 && {out_valid, req_valid, in_credit, st_done, st_busy} !== 5'b0)
        fail($sformatf("outputs active in reset: out_valid %b req_valid %b in_credit %b st_done %b st_busy %b",
                       out_valid, req_valid, in_credit, st_done, st_busy));
    end else begin
      if (out_valid === 1'b1)
        take_write_beat();
      else if (write_busy)
        fail("gap inside a write burst");
      if (req_valid === 1'b1)
        take_request();
      take_status();
      if (rst_n && out_credit)
        out_credits++;
      if (rst_n && req_credit)
        request_credits++;
    end

    if (reset_request > 0) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
      end
      rst_n <= 1'b0;
      reset_request--;
      flush_bench();
      in_valid <= 1'b0;
      out_credit <= 1'b0;
      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
      if (reset_request == 0) begin
        rst_n <= 1'b1;
        in_reset = 1'b0;
        release_cycle = now;
      end
    end

    if (!in_reset) begin
      drive_input();
      drive_response();
      drive_credits();
    end
  end

  // Protocol rules

  assert property (@(posedge clk) disable iff (in_reset) out_valid && out_first |-> out_len <= 4'd7)
    else fail("burst longer than 8 beats");
  assert property (@(posedge clk) disable iff (in_reset) !(out_valid && out_first) |-> out_addr == '0 && out_len == '0)
    else fail("burst address or length held outside a first beat");
  assert property (@(posedge clk) disable iff (in_reset) req_valid |-> req_len inside {4'd0, 4'd1, 4'd7})
    else fail($sformatf("read request of length %0d", req_len));
  assert property (@(posedge clk) disable iff (in_reset) st_done |=> !st_done)
    else fail("done held for two cycles");
  assert property (@(posedge clk) disable iff (in_reset)
                   !$isunknown({out_valid, req_valid, in_credit, st_done, st_busy}))
    else fail("unknown control output");
  assert property (@(posedge clk) disable iff (in_reset) out_valid |-> !$isunknown({out_first, out_last}))
    else fail("unknown burst flags");

  // Test sequences

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_job(job_t next, int unsigned limit = 200000);
    int unsigned target;
    longint start;

    target = jobs_done + 1;
    start = now;
    pending_jobs.push_back(next);
    while (jobs_done < target) begin
      @(posedge clk);
      if (now - start > limit) begin
        fail($sformatf("job from tile %0d to %0d not done after %0d cycles", next.first_tile, next.last_tile,
                       limit));
        finish_bench();
      end
    end
    wait_cycles(4);
  endtask

  function automatic job_t make_job(surface_t surface, int unsigned first_tile, int unsigned count);
    job_t result;
    int unsigned g0;
    int unsigned g1;

    result.surface = surface;
    result.first_tile = first_tile;
    result.last_tile = first_tile + count - 1;
    g0 = first_tile / 64;
    g1 = result.last_tile / 64;
    result.first_group = g0 + (slice_index + 4 - g0 % 4) % 4;
    result.last_group = g1 - (g1 + 4 - slice_index) % 4;
    result.empty = result.first_group > g1 || result.last_group < g0;
    if (result.empty) begin
      result.first_group = random_below(32'h4_0000);
      result.last_group = random_below(32'h4_0000);
    end
    return result;
  endfunction

  task automatic fill_job_tiles(job_t next, int unsigned reserved_percent);
    for (int unsigned g = next.first_group; g <= next.last_group && !next.empty; g += 4)
      for (int unsigned t = 64 * g; t < 64 * g + 64; t++)
        set_random_tile(next.surface, t, reserved_percent);
  endtask

  task automatic check_latencies(string label, int unsigned from_tile, int unsigned to_tile,
                                 inout int worst);
    for (int unsigned t = from_tile; t <= to_tile; t++)
      if (tile_latency.exists(t)) begin
        if (tile_latency[t] > worst)
          worst = tile_latency[t];
        if (tile_latency[t] > LATENCY_LIMIT)
          fail($sformatf("%s tile %0d latency %0d cycles", label, t, tile_latency[t]));
      end
  endtask

  function automatic real steady_interval(int unsigned skip);
    int unsigned count;

    count = tile_write_cycles.size();
    if (count < 2 * skip + 2)
      return 1000.0;
    return real'(tile_write_cycles[count - 1 - skip] - tile_write_cycles[skip]) / real'(count - 1 - 2 * skip);
  endfunction

  // Sustained plane tiles, the raw mix, then isolated tiles of every kind and size
  task automatic test_workload();
    surface_t surface;
    job_t next;
    logic [3:0] code;
    logic [2047:0] data;
    tile_texels_t texels;
    widths_t widths;
    real plane_interval;
    real mix_interval;
    int worst_isolated;
    int worst_mix;
    int unsigned tile;
    string label;

    surface = make_surface(1);
    slice_index = 1;
    next = make_job(surface, 64, 29 * 64);
    for (int unsigned g = next.first_group; g <= next.last_group; g += 4)
      for (int unsigned t = 64 * g; t < 64 * g + 64; t++) begin
        make_workload_tile(t, code, data);
        set_tile(surface, t, code, data);
      end
    round_trip = 100;
    response_delay = 20;
    run_job(next);
    plane_interval = steady_interval(32);
    $display("plane stream: %0d tiles, interval %0.3f cycles", tile_write_cycles.size(), plane_interval);

    // Raw tiles read 8 beats, so a 32-beat FIFO keeps the mix at one tile in
    // 8 cycles only up to a round trip of about 70 cycles. The memory is paced
    // at one tile in 8 cycles so that tiles reach the slice at its own rate.
    surface = make_surface(2);
    next = make_job(surface, 64, 14 * 64);
    for (int unsigned g = next.first_group; g <= next.last_group; g += 4)
      for (int unsigned t = 64 * g; t < 64 * g + 64; t++) begin
        if (t % 4 == 3) begin
          code = 4'd5;
          make_noise_raw_tile(random_state, data);
        end else begin
          make_workload_tile(t, code, data);
        end
        set_tile(surface, t, code, data);
      end
    round_trip = 40;
    pace = 8;
    run_job(next);
    mix_interval = steady_interval(16);
    worst_mix = 0;
    check_latencies("mixed", next.first_tile, next.last_tile, worst_mix);
    $display("raw mix: %0d tiles, interval %0.3f cycles, worst latency %0d cycles", tile_write_cycles.size(),
             mix_interval, worst_mix);
    pace = 0;

    // Isolated tiles, one job each. A clear tile counts from its group's depth
    // metadata beat at the pins, which arrives before the slice reads the code,
    // so its figure is an upper bound.
    round_trip = 20;
    surface = make_surface(3);
    worst_isolated = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 24; n++) begin
      tile = 5 * 64 + 2 * n + 1;
      case (n)
        0: begin
          code = 4'd0;
          data = tile_data(surface, tile);
          label = "clear";
        end
        1, 2, 3, 4: begin
          code = 4'(n);
          make_random_plane_tile(random_state, code, data);
          label = $sformatf("%0d-plane", n);
        end
        5, 6, 7, 8, 9, 10, 11: begin
          make_sized_tile(n - 4, n, code, data);
          label = $sformatf("%0d-sector plane", n - 4);
        end
        12: begin
          code = 4'd5;
          make_noise_raw_tile(random_state, data);
          label = "noisy raw";
        end
        13: begin
          code = 4'd5;
          widths = '{28, 28, 27, 27};
          make_width_texels(widths, 32'h1234_5678, texels);
          build_raw_tile(texels, data);
          label = "raw just over 7 sectors";
        end
        default: begin
          code = 4'd5;
          widths = '{0, 0, 0, 0};
          /* verilator unroll_disable */
          for (int k = 0; k < 4; k++)
            widths[k] = (n - 14) * 3 + k;
          make_width_texels(widths, 32'h8000_0000 - n, texels);
          build_raw_tile(texels, data);
          label = "raw input";
        end
      endcase
      set_tile(surface, tile, code, data);
      next = make_job(surface, tile, 1);
      run_job(next);
      if (!tile_latency.exists(tile)) begin
        fail($sformatf("no latency measured for the %s tile", label));
        continue;
      end
      $display("isolated %s tile: %0d sectors, raw %0d, latency %0d cycles", label, tile_sectors[tile],
               tile_raw[tile], tile_latency[tile]);
      check_latencies(label, tile, tile, worst_isolated);
    end

    if (plane_interval > INTERVAL_LIMIT)
      fail($sformatf("plane stream interval %0.3f cycles", plane_interval));
    if (mix_interval > INTERVAL_LIMIT)
      fail($sformatf("raw mix interval %0.3f cycles", mix_interval));
    $display("FIGURE tile_interval_cycles %0.3f", (plane_interval > mix_interval) ? plane_interval : mix_interval);
    $display("FIGURE tile_latency_cycles %0d", worst_isolated);
  endtask

  // Tiles at the edges of the sizes: 512 bits exactly, 1787 and 1802 bits
  task automatic set_edge_tiles(surface_t surface, int unsigned first);
    widths_t edges [8] = '{'{24, 0, 0, 0}, '{6, 6, 6, 6}, '{0, 0, 0, 24}, '{12, 0, 12, 0}, '{28, 27, 27, 27},
                            '{28, 28, 27, 27}, '{0, 0, 0, 0}, '{32, 32, 32, 32}};
    tile_texels_t texels;
    logic [2047:0] data;
    logic [3:0] code;

    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      make_width_texels(edges[n], 32'h00F0_0000 + 32'(n), texels);
      build_raw_tile(texels, data);
      set_tile(surface, first + 2 * n, 4'd5, data);
      make_sized_tile(2, 4 + 5 * n, code, data);
      set_tile(surface, first + 2 * n + 1, code, data);
    end
  endtask

  // Random jobs over every kind, including one near the top of the tile range
  task automatic test_kinds();
    job_t next;
    int unsigned first;
    int unsigned count;

    slice_index = seed % 4;
    next = make_job(make_surface(10), 64 * (4 + slice_index), 64);
    fill_job_tiles(next, 0);
    set_edge_tiles(next.surface, next.first_tile + 3);
    set_edge_tiles(next.surface, next.first_tile + 40);
    run_job(next);

    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      if (n == 5)
        first = 24'hFF_FFFF - 200 - random_below(100);
      else
        first = random_below(2000);
      count = 1 + random_below(n == 0 ? 64 : 400);
      if (first + count > 32'h100_0000)
        count = 32'h100_0000 - first;
      next = make_job(make_surface(4 + n), first, count);
      fill_job_tiles(next, 0);
      round_trip = 5 + random_below(120);
      response_delay = 1 + random_below(40);
      credit_delay = 1 + random_below(6);
      run_job(next);
      if (last_done_error)
        fail("job of valid tiles finished with an error");
    end
  endtask

  // A barrier from tile 100 of count 10, and other ranges that cut groups
  task automatic test_partial();
    job_t next;
    surface_t surface;
    int unsigned firsts [5] = '{100, 60, 64, 127, 120};
    int unsigned counts [5] = '{10, 10, 64, 1, 400};

    slice_index = 1;

    /* verilator unroll_disable */
    for (int n = 0; n < 5; n++) begin
      surface = make_surface(20 + n);
      next = make_job(surface, firsts[n], counts[n]);
      if (next.empty)
        fail("partial job has no group");
      fill_job_tiles(next, 0);
      round_trip = 30;
      run_job(next);
      if (n == 0) begin
        foreach (tile_state[t])
          if (t < 100 || t > 109)
            fail($sformatf("tile %0d outside 100 to 109 was expected to change", t));
        if (tile_state.size() != 10)
          fail($sformatf("%0d tiles in range, expected 10", tile_state.size()));
      end
    end
  endtask

  // Empty jobs answer at once and keep the sequence bit in step
  task automatic test_empty();
    job_t next;
    job_t empty;

    slice_index = 2;
    empty = make_job(make_surface(30), 10, 20);
    if (!empty.empty)
      fail("empty job has groups");
    run_job(empty);
    run_job(empty);
    next = make_job(make_surface(31), 70, 100);
    fill_job_tiles(next, 0);
    run_job(next);
    run_job(empty);
    pending_jobs.push_back(empty);
    pending_jobs.push_back(empty);
    run_job(empty);
    for (int n = 0; n < 100 && jobs_done < 7; n++)
      @(posedge clk);
    if (jobs_done != 7)
      fail($sformatf("%0d jobs done, expected 7", jobs_done));
  endtask

  // More than 32 groups for one slice, twice over the same window slots
  task automatic test_window();
    job_t next;
    surface_t surface;

    surface = make_surface(40);
    slice_index = 2;
    next = make_job(surface, 2 * 64 + 17, 34 * 4 * 64);
    for (int unsigned g = next.first_group; g <= next.last_group; g += 4)
      for (int unsigned t = 64 * g; t < 64 * g + 64; t++)
        if (random_below(4) == 0)
          set_random_tile(surface, t, 0);
        else
          set_code(surface, t, 4'd0);
    round_trip = 60;
    run_job(next);
    if (last_done_error)
      fail("window job finished with an error");

    // The same range again reads what the first pass wrote
    run_job(next);
  endtask

  // Withheld write credits, slow responses, slow request credits
  task automatic test_credits();
    job_t next;

    slice_index = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      next = make_job(make_surface(50 + n), 256 * n + random_below(64), 100 + random_below(150));
      fill_job_tiles(next, 0);
      round_trip = 128;
      withhold_percent = 30 + 20 * n;
      withhold_window = n != 1;
      credit_delay = 2 + 10 * n;
      response_delay = 60 + 100 * n;
      response_jitter = 40;
      request_credit_delay = 3 + 8 * n;
      run_job(next);
    end
    withhold_percent = 0;
    withhold_window = 1'b0;
  endtask

  // Slow write responses on whole groups of one-sector tiles. Every queue
  // from the walk to the response count fills, so the walk ends a group
  // while the previous group still waits for responses.
  task automatic test_queues();
    job_t next;
    surface_t surface;

    slice_index = 0;
    surface = make_surface(90);
    next = make_job(surface, 0, 36 * 4 * 64);
    for (int unsigned g = next.first_group; g <= next.last_group; g += 4)
      for (int unsigned t = 64 * g; t < 64 * g + 64; t++)
        if (random_below(32) == 0)
          set_random_tile(surface, t, 0);
        else
          set_code(surface, t, 4'd0);
    round_trip = 30;
    credit_delay = 2;
    response_delay = 600;
    response_jitter = 0;
    run_job(next);
    if (last_done_error)
      fail("job of valid tiles finished with an error");
    response_delay = 8;
  endtask

  // Read errors on metadata and tiles, write errors on tiles and metadata
  task automatic test_errors();
    job_t next;
    surface_t surface;
    int unsigned tile;

    slice_index = 1;

    // Depth metadata read error on the middle group
    surface = make_surface(60);
    next = make_job(surface, 0, 12 * 64);
    fill_job_tiles(next, 0);
    read_error_beat[depth_addr(surface, 5)] = 0;
    run_job(next);
    if (!last_done_error)
      fail("metadata read error not reported");

    // Tile read errors, one on a late beat of a raw tile
    surface = make_surface(61);
    next = make_job(surface, 64 + 5, 120);
    fill_job_tiles(next, 0);
    for (int unsigned t = 64 + 5; t < 64 + 125; t += 9)
      if (beats_of_code(tile_code_in_memory(surface, t)) != 0)
        read_error_beat[tile_addr(surface, t)] = random_below(beats_of_code(tile_code_in_memory(surface, t)));
    tile = 64 + 50;
    begin
      logic [2047:0] data;
      make_noise_raw_tile(random_state, data);
      set_tile(surface, tile, 4'd5, data);
      read_error_beat[tile_addr(surface, tile)] = 6;
    end
    run_job(next);
    if (!last_done_error)
      fail("tile read error not reported");

    // Write error on tile bursts
    surface = make_surface(62);
    next = make_job(surface, 64, 64);
    fill_job_tiles(next, 0);
    /* verilator unroll_disable */
    for (int unsigned t = 66; t < 128; t += 11)
      write_error_at[tile_addr(surface, t)] = 1'b1;
    run_job(next);
    if (!last_done_error)
      fail("tile write error not reported");

    // Write error on a color metadata burst
    surface = make_surface(63);
    next = make_job(surface, 320, 128);
    fill_job_tiles(next, 0);
    write_error_at[color_addr(surface, 5)] = 1'b1;
    run_job(next);
    if (!last_done_error)
      fail("color metadata write error not reported");

    // A clean job afterwards reports no error
    next = make_job(make_surface(64), 64, 64);
    fill_job_tiles(next, 0);
    run_job(next);
    if (last_done_error)
      fail("error flag left over from an earlier job");
  endtask

  // Reserved codes among valid tiles
  task automatic test_reserved();
    job_t next;
    surface_t surface;

    slice_index = 0;
    surface = make_surface(70);
    next = make_job(surface, 30, 150);
    fill_job_tiles(next, 20);
    /* verilator unroll_disable */
    for (int unsigned code = 6; code < 16; code++)
      set_code(surface, 30 + code, 4'(code));
    run_job(next);
    if (!last_done_error)
      fail("reserved codes not reported");

    // A whole group of reserved codes
    surface = make_surface(71);
    next = make_job(surface, 256, 64);
    /* verilator unroll_disable */
    for (int unsigned t = 256; t < 320; t++)
      set_code(surface, t, 4'(6 + t % 10));
    run_job(next);
    if (!last_done_error)
      fail("reserved group not reported");
  endtask

  // rst_n in mid-traffic, then a job in the first cycle after release
  task automatic test_reset();
    job_t aborted;
    job_t next;
    int unsigned wait_beats;
    int unsigned target;

    slice_index = 1;
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      aborted = make_job(make_surface(80 + 2 * n), 64, 6 * 64);
      fill_job_tiles(aborted, 0);
      next = make_job(make_surface(81 + 2 * n), 64, 6 * 64);
      fill_job_tiles(next, 0);
      round_trip = 30 + random_below(40);
      pending_jobs.push_back(aborted);
      pending_jobs.push_back(next);
      target = jobs_done + 1;
      wait_beats = beats_out + 20 + random_below(200);
      while (beats_out < wait_beats)
        @(posedge clk);

      // Land inside a write burst, or inside a read burst in the second round
      while (n == 1 ? !(in_valid && !in_last) : !(out_valid && !out_last))
        @(posedge clk);
      if (jobs_done != target - 1 || !job_active)
        fail("first job ended before the reset");
      reset_request = 16 + random_below(8);
      while (reset_request > 0 || in_reset)
        @(posedge clk);
      while (jobs_done < target)
        @(posedge clk);
      if (job_message_cycle != release_cycle + 1)
        fail($sformatf("job sent in cycle %0d after release", job_message_cycle - release_cycle));
      if (last_done_error)
        fail("job after reset finished with an error");
      wait_cycles(4 + random_below(4));
    end
  endtask

  initial begin
    int unsigned limit;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h5EED_0000 ^ 32'(test_name.len()), seed};
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 64'd31 + 64'(test_name[i]);
    void'(next_random(random_state));

    while (in_reset)
      @(posedge clk);
    wait_cycles(2);

    case (test_name)
      "workload": test_workload();
      "kinds": test_kinds();
      "partial": test_partial();
      "empty": test_empty();
      "window": test_window();
      "credits": test_credits();
      "queues": test_queues();
      "errors": test_errors();
      "reserved": test_reserved();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    if (job_active || pending_jobs.size() != 0)
      fail("job still running at the end");
    finish_bench();
  end

  // Watchdog
  initial begin
    longint limit;

    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    while (now < limit)
      @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", limit));
    finish_bench();
  end

endmodule
