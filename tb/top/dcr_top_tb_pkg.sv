// Memory image, barrier expectations and checks of the top-level testbench
package dcr_top_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dcr_model_pkg::*;

  typedef logic [34:0] beat_address_t;
  typedef logic [63:0] key_t;

  // Random streams

  localparam int STREAM_TEST = 0;
  localparam int STREAM_PORT0 = 1;
  localparam int STREAM_PORT1 = 2;
  localparam int STREAM_COMMAND = 3;
  localparam int STREAM_DONE = 4;
  localparam int STREAM_REGISTER = 5;
  localparam int STREAMS = 6;

  longint unsigned random_state [STREAMS];

  function automatic longint unsigned mix64(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_random(int unsigned seed);
    for (int s = 0; s < STREAMS; s++)
      random_state[s] = mix64(64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1) + longint'(s));
  endfunction

  function automatic longint unsigned random64(int stream = STREAM_TEST);
    random_state[stream] += 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state[stream]);
  endfunction

  function automatic int unsigned random32(int stream = STREAM_TEST);
    return int'(random64(stream) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit, int stream = STREAM_TEST);
    if (limit == 0)
      return 0;
    return random32(stream) % limit;
  endfunction

  function automatic bit chance(int unsigned percent, int stream = STREAM_TEST);
    return random_below(100, stream) < percent;
  endfunction

  function automatic logic [255:0] random_beat(int stream = STREAM_TEST);
    logic [255:0] value;
    for (int i = 0; i < 4; i++)
      value[64 * i +: 64] = random64(stream);
    return value;
  endfunction

  // Failures

  int unsigned failures = 0;
  int unsigned failure_limit = 20;
  bit stop_requested = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_limit)
      $display("ERROR at %t: %s", $realtime, message);
    if (failures >= failure_limit)
      stop_requested = 1;
  endfunction

  // Cycle count, advanced on every rising clk edge by the bench
  longint cycle = 0;

  // Memory: what the unit wrote, and what it should have written

  logic [255:0] memory [beat_address_t];
  logic [255:0] image [beat_address_t];
  bit read_error [beat_address_t];
  bit write_error [beat_address_t];

  function automatic logic [255:0] background(beat_address_t beat);
    logic [255:0] value;
    longint unsigned seed;
    seed = mix64({29'h0, beat} ^ 64'h5851_F42D_4C95_7F2D);
    for (int i = 0; i < 4; i++)
      value[64 * i +: 64] = mix64(seed + longint'(i));
    return value;
  endfunction

  function automatic logic [255:0] memory_beat(beat_address_t beat);
    if (memory.exists(beat))
      return memory[beat];
    return background(beat);
  endfunction

  function automatic logic [255:0] image_beat(beat_address_t beat);
    if (image.exists(beat))
      return image[beat];
    return background(beat);
  endfunction

  function automatic logic [255:0] merge(logic [255:0] old, logic [255:0] data, logic [31:0] strobe);
    for (int b = 0; b < 32; b++)
      if (strobe[b])
        old[8 * b +: 8] = data[8 * b +: 8];
    return old;
  endfunction

  // Contents placed before a barrier go into both
  function automatic void preset_beat(beat_address_t beat, logic [255:0] data);
    memory[beat] = data;
    image[beat] = data;
  endfunction

  // After an abandoned barrier the image takes what memory holds
  function automatic void image_from_memory();
    image = memory;
  endfunction

  // Memory model settings, shared by both ports

  typedef struct {
    int unsigned read_latency;
    int unsigned read_jitter;
    int unsigned write_latency;
    int unsigned write_jitter;
    int unsigned aw_ready_percent;
    int unsigned w_ready_percent;
    int unsigned ar_ready_percent;
    int unsigned r_valid_percent;
    int unsigned b_valid_percent;
    int unsigned b_pause_period;
    bit b_hold;
    bit interleave;
  } memory_settings_t;

  memory_settings_t settings = '{
    read_latency: 20, read_jitter: 0, write_latency: 10, write_jitter: 0,
    aw_ready_percent: 100, w_ready_percent: 100, ar_ready_percent: 100,
    r_valid_percent: 100, b_valid_percent: 100, b_pause_period: 0, b_hold: 0, interleave: 0};

  // Port activity, for the reset test and for end-of-test checks
  bit read_burst_open [2];
  bit write_burst_open [2];
  int unsigned port_transactions [2];
  int unsigned responses_waiting [2];

  // Write bursts waiting for their responses, by port and ID, counted from
  // the AW handshake and from the WLAST handshake. A slice may have 32.
  localparam int unsigned BURSTS_WAITING_LIMIT = 32;
  int unsigned bursts_waiting [2][16];
  int unsigned bursts_waiting_last [2][16];
  int unsigned bursts_waiting_most [2][16];
  int unsigned bursts_waiting_last_most [2][16];

  // Address holds and slice turns, indexed by channel, port and slice

  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_AR = 1;

  bit address_hold [2];
  int unsigned let_through [2][2];
  int unsigned addresses_taken [2][2][2];
  bit turns_open [2][2];
  int unsigned turns_due [2][2][2];
  int unsigned turns_checked [2][2];
  int unsigned turns_taken [2][2];
  bit turn_last [2][2];

  function automatic logic held_ready(int channel, int port, logic drawn);
    if (!address_hold[channel])
      return drawn;
    return let_through[channel][port] != 0;
  endfunction

  // turns_due counts the addresses that each slice is known to have
  // waiting. While both counts are above zero, the IDs must alternate.
  function automatic void address_taken(int channel, int port, logic [3:0] id);
    string name;
    bit slice;

    name = channel == CHANNEL_AW ? "AW" : "AR";
    slice = id[0];
    addresses_taken[channel][port][slice]++;
    if (address_hold[channel] && let_through[channel][port] != 0)
      let_through[channel][port]--;
    if (!turns_open[channel][port])
      return;

    if (turns_taken[channel][port] > 0) begin
      turns_checked[channel][port]++;
      if (slice == turn_last[channel][port])
        fail($sformatf("port %0d: two %ss in a row from ID %0d while ID %0d had one waiting", port, name, id,
                       id ^ 4'd1));
    end
    turns_taken[channel][port]++;
    turn_last[channel][port] = slice;
    if (turns_due[channel][port][slice] > 0)
      turns_due[channel][port][slice]--;
    if (turns_due[channel][port][slice] == 0)
      turns_open[channel][port] = 0;
  endfunction

  // Sustained-rate bookkeeping
  longint tile_write_cycles [$];
  realtime tile_write_times [$];
  int unsigned idle_history0 [$];
  int unsigned idle_history1 [$];

  // Port timing for the rate and latency tests, kept only while
  // record_ports is set. Cycles are those of the clk edges at the port.
  bit record_ports = 0;
  longint read_end_cycle [logic [39:0]];
  longint write_offer_cycle [logic [39:0]];
  longint w_beat_cycles0 [$];
  longint w_beat_cycles1 [$];

  // Barriers

  typedef struct {
    int unsigned serial;
    logic [15:0] tag;
    logic [1:0] descriptor;
    bit valid;
    logic [39:0] tile_base;
    logic [39:0] depth_base;
    logic [39:0] color_base;
    logic [23:0] clear;
    longint unsigned first;
    longint unsigned count;
    bit fault;
    bit error;
    int unsigned tiles;
    int unsigned reads;
    int unsigned writes;
    longint accept_cycle;
    longint done_cycle;
  } barrier_t;

  barrier_t barriers [$];
  int unsigned next_serial = 1;

  // Expected accesses, keyed by barrier serial and byte address
  int unsigned read_length [key_t];
  logic [3:0] read_id [key_t];
  int unsigned write_length [key_t];
  logic [3:0] write_id [key_t];
  bit write_is_tile [key_t];
  logic [255:0] write_data [key_t];
  logic [31:0] write_strobe [key_t];
  bit write_needs_read [key_t];
  logic [39:0] write_group [key_t];
  int unsigned group_writes_open [key_t];
  bit read_arrived [key_t];
  int unsigned reads_left [int unsigned];
  int unsigned writes_left [int unsigned];
  int unsigned open_transactions [int unsigned];
  longint last_response_cycle [int unsigned];

  function automatic key_t make_key(int unsigned serial, logic [39:0] address);
    return {serial[23:0], address};
  endfunction

  function automatic bit overlap(longint unsigned a_low, longint unsigned a_high,
                                 longint unsigned b_low, longint unsigned b_high);
    return a_low < b_high && b_low < a_high;
  endfunction

  // Tile builders

  function automatic logic signed [39:0] depth_to_a(longint depth, int unsigned fraction);
    return 40'((depth << 16) + longint'(fraction & 16'hFFFF));
  endfunction

  function automatic logic signed [27:0] random_gradient(int unsigned magnitude_bits);
    longint value;
    value = longint'(random64() & ((64'h1 << magnitude_bits) - 1));
    if (random64() & 1)
      value = -value;
    return 28'(value);
  endfunction

  // Planning and checking run as class methods so that the simulator
  // compiles them once instead of expanding them at every call.
  class scoreboard;

    static function void memory_write(beat_address_t beat, logic [255:0] data, logic [31:0] strobe);
      memory[beat] = merge(memory_beat(beat), data, strobe);
    endfunction

    static function void image_write(beat_address_t beat, logic [255:0] data, logic [31:0] strobe);
      image[beat] = merge(image_beat(beat), data, strobe);
    endfunction

    static function bit beat_differs(beat_address_t beat);
      return memory_beat(beat) !== image_beat(beat);
    endfunction

    static function void report_difference(beat_address_t beat, string what);
      fail($sformatf("%s at address %h: memory %h, expected %h", what, {beat, 5'h0}, memory_beat(beat),
                     image_beat(beat)));
    endfunction

    static function void compare_all(string what);
      int unsigned differences;
      foreach (memory[beat])
        if (beat_differs(beat)) begin
          differences++;
          report_difference(beat, what);
        end
      foreach (image[beat])
        if (!memory.exists(beat) && beat_differs(beat)) begin
          differences++;
          report_difference(beat, what);
        end
      if (differences == 0)
        $display("%s: %0d beats of memory match the expected image", what, memory.num());
    endfunction

    static function void expect_read(int unsigned serial, logic [39:0] address, int unsigned beats, logic [3:0] id);
      key_t key;
      key = make_key(serial, address);
      read_length[key] = beats - 1;
      read_id[key] = id;
      reads_left[serial]++;
    endfunction

    static function bit read_failed(logic [39:0] address, int unsigned beats);
      for (int b = 0; b < beats; b++)
        if (read_error.exists(beat_address_t'((address >> 5) + 40'(b))))
          return 1;
      return 0;
    endfunction

  // Works out every access and the resulting image of one barrier, from
  // the image left by the barriers accepted before it.
    static function void plan_barrier(inout barrier_t barrier);
      longint unsigned last_tile;
      longint unsigned first_group;
      longint unsigned last_group;
      longint unsigned limit;
      int unsigned serial;

      serial = barrier.serial;
      reads_left[serial] = 0;
      writes_left[serial] = 0;
      open_transactions[serial] = 0;
      last_response_cycle[serial] = -1;
      barrier.error = 0;
      barrier.tiles = 0;
      limit = 64'h100_0000_0000;

      barrier.fault = barrier.count == 0 || !barrier.valid || barrier.first + barrier.count > 64'h100_0000;
      if (!barrier.fault) begin
        longint unsigned tile_low;
        longint unsigned tile_high;
        longint unsigned depth_low;
        longint unsigned depth_high;
        longint unsigned color_low;
        longint unsigned color_high;

        last_tile = barrier.first + barrier.count - 1;
        first_group = barrier.first / 64;
        last_group = last_tile / 64;
        tile_low = barrier.tile_base + 256 * barrier.first;
        tile_high = barrier.tile_base + 256 * (last_tile + 1);
        depth_low = barrier.depth_base + 32 * first_group;
        depth_high = barrier.depth_base + 32 * (last_group + 1);
        color_low = barrier.color_base + 64 * first_group;
        color_high = barrier.color_base + 64 * (last_group + 1);
        if (tile_high > limit || depth_high > limit || color_high > limit)
          barrier.fault = 1;
        if (overlap(tile_low, tile_high, depth_low, depth_high) ||
            overlap(tile_low, tile_high, color_low, color_high) ||
            overlap(depth_low, depth_high, color_low, color_high))
          barrier.fault = 1;
      end
      if (barrier.fault) begin
        barrier.error = 1;
        return;
      end

      for (longint unsigned group = first_group; group <= last_group; group++) begin
        logic [3:0] slice;
        logic [39:0] depth_address;
        logic [39:0] color_address;
        logic [255:0] codes;
        logic [511:0] color_data;
        logic [63:0] color_strobe;
        key_t key;

        slice = 4'(group % 4);
        depth_address = barrier.depth_base + 40'(group * 32);
        expect_read(serial, depth_address, 1, slice);
        if (read_failed(depth_address, 1)) begin
          barrier.error = 1;
          continue;
        end
        codes = image_beat(depth_address[39:5]);
        color_address = barrier.color_base + 40'(group * 64);
        group_writes_open[make_key(serial, color_address)] = 0;
        color_data = '0;
        color_strobe = '0;

        for (int i = 0; i < 64; i++) begin
          longint unsigned tile;
          logic [3:0] code;
          logic [39:0] tile_address;
          int unsigned beats;
          logic [2047:0] data;
          tile_texels_t texels;
          int unsigned sectors;
          bit raw;
          logic [2047:0] coded;

          tile = group * 64 + longint'(i);
          if (tile < barrier.first || tile > last_tile)
            continue;
          code = codes[4 * i +: 4];
          if (code_is_reserved(code)) begin
            barrier.error = 1;
            continue;
          end
          tile_address = barrier.tile_base + 40'(tile * 256);
          beats = beats_of_code(code);
          if (beats > 0) begin
            expect_read(serial, tile_address, beats, slice);
            if (read_failed(tile_address, beats)) begin
              barrier.error = 1;
              continue;
            end
          end
          for (int b = 0; b < 8; b++)
            data[256 * b +: 256] = image_beat(tile_address[39:5] + 35'(b));
          decode_tile(code, data, barrier.clear, texels);
          encode_tile(texels, sectors, raw, coded);

          key = make_key(serial, tile_address);
          write_length[key] = sectors - 1;
          write_id[key] = slice;
          write_is_tile[key] = 1;
          write_needs_read[key] = beats > 0;
          write_group[key] = color_address;
          group_writes_open[make_key(serial, color_address)]++;
          for (int b = 0; b < int'(sectors); b++) begin
            key_t beat_key;
            beat_key = make_key(serial, tile_address + 40'(32 * b));
            write_data[beat_key] = coded[256 * b +: 256];
            write_strobe[beat_key] = '1;
          end
          writes_left[serial]++;
          if (write_error.exists(tile_address[39:5])) begin
            barrier.error = 1;
            continue;
          end
          for (int b = 0; b < int'(sectors); b++)
            image_write(tile_address[39:5] + 35'(b), coded[256 * b +: 256], '1);
          color_data[8 * i +: 8] = color_byte(sectors, raw);
          color_strobe[i] = 1;
          barrier.tiles++;
        end

        key = make_key(serial, color_address);
        write_length[key] = 1;
        write_id[key] = slice;
        write_is_tile[key] = 0;
        for (int b = 0; b < 2; b++) begin
          key_t beat_key;
          beat_key = make_key(serial, color_address + 40'(32 * b));
          write_data[beat_key] = color_data[256 * b +: 256];
          write_strobe[beat_key] = color_strobe[32 * b +: 32];
        end
        writes_left[serial]++;
        if (write_error.exists(color_address[39:5])) begin
          barrier.error = 1;
          continue;
        end
        for (int b = 0; b < 2; b++)
          image_write(color_address[39:5] + 35'(b), color_data[256 * b +: 256], color_strobe[32 * b +: 32]);
      end
      barrier.reads = reads_left[serial];
      barrier.writes = writes_left[serial];
    endfunction

    static function int owner_of_read(logic [39:0] address);
      foreach (barriers[i])
        if (read_length.exists(make_key(barriers[i].serial, address)))
          return int'(barriers[i].serial);
      return -1;
    endfunction

    static function int owner_of_write(logic [39:0] address);
      foreach (barriers[i])
        if (write_length.exists(make_key(barriers[i].serial, address)))
          return int'(barriers[i].serial);
      return -1;
    endfunction

  // Read address accepted at a port: returns the barrier it belongs to
    static function int check_read(int port, logic [3:0] id, logic [39:0] address, int unsigned length);
      int serial;
      key_t key;

      serial = owner_of_read(address);
      if (serial < 0) begin
        fail($sformatf("port %0d: read of %0d beats at %h (ID %0d) belongs to no running barrier",
                       port, length + 1, address, id));
        return -1;
      end
      key = make_key(serial, address);
      if (length != read_length[key])
        fail($sformatf("port %0d: read at %h has %0d beats, expected %0d", port, address, length + 1,
                       read_length[key] + 1));
      if (id != read_id[key])
        fail($sformatf("port %0d: read at %h has ID %0d, expected slice %0d", port, address, id, read_id[key]));
      read_length.delete(key);
      read_id.delete(key);
      reads_left[serial]--;
      open_transactions[serial]++;
      return serial;
    endfunction

  // Write address accepted at a port: returns the barrier it belongs to
    static function int check_write_address(int port, logic [3:0] id, logic [39:0] address, int unsigned length);
      int serial;
      key_t key;

      serial = owner_of_write(address);
      if (serial < 0) begin
        fail($sformatf("port %0d: write of %0d beats at %h (ID %0d) belongs to no running barrier",
                       port, length + 1, address, id));
        return -1;
      end
      key = make_key(serial, address);
      if (length != write_length[key])
        fail($sformatf("port %0d: write at %h has %0d beats, expected %0d", port, address, length + 1,
                       write_length[key] + 1));
      if (id != write_id[key])
        fail($sformatf("port %0d: write at %h has ID %0d, expected slice %0d", port, address, id, write_id[key]));
      if (write_is_tile[key] && write_needs_read[key] && !read_arrived.exists(key))
        fail($sformatf("port %0d: tile write at %h issued before all its read data arrived", port, address));
      if (!write_is_tile[key] && group_writes_open[key] != 0)
        fail($sformatf("port %0d: color metadata write at %h issued with %0d tile writes of its group unanswered",
                       port, address, group_writes_open[key]));
      open_transactions[serial]++;
      return serial;
    endfunction

  // Whole write burst received: compares every beat and strobe
    static function void check_write_data(int port, int serial, logic [39:0] address, int unsigned length,
                                             input logic [255:0] data [8], input logic [31:0] strobe [8]);
      key_t key;
      bit tile;

      if (serial < 0)
        return;
      key = make_key(serial, address);
      if (!write_length.exists(key)) begin
        fail($sformatf("port %0d: second write at %h in one barrier", port, address));
        return;
      end
      tile = write_is_tile[key];
      for (int b = 0; b <= int'(length); b++) begin
        key_t beat_key;
        logic [255:0] mask;
        beat_key = make_key(serial, address + 40'(32 * b));
        if (!write_data.exists(beat_key)) begin
          fail($sformatf("port %0d: write at %h has a beat %0d that was not expected", port, address, b));
          continue;
        end
        for (int i = 0; i < 32; i++)
          mask[8 * i +: 8] = {8{write_strobe[beat_key][i]}};
        if (strobe[b] !== write_strobe[beat_key])
          fail($sformatf("port %0d: %s write at %h beat %0d has strobes %h, expected %h", port,
                         tile ? "tile" : "color metadata", address, b, strobe[b], write_strobe[beat_key]));
        if ((data[b] & mask) !== (write_data[beat_key] & mask))
          fail($sformatf("port %0d: %s write at %h beat %0d has data %h, expected %h", port,
                         tile ? "tile" : "color metadata", address, b, data[b] & mask, write_data[beat_key] & mask));
        if ((data[b] & ~mask) !== '0)
          fail($sformatf("port %0d: %s write at %h beat %0d has data %h in bytes whose strobe is low", port,
                         tile ? "tile" : "color metadata", address, b, data[b] & ~mask));
        write_data.delete(beat_key);
        write_strobe.delete(beat_key);
      end
      write_length.delete(key);
      write_id.delete(key);
      write_is_tile.delete(key);
      writes_left[serial]--;
      if (tile) begin
        tile_write_cycles.push_back(cycle);
        tile_write_times.push_back($realtime);
      end
    endfunction

    static function void transaction_closed(int serial, logic [39:0] address, bit read);
      key_t key;
      if (serial < 0)
        return;
      key = make_key(serial, address);
      open_transactions[serial]--;
      last_response_cycle[serial] = cycle;
      if (read)
        read_arrived[key] = 1;
      else if (write_group.exists(key))
        group_writes_open[make_key(serial, write_group[key])]--;
    endfunction

  // The unit's queue and ports are emptied by rst_n
    static function void abandon_barriers();
      barriers.delete();
      image_from_memory();
    endfunction

  endclass

  typedef enum int {
    MIX_ANY,
    MIX_READ,
    MIX_TWO_BEAT,
    MIX_RAW
  } mix_t;

  class stimulus;

    static function void preset_tile(logic [39:0] tile_base, longint unsigned tile, logic [2047:0] data);
      beat_address_t first;
      first = beat_address_t'((tile_base + 40'(tile) * 256) >> 5);
      for (int b = 0; b < 8; b++)
        preset_beat(first + 35'(b), data[256 * b +: 256]);
    endfunction

    static function void preset_code(logic [39:0] depth_base, longint unsigned tile, logic [3:0] code);
      beat_address_t beat;
      logic [255:0] value;
      beat = beat_address_t'((depth_base + 40'(tile / 64) * 32) >> 5);
      value = memory_beat(beat);
      value[4 * (tile % 64) +: 4] = code;
      preset_beat(beat, value);
    endfunction

    static function void plane_tile(input planes_t planes, input index_map_t index, output logic [2047:0] data);
      logic [2047:0] fill;
      for (int b = 0; b < 8; b++)
        fill[256 * b +: 256] = random_beat();
      build_plane_tile(planes, index, data);
      data[2047:512] = fill[2047:512];
    endfunction

  // Two-plane tile with a random split that codes to four sectors
    static function void workload_tile(output logic [2047:0] data);
      planes_t planes;
      index_map_t index;
      tile_texels_t texels;
      int unsigned sectors;
      bit raw;
      logic [2047:0] coded;

      do begin
        longint depth;
        longint step;
        depth = 64'h10_0000 + longint'(random_below(24'h60_0000));
        step = 900 + longint'(random_below(1800));
        planes[0] = make_plane(depth_to_a(depth, random32()), random_gradient(17), random_gradient(17));
        planes[1] = make_plane(depth_to_a(depth + step, random32()), random_gradient(17), random_gradient(17));
        planes[2] = make_plane(depth_to_a(depth - step, random32()), random_gradient(17), random_gradient(17));
        planes[3] = make_plane(depth_to_a(depth + 2 * step, random32()), random_gradient(17), random_gradient(17));
        for (int i = 0; i < 64; i++)
          index[i] = 2'(random_below(2));
        plane_tile(planes, index, data);
        decode_tile(4'd2, data, 24'h0, texels);
        encode_tile(texels, sectors, raw, coded);
      end while (sectors != 4 || raw);
    endfunction

  // A tile of a random kind: clear, planes of any spread, smooth or noisy raw
    static function void random_tile(input mix_t mix, output logic [3:0] code, output logic [2047:0] data);
      int unsigned pick;
      planes_t planes;
      index_map_t index;
      tile_texels_t texels;

      case (mix)
        MIX_READ: pick = 12 + random_below(88);
        MIX_TWO_BEAT: pick = 27 + random_below(48);
        MIX_RAW: pick = 75 + random_below(25);
        default: pick = random_below(100);
      endcase

      for (int b = 0; b < 8; b++)
        data[256 * b +: 256] = random_beat();
      if (pick < 12) begin
        code = 4'd0;
      end else if (pick < 75) begin
        longint depth;
        int unsigned spread;
        int unsigned slope;
        code = pick < 27 ? 4'd1 : 4'd2 + 4'(random_below(3));
        depth = longint'(random_below(25'h100_0000)) - 64'sh10_0000;
        spread = random_below(23);
        slope = 4 + random_below(24);
        for (int p = 0; p < 4; p++) begin
          longint offset;
          offset = longint'(random_below(32'h1 << spread)) - longint'(32'h1 << spread) / 2;
          planes[p] = make_plane(depth_to_a(depth + offset, random32()), random_gradient(slope), random_gradient(slope));
        end
        for (int i = 0; i < 64; i++)
          index[i] = 2'(random_below(4));
        plane_tile(planes, index, data);
      end else begin
        logic [31:0] base;
        int unsigned noise;
        code = 4'd5;
        base = random32();
        noise = pick < 88 ? random_below(12) : 32;
        for (int i = 0; i < 64; i++) begin
          if (noise == 32)
            texels[i] = random32();
          else
            texels[i] = base + 32'((i % 8) * 3 + (i / 8) * 5) + (random32() & ((32'h1 << noise) - 1));
        end
        build_raw_tile(texels, data);
      end
    endfunction

  // Fills tiles first to first + count - 1 of a surface and their codes
    static function void fill_surface(logic [39:0] tile_base, logic [39:0] depth_base, longint unsigned first,
                                         longint unsigned count, mix_t mix, bit workload = 0);
      for (longint unsigned tile = first; tile < first + count; tile++) begin
        logic [3:0] code;
        logic [2047:0] data;
        if (workload) begin
          code = 4'd2;
          workload_tile(data);
        end else begin
          random_tile(mix, code, data);
        end
        preset_tile(tile_base, tile, data);
        preset_code(depth_base, tile, code);
      end
    endfunction

  endclass

endpackage
