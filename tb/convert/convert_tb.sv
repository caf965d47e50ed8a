// Unit testbench of the converter, with its own model of the tile formats
`timescale 1ns / 1ps

module convert_tb;

  localparam int MAX_TILES = 600;

  // Last input beat to first pack beat
  localparam int LATENCY_LIMIT = 23;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.3545 clk = ~clk;

  // DUT
  logic         tile_valid;
  logic         tile_ready;
  logic [2:0]   tile_code;
  logic [23:0]  tile_index;
  logic [23:0]  tile_clear;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         pack_valid;
  logic         pack_ready;
  logic         pack_first;
  logic         pack_last;
  logic [255:0] pack_data;
  logic [23:0]  pack_index;
  logic [3:0]   pack_sectors;
  logic         pack_raw;
  logic         pack_error;

  dcr_convert #(.LANES(8)) dut (.*);

  // Random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int pick(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = next_random();
    end
    return value;
  endfunction

  // Tiles and their expected output
  int           tile_count;
  logic [2:0]   tiles_code [MAX_TILES];
  logic [23:0]  tiles_clear [MAX_TILES];
  logic [255:0] tiles_beat [MAX_TILES][8];
  logic         tiles_beat_error [MAX_TILES][8];
  int           tiles_beats [MAX_TILES];
  bit           tiles_isolated [MAX_TILES];
  logic [255:0] expected_beat [MAX_TILES][8];
  int           expected_sectors [MAX_TILES];
  bit           expected_raw [MAX_TILES];
  bit           expected_error [MAX_TILES];
  int           widths_sum [MAX_TILES];
  int           widths_bottom [MAX_TILES];
  bit           tiles_row_7 [MAX_TILES];

  // Model of the decoder and the gradient code
  function automatic void model(input int k);
    logic [31:0]  texel [64];
    logic [31:0]  code [64];
    logic [511:0] planes;
    int           width [4];
    int           sum;
    int           bits;
    int           sectors;
    logic [2047:0] stream;
    int           position;

    planes = {tiles_beat[k][1], tiles_beat[k][0]};
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        int i;
        i = 8 * y + x;
        if (tiles_code[k] == 3'd0) begin
          texel[i] = {8'h00, tiles_clear[k]};
        end else if (tiles_code[k] == 3'd5) begin
          texel[i] = tiles_beat[k][y][32 * x +: 32];
        end else begin
          int     p;
          longint a;
          longint b;
          longint c;
          longint z;
          p = (tiles_code[k] == 3'd1) ? 0 : int'(planes[384 + 2 * i +: 2]);
          a = longint'({24'd0, planes[96 * p +: 40]});
          b = longint'($signed(planes[96 * p + 40 +: 28]));
          c = longint'($signed(planes[96 * p + 68 +: 28]));
          z = (a + b * x + c * y + 32768) >>> 16;
          if (z < 0) begin
            z = 0;
          end
          if (z > 64'h00ff_ffff) begin
            z = 64'h00ff_ffff;
          end
          texel[i] = {8'h00, z[23:0]};
        end
      end
    end

    // Residuals, zigzag and widths
    for (int b = 0; b < 4; b++) begin
      width[b] = 0;
    end
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        int          u;
        int          v;
        int          block;
        logic [31:0] prediction;
        logic [31:0] residual;
        u = x % 4;
        v = y % 4;
        block = 2 * (y / 4) + x / 4;
        if (u == 0 && v == 0) begin
          code[8 * y + x] = texel[8 * y + x];
          continue;
        end
        if (v == 0) begin
          prediction = texel[8 * y + x - 1];
        end else if (u == 0) begin
          prediction = texel[8 * (y - 1) + x];
        end else begin
          logic [31:0] left;
          logic [31:0] up;
          logic [31:0] corner;
          logic [31:0] low;
          logic [31:0] high;
          left = texel[8 * y + x - 1];
          up = texel[8 * (y - 1) + x];
          corner = texel[8 * (y - 1) + x - 1];
          low = (left < up) ? left : up;
          high = (left < up) ? up : left;
          if (corner >= high) begin
            prediction = low;
          end else if (corner <= low) begin
            prediction = high;
          end else begin
            prediction = left + up - corner;
          end
        end
        residual = texel[8 * y + x] - prediction;
        code[8 * y + x] = {residual[30:0], 1'b0} ^ {32{residual[31]}};
        for (int n = 0; n < 32; n++) begin
          if (code[8 * y + x][n] && n + 1 > width[block]) begin
            width[block] = n + 1;
          end
        end
      end
    end

    sum = width[0] + width[1] + width[2] + width[3];
    widths_sum[k] = sum;
    widths_bottom[k] = width[2] + width[3];
    bits = 152 + 15 * sum;
    sectors = (bits + 255) / 256;
    if (sectors >= 8) begin
      expected_raw[k] = 1'b1;
      expected_sectors[k] = 8;
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          expected_beat[k][y][32 * x +: 32] = texel[8 * y + x];
        end
      end
    end else begin
      expected_raw[k] = 1'b0;
      expected_sectors[k] = sectors;
      stream = '0;
      for (int b = 0; b < 4; b++) begin
        stream[6 * b +: 6] = 6'(width[b]);
      end
      position = 24;
      for (int i = 0; i < 64; i++) begin
        int n;
        n = (i % 4 == 0 && (i / 8) % 4 == 0) ? 32 : width[2 * ((i / 8) / 4) + (i % 8) / 4];
        for (int j = 0; j < n; j++) begin
          stream[position + j] = code[i][j];
        end
        position = position + n;
      end
      if (position != bits) begin
        $error("model length %0d against %0d", position, bits);
      end
      for (int s = 0; s < 8; s++) begin
        expected_beat[k][s] = stream[256 * s +: 256];
      end
    end
    expected_error[k] = 1'b0;
    for (int b = 0; b < tiles_beats[k]; b++) begin
      expected_error[k] = expected_error[k] | tiles_beat_error[k][b];
    end
  endfunction

  // Tile makers
  function automatic void add_tile(input logic [2:0] code, input bit isolated);
    int k;
    k = tile_count;
    tiles_code[k] = code;
    tiles_isolated[k] = isolated;
    tiles_clear[k] = 24'(next_random());
    tiles_row_7[k] = 1'b0;
    case (code)
      3'd0: tiles_beats[k] = 0;
      3'd1: tiles_beats[k] = 1;
      3'd5: tiles_beats[k] = 8;
      default: tiles_beats[k] = 2;
    endcase
    for (int b = 0; b < 8; b++) begin
      tiles_beat[k][b] = random_beat();
      tiles_beat_error[k][b] = 1'b0;
    end
    tile_count = tile_count + 1;
  endfunction

  // Planes with gradients of a chosen scale, A anywhere in its range
  function automatic void shape_planes(input int k, input int scale, input int offset_kind);
    logic [511:0] planes;
    planes = {tiles_beat[k][1], tiles_beat[k][0]};
    for (int p = 0; p < 4; p++) begin
      logic [39:0] a;
      logic [27:0] b;
      logic [27:0] c;
      a = {8'(next_random()), next_random()};
      case (offset_kind)
        0: a = {2'b00, 14'(pick(4096)), 24'(next_random())};
        1: a = {16'hffff, 24'(next_random())};
        2: a = {1'b0, {23{1'b1}}, 16'(next_random())};
        3: a = {1'b1, 39'(next_random())};
        default: a = a;
      endcase
      b = 28'($signed(32'(pick(2 * scale + 1)) - 32'(scale)));
      c = 28'($signed(32'(pick(2 * scale + 1)) - 32'(scale)));
      planes[96 * p +: 96] = {c, b, a};
    end
    tiles_beat[k][0] = planes[255:0];
    tiles_beat[k][1] = planes[511:256];
  endfunction

  // Raw texels: a smooth surface with noise of chosen bits a block
  function automatic void shape_raw(input int k, input int noise_0, input int noise_1, input int noise_2, input int noise_3);
    logic [31:0] start;
    logic [31:0] slope_x;
    logic [31:0] slope_y;
    int          noise [4];
    noise[0] = noise_0;
    noise[1] = noise_1;
    noise[2] = noise_2;
    noise[3] = noise_3;
    start = next_random() & 32'h00ff_ffff;
    slope_x = 32'(pick(5)) - 32'd2;
    slope_y = 32'(pick(5)) - 32'd2;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        logic [31:0] value;
        int          block;
        block = 2 * (y / 4) + x / 4;
        value = start + slope_x * 32'(x) * 32'd256 + slope_y * 32'(y) * 32'd256;
        if (noise[block] >= 32) begin
          value = next_random();
        end else if (noise[block] > 0) begin
          value = value + (next_random() & ((32'd1 << noise[block]) - 32'd1));
        end
        tiles_beat[k][y][32 * x +: 32] = value;
      end
    end
  endfunction

  // Raw tile that codes to a given sector count, found by trial
  function automatic void add_sized_raw(input int sectors, input bit isolated);
    int tries;
    tries = 0;
    while (1) begin
      int n;
      int k;
      k = tile_count;
      add_tile(3'd5, isolated);
      n = (sectors >= 8) ? 20 + pick(13) : 1 + pick(4 * sectors + 2);
      shape_raw(k, pick(n + 1), pick(n + 1), pick(n + 1), pick(n + 1));
      model(k);
      if (expected_sectors[k] == sectors || tries > 2000) begin
        break;
      end
      tile_count = tile_count - 1;
      tries = tries + 1;
    end
  endfunction

  // Plane tile that codes to a given sector count, found by trial
  function automatic void add_sized_plane(input int sectors, input bit isolated);
    int tries;
    int scales [5];
    scales[0] = 0;
    scales[1] = 4096;
    scales[2] = 65536;
    scales[3] = 1048576;
    scales[4] = 2047 * 65536;
    tries = 0;
    while (1) begin
      int k;
      k = tile_count;
      add_tile(3'(1 + pick(4)), isolated);
      shape_planes(k, scales[pick(5)], pick(5));
      if (pick(2) == 0) begin
        tiles_beat[k][1][255:128] = (pick(2) == 0) ? '0 : {128{1'b1}};
      end
      model(k);
      if (expected_sectors[k] == sectors || tries > 5000) begin
        break;
      end
      tile_count = tile_count - 1;
      tries = tries + 1;
    end
  endfunction

  // Zigzag code of bit length exactly width, and its residual
  function automatic logic [31:0] residual_of_width(input int width);
    if (width == 0) begin
      return 32'd0;
    end else if (width == 1) begin
      return 32'hffff_ffff;
    end
    return 32'd1 << (width - 2);
  endfunction

  // Tile of chosen block widths: a flat surface where only the last texel of
  // each block, which no other texel predicts from, carries a residual. A
  // plane tile takes that texel from a plane of its own through the index
  // map, so at most three blocks of a plane tile can have a width.
  function automatic void add_widths_tile(input bit raw, input int width_0, input int width_1,
                                          input int width_2, input int width_3, input bit isolated);
    int          k;
    int          width [4];
    logic [23:0] depth;
    width[0] = width_0;
    width[1] = width_1;
    width[2] = width_2;
    width[3] = width_3;
    k = tile_count;
    depth = 24'h40_0000 + 24'(pick(24'h40_0000));
    if (raw) begin
      add_tile(3'd5, isolated);
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          logic [31:0] value;
          value = {8'(next_random()), depth};
          if (x % 4 == 3 && y % 4 == 3) begin
            value = value + residual_of_width(width[2 * (y / 4) + x / 4]);
          end
          tiles_beat[k][y][32 * x +: 32] = value;
        end
      end
      // Every texel of a block shares the top byte of its base.
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          int base_x;
          int base_y;
          base_x = 4 * (x / 4);
          base_y = 4 * (y / 4);
          tiles_beat[k][y][32 * x + 24 +: 8] = tiles_beat[k][base_y][32 * base_x + 24 +: 8];
        end
      end
    end else begin
      logic [511:0] planes;
      int           plane;
      add_tile(3'd4, isolated);
      planes = '0;
      planes[95:0] = {28'd0, 28'd0, depth, 16'(next_random() & 32'h7fff)};
      plane = 1;
      for (int block = 0; block < 4; block++) begin
        if (width[block] != 0 && plane < 4) begin
          logic [31:0] value;
          int          i;
          value = {8'd0, depth} + residual_of_width(width[block]);
          i = 8 * (4 * (block / 2) + 3) + 4 * (block % 2) + 3;
          planes[384 + 2 * i +: 2] = 2'(plane);
          planes[96 * plane +: 96] = {28'd0, 28'd0, value[23:0], 16'(next_random() & 32'h7fff)};
          plane = plane + 1;
        end else if (width[block] != 0) begin
          plane = plane + 1;
        end
      end
      if (plane > 4) begin
        $fatal(1, "a plane tile carries widths in three blocks at most");
      end
      tiles_beat[k][0] = planes[255:0];
      tiles_beat[k][1] = planes[511:256];
    end
    model(k);
  endfunction

  // Tiles whose code ends exactly on a sector edge, 256 k bits for every
  // k that a width sum reaches (only k = 2, at a sum of 24), from raw and
  // from plane input, with the edge before row 7 and at row 7
  int edge_tiles;

  function automatic void add_edge_tiles(input bit isolated);
    for (int k = 1; k <= 8; k++) begin
      int sum;
      if ((256 * k - 152) % 15 != 0) begin
        continue;
      end
      sum = (256 * k - 152) / 15;
      if (sum > 4 * 24) begin
        continue;
      end
      for (int raw = 1; raw >= 0; raw--) begin
        add_widths_tile(raw[0], sum, 0, 0, 0, isolated);
        add_widths_tile(raw[0], 0, sum, 0, 0, isolated);
        add_widths_tile(raw[0], sum / 2, sum - sum / 2, 0, 0, isolated);
        add_widths_tile(raw[0], 0, 0, sum / 2, sum - sum / 2, isolated);
        add_widths_tile(raw[0], 0, 0, 0, sum, isolated);
        if (raw == 1) begin
          add_widths_tile(raw[0], sum / 4, sum / 4, sum / 4, sum - 3 * (sum / 4), isolated);
        end else begin
          add_widths_tile(raw[0], sum / 3, 0, sum / 3, sum - 2 * (sum / 3), isolated);
        end
        edge_tiles = edge_tiles + 6;
      end
    end
  endfunction

  // Code length ahead of row 7
  function automatic int bits_before_row_7(input int k);
    return 152 + 15 * widths_sum[k] - 4 * widths_bottom[k];
  endfunction

  // Row 7 crosses a sector edge and leaves a tail, so it pushes two beats
  function automatic bit ends_with_two_beats(input int k);
    int bits;
    bits = 152 + 15 * widths_sum[k];
    return !expected_raw[k] && bits % 256 != 0 && bits / 256 != bits_before_row_7(k) / 256;
  endfunction

  function automatic bit row_7_pair(input int k);
    return k > 0 && ends_with_two_beats(k - 1) && ends_with_two_beats(k)
           && expected_sectors[k] == 2 && bits_before_row_7(k) < 256;
  endfunction

  // Runs of 2-sector tiles whose code all lies in row 7 past the first
  // sector edge, so both beats of each come from row 7 and follow two beats
  // of the tile before. Width sums 7 to 9 in the bottom blocks do this. The
  // first tile of a run only sets up the one after it.
  int row_7_tiles;

  function automatic void add_row_7_tiles(input bit isolated);
    int start;
    start = tile_count;
    for (int raw = 1; raw >= 0; raw--) begin
      add_widths_tile(raw[0], 0, 0, 4, 4, isolated);
      add_widths_tile(raw[0], 0, 0, 4, 4, isolated);
      add_widths_tile(raw[0], 0, 0, 3, 4, isolated);
      add_widths_tile(raw[0], 0, 0, 5, 4, isolated);
    end
    for (int k = start + 1; k < tile_count; k++) begin
      tiles_row_7[k] = 1'b1;
      row_7_tiles = row_7_tiles + 1;
    end
  endfunction

  function automatic void add_random_tile(input bit isolated);
    int choice;
    int k;
    k = tile_count;
    choice = pick(10);
    if (choice == 0) begin
      add_tile(3'd0, isolated);
      if (pick(4) == 0) begin
        tiles_clear[k] = 24'hff_ffff;
      end
      if (pick(4) == 0) begin
        tiles_clear[k] = 24'h00_0000;
      end
    end else if (choice <= 5) begin
      add_tile(3'(1 + pick(4)), isolated);
      shape_planes(k, (pick(3) == 0) ? 2047 * 65536 : 65536 * (1 + pick(3)), pick(5));
    end else if (choice <= 8) begin
      add_tile(3'd5, isolated);
      shape_raw(k, pick(30), pick(30), pick(30), pick(30));
    end else begin
      add_tile(3'd5, isolated);
      shape_raw(k, 32, 32, 32, 32);
    end
    if (pick(12) == 0 && tiles_beats[k] > 0) begin
      tiles_beat_error[k][pick(tiles_beats[k])] = 1'b1;
    end
    model(k);
  endfunction

  // Test plan
  int isolated_end;
  int burst_start;
  int burst_end;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9e37_79b9);
    tile_count = 0;

    // Isolated tiles of every kind and every coded size
    add_tile(3'd0, 1'b1);
    model(0);
    for (int code = 1; code <= 4; code++) begin
      int k;
      k = tile_count;
      add_tile(3'(code), 1'b1);
      shape_planes(k, 65536 * 2, 0);
      model(k);
    end
    for (int sectors = 1; sectors <= 7; sectors++) begin
      add_sized_plane(sectors, 1'b1);
    end
    for (int sectors = 1; sectors <= 8; sectors++) begin
      add_sized_raw(sectors, 1'b1);
    end
    begin
      int k;
      k = tile_count;
      add_tile(3'd5, 1'b1);
      shape_raw(k, 32, 32, 32, 32);
      model(k);
    end
    edge_tiles = 0;
    row_7_tiles = 0;
    add_edge_tiles(1'b1);
    isolated_end = tile_count;

    // Back to back with the output always ready
    burst_start = tile_count;
    for (int i = 0; i < 160; i++) begin
      if (i % 20 == 0) begin
        add_sized_raw(1 + (i / 20) % 8, 1'b0);
      end else begin
        add_random_tile(1'b0);
      end
    end
    add_row_7_tiles(1'b0);
    add_edge_tiles(1'b0);
    burst_end = tile_count;

    // Row 7 pairs again under input gaps and output stalls
    add_row_7_tiles(1'b0);

    // Input gaps and output stalls
    for (int i = 0; i < 200; i++) begin
      if (i % 25 == 0) begin
        add_sized_raw(1 + (i / 25) % 8, 1'b0);
      end else begin
        add_random_tile(1'b0);
      end
    end
    // Extremes of the plane range, with clamping at zero
    for (int i = 0; i < 20; i++) begin
      int k;
      k = tile_count;
      add_tile(3'(1 + pick(4)), 1'b0);
      shape_planes(k, 2047 * 65536, 1 + i % 3);
      model(k);
    end
  end

  // Drivers
  int  command_next;
  int  beat_tile;
  int  beat_next;
  int  output_tile;
  int  output_beat;
  int  idle_cycles;
  bit  input_gap;
  bit  output_stall;
  longint cycle;

  function automatic bit stalled_phase();
    return output_tile >= burst_end;
  endfunction

  always_comb begin
    tile_valid = 1'b0;
    tile_code = 3'd0;
    tile_index = 24'd0;
    tile_clear = 24'd0;
    if (rst_n && command_next < tile_count && !input_gap) begin
      if (!tiles_isolated[command_next] || (output_tile == command_next && idle_cycles >= 3)) begin
        tile_valid = 1'b1;
        tile_code = tiles_code[command_next];
        tile_index = 24'(command_next * 7 + 3);
        tile_clear = tiles_clear[command_next];
      end
    end
    beat_valid = 1'b0;
    beat_data = '0;
    beat_error = 1'b0;
    if (rst_n && beat_tile < command_next && !input_gap) begin
      beat_valid = 1'b1;
      beat_data = tiles_beat[beat_tile][beat_next];
      beat_error = tiles_beat_error[beat_tile][beat_next];
    end
  end

  assign pack_ready = !output_stall;

  // Measurements
  longint input_done [MAX_TILES];
  longint output_first [MAX_TILES];
  longint output_last [MAX_TILES];
  int     errors;
  int     beats_checked;

  task automatic skip_empty_tiles();
    while (beat_tile < command_next && tiles_beats[beat_tile] == 0) begin
      beat_tile = beat_tile + 1;
      beat_next = 0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      command_next = 0;
      beat_tile = 0;
      beat_next = 0;
      output_tile = 0;
      output_beat = 0;
      idle_cycles = 0;
      input_gap = 1'b0;
      output_stall = 1'b0;
      cycle = 0;
      errors = 0;
      beats_checked = 0;
    end else begin
      cycle = cycle + 1;

      if (tile_valid && tile_ready) begin
        if (tiles_code[command_next] == 3'd0) begin
          input_done[command_next] = cycle;
        end
        command_next = command_next + 1;
      end
      if (beat_valid && beat_ready) begin
        beat_next = beat_next + 1;
        if (beat_next == tiles_beats[beat_tile]) begin
          input_done[beat_tile] = cycle;
          beat_tile = beat_tile + 1;
          beat_next = 0;
        end
      end
      skip_empty_tiles();

      if (pack_valid && pack_ready) begin
        int k;
        k = output_tile;
        if (k >= tile_count) begin
          $error("pack beat after the last tile");
          errors = errors + 1;
        end else begin
          if (output_beat == 0) begin
            output_first[k] = cycle;
          end
          if (pack_data !== expected_beat[k][output_beat]
              || pack_first !== (output_beat == 0)
              || pack_last !== (output_beat == expected_sectors[k] - 1)
              || pack_index !== 24'(k * 7 + 3)
              || pack_sectors !== 4'(expected_sectors[k])
              || pack_raw !== expected_raw[k]
              || pack_error !== expected_error[k]) begin
            errors = errors + 1;
            if (errors < 10) begin
              $display("MISMATCH tile %0d beat %0d code %0d sectors %0d/%0d raw %0d/%0d first %0d last %0d error %0d/%0d",
                       k, output_beat, tiles_code[k], pack_sectors, expected_sectors[k], pack_raw, expected_raw[k],
                       pack_first, pack_last, pack_error, expected_error[k]);
              $display("  got      %h", pack_data);
              $display("  expected %h", expected_beat[k][output_beat]);
            end
          end
          beats_checked = beats_checked + 1;
          output_beat = output_beat + 1;
          if (output_beat == expected_sectors[k]) begin
            output_last[k] = cycle;
            output_tile = output_tile + 1;
            output_beat = 0;
            idle_cycles = 0;
          end
        end
      end else begin
        idle_cycles = idle_cycles + 1;
      end

      input_gap = stalled_phase() && (pick(4) == 0);
      output_stall = stalled_phase() && (pick(3) == 0);
    end
  end

  // Report
  initial begin
    int worst_first [9];
    int worst_last [9];
    int raw_first [9];
    int raw_last [9];
    int seen [9];
    int edge_seen;
    int row_7_seen;
    real interval;
    bit pass;

    edge_seen = 0;
    row_7_seen = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (tile_count > 0);
    fork
      wait (output_tile == tile_count);
      begin
        repeat (100000) @(posedge clk);
        $display("timeout with %0d of %0d tiles out", output_tile, tile_count);
      end
    join_any
    repeat (10) @(posedge clk);

    pass = (errors == 0) && (output_tile == tile_count) && !pack_valid;
    for (int s = 0; s <= 8; s++) begin
      worst_first[s] = 0;
      worst_last[s] = 0;
      raw_first[s] = 0;
      raw_last[s] = 0;
      seen[s] = 0;
    end
    for (int k = 0; k < tile_count; k++) begin
      seen[expected_sectors[k]] = seen[expected_sectors[k]] + 1;
      if (tiles_code[k] != 3'd0 && !expected_raw[k] && (152 + 15 * widths_sum[k]) % 256 == 0) begin
        edge_seen = edge_seen + 1;
      end
      if (tiles_row_7[k] && row_7_pair(k)) begin
        row_7_seen = row_7_seen + 1;
      end
    end
    $display("tiles ending exactly on a sector edge: %0d of %0d made for it", edge_seen, edge_tiles);
    if (edge_tiles == 0 || edge_seen < edge_tiles) begin
      pass = 1'b0;
    end
    $display("2-sector tiles with both beats from row 7 after a tile ending in two beats: %0d of %0d made for it",
             row_7_seen, row_7_tiles);
    if (row_7_tiles == 0 || row_7_seen < row_7_tiles) begin
      pass = 1'b0;
    end
    $display("tiles %0d, pack beats checked %0d, mismatches %0d", tile_count, beats_checked, errors);
    $display("isolated tile latency, last input beat (clear: command) to pack beats:");
    for (int k = 0; k < isolated_end; k++) begin
      int first;
      int last;
      first = int'(output_first[k] - input_done[k]);
      last = int'(output_last[k] - input_done[k]);
      $display("  tile %2d code %0d sectors %0d raw %0d: first beat %0d, last beat %0d",
               k, tiles_code[k], expected_sectors[k], expected_raw[k], first, last);
      if (tiles_code[k] == 3'd5) begin
        if (first > raw_first[expected_sectors[k]]) begin
          raw_first[expected_sectors[k]] = first;
        end
        if (last > raw_last[expected_sectors[k]]) begin
          raw_last[expected_sectors[k]] = last;
        end
      end else begin
        if (first > worst_first[expected_sectors[k]]) begin
          worst_first[expected_sectors[k]] = first;
        end
        if (last > worst_last[expected_sectors[k]]) begin
          worst_last[expected_sectors[k]] = last;
        end
      end
    end
    for (int s = 1; s <= 8; s++) begin
      $display("latency sectors %0d: plane or clear input first beat %0d last beat %0d, raw input first beat %0d last beat %0d (tiles of this size in the run: %0d)",
               s, worst_first[s], worst_last[s], raw_first[s], raw_last[s], seen[s]);
      if (seen[s] == 0 || raw_last[s] == 0 || (s < 8 && worst_last[s] == 0)) begin
        $display("no isolated tile of %0d sectors", s);
        pass = 1'b0;
      end
      if (worst_first[s] > LATENCY_LIMIT || raw_first[s] > LATENCY_LIMIT) begin
        pass = 1'b0;
      end
    end
    interval = real'(output_last[burst_end - 1] - output_last[burst_start + 8]) / real'(burst_end - 1 - burst_start - 8);
    $display("sustained interval %0.3f cycles a tile over %0d back-to-back tiles (%0d cycles)", interval, burst_end - 1 - burst_start - 8,
             output_last[burst_end - 1] - output_last[burst_start + 8]);
    // A tile whose last row gives two beats ends one cycle later, so the
    // window may end one cycle late.
    if (output_last[burst_end - 1] - output_last[burst_start + 8] > 64'(8 * (burst_end - 1 - burst_start - 8) + 1)) begin
      pass = 1'b0;
    end
    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("converter bench failed");
    end
    $finish;
  end

endmodule
