// Reference model of the tile conversion
//
// Loops carry a pragma that keeps Verilator from unrolling them, because
// unrolled and inlined at every call they made the bench take minutes to build.
package dcr_model_pkg;

  typedef logic [31:0] texel_t;
  typedef texel_t tile_texels_t [64];
  typedef logic [95:0] plane_t;
  typedef plane_t planes_t [4];
  typedef logic [1:0] index_map_t [64];
  typedef int unsigned widths_t [4];

  localparam int unsigned HEADER_BITS = 24;
  localparam int unsigned BASE_BITS = 32;
  localparam int unsigned RAW_SECTORS = 8;
  localparam logic [23:0] DEPTH_MAX = 24'hFF_FFFF;

  // Depth metadata codes

  function automatic bit code_is_reserved(logic [3:0] code);
    return code > 4'd5;
  endfunction

  function automatic int unsigned beats_of_code(logic [3:0] code);
    case (code)
      4'd0: return 0;
      4'd1: return 1;
      4'd2, 4'd3, 4'd4: return 2;
      4'd5: return 8;
      default: return 0;
    endcase
  endfunction

  // Plane decoder

  function automatic plane_t make_plane(logic [39:0] a, logic signed [27:0] b, logic signed [27:0] c);
    return {c, b, a};
  endfunction

  function automatic logic [23:0] plane_depth(plane_t plane, int unsigned x, int unsigned y);
    longint a;
    longint b;
    longint c;
    longint sum;
    longint z;

    a = longint'({24'd0, plane[39:0]});
    b = longint'(signed'(plane[67:40]));
    c = longint'(signed'(plane[95:68]));
    sum = a + b * longint'(x) + c * longint'(y) + 64'sd32768;
    z = sum >>> 16;
    if (z < 0)
      return 24'd0;
    if (z > longint'(DEPTH_MAX))
      return DEPTH_MAX;
    return z[23:0];
  endfunction

  function automatic void decode_tile(input logic [3:0] code, input logic [2047:0] data,
                                      input logic [23:0] clear_value, output tile_texels_t texels);
    plane_t plane;
    logic [1:0] index;

    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      case (code)
        4'd0: texels[i] = {8'h00, clear_value};
        4'd1: texels[i] = {8'h00, plane_depth(data[95:0], i % 8, i / 8)};
        4'd2, 4'd3, 4'd4: begin
          index = data[384 + 2 * i +: 2];
          plane = data[96 * index +: 96];
          texels[i] = {8'h00, plane_depth(plane, i % 8, i / 8)};
        end
        4'd5: texels[i] = data[32 * i +: 32];
        default: texels[i] = 32'h0;
      endcase
    end
  endfunction

  // Prediction and residual codes

  function automatic texel_t med(texel_t a, texel_t b, texel_t c);
    texel_t high;
    texel_t low;

    high = (a > b) ? a : b;
    low = (a > b) ? b : a;
    if (c >= high)
      return low;
    if (c <= low)
      return high;
    return a + b - c;
  endfunction

  function automatic texel_t zigzag(texel_t residual);
    return {residual[30:0], 1'b0} ^ {32{residual[31]}};
  endfunction

  function automatic int unsigned bit_length(logic [31:0] value);
    /* verilator unroll_disable */
    for (int n = 31; n >= 0; n--)
      if (value[n])
        return n + 1;
    return 0;
  endfunction

  function automatic bit is_block_base(int unsigned x, int unsigned y);
    return (x % 4 == 0) && (y % 4 == 0);
  endfunction

  function automatic int unsigned block_of(int unsigned x, int unsigned y);
    return (x / 4) + 2 * (y / 4);
  endfunction

  // Residual code of every texel, zero at the block bases
  function automatic void residual_codes(input tile_texels_t texels, output tile_texels_t codes);
    int unsigned u;
    int unsigned v;
    texel_t predicted;

    /* verilator unroll_disable */
    for (int unsigned i = 0; i < 64; i++) begin
      u = i % 4;
      v = (i / 8) % 4;
      if (u == 0 && v == 0)
        predicted = texels[i];
      else if (v == 0)
        predicted = texels[i - 1];
      else if (u == 0)
        predicted = texels[i - 8];
      else
        predicted = med(texels[i - 1], texels[i - 8], texels[i - 9]);
      codes[i] = zigzag(texels[i] - predicted);
    end
  endfunction

  function automatic void code_widths(input tile_texels_t codes, output logic [5:0] widths [4]);
    int unsigned width;

    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      widths[k] = 6'd0;
    /* verilator unroll_disable */
    for (int unsigned i = 0; i < 64; i++) begin
      width = bit_length(codes[i]);
      if (width > widths[block_of(i % 8, i / 8)])
        widths[block_of(i % 8, i / 8)] = width[5:0];
    end
  endfunction

  function automatic logic [5:0] block_width(input tile_texels_t texels, int block);
    tile_texels_t codes;
    logic [5:0] widths [4];

    residual_codes(texels, codes);
    code_widths(codes, widths);
    return widths[block];
  endfunction

  function automatic int unsigned coded_bits(input tile_texels_t texels);
    tile_texels_t codes;
    logic [5:0] widths [4];

    residual_codes(texels, codes);
    code_widths(codes, widths);
    return HEADER_BITS + 4 * BASE_BITS + 15 * (widths[0] + widths[1] + widths[2] + widths[3]);
  endfunction

  // Gradient encoder and packer

  function automatic void encode_tile(input tile_texels_t texels, output int unsigned sectors,
                                      output bit raw, output logic [2047:0] image);
    tile_texels_t codes;
    logic [5:0] widths [4];
    int unsigned offset;
    int unsigned field_bits;
    texel_t field;

    image = '0;
    residual_codes(texels, codes);
    code_widths(codes, widths);
    sectors = (HEADER_BITS + 4 * BASE_BITS + 15 * (widths[0] + widths[1] + widths[2] + widths[3]) + 255) / 256;

    if (sectors >= RAW_SECTORS) begin
      sectors = RAW_SECTORS;
      raw = 1'b1;
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++)
        image[32 * i +: 32] = texels[i];
      return;
    end
    raw = 1'b0;

    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      image[6 * k +: 6] = widths[k];
    offset = HEADER_BITS;
    /* verilator unroll_disable */
    for (int unsigned i = 0; i < 64; i++) begin
      if (is_block_base(i % 8, i / 8)) begin
        field = texels[i];
        field_bits = BASE_BITS;
      end else begin
        field = codes[i];
        field_bits = int'(widths[block_of(i % 8, i / 8)]);
      end
      /* verilator unroll_disable */
      for (int unsigned n = 0; n < field_bits; n++)
        image[offset + n] = field[n];
      offset += field_bits;
    end
  endfunction

  function automatic logic [7:0] color_byte(int unsigned sectors, bit raw);
    if (raw)
      return 8'h28;
    return 8'h10 + sectors[7:0];
  endfunction

  // Whole conversion of one tile from its depth code and read data
  function automatic void convert_tile(input logic [3:0] code, input logic [2047:0] data,
                                       input logic [23:0] clear_value, output int unsigned sectors,
                                       output bit raw, output logic [2047:0] image);
    tile_texels_t texels;

    decode_tile(code, data, clear_value, texels);
    encode_tile(texels, sectors, raw, image);
  endfunction

  // Input builders

  function automatic void build_plane_tile(input planes_t planes, input index_map_t index,
                                           output logic [2047:0] data);
    data = '0;
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++)
      data[96 * p +: 96] = planes[p];
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      data[384 + 2 * i +: 2] = index[i];
  endfunction

  function automatic void build_raw_tile(input tile_texels_t texels, output logic [2047:0] data);
    data = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      data[32 * i +: 32] = texels[i];
  endfunction

  function automatic logic [63:0] next_random(inout logic [63:0] state);
    if (state == 64'h0)
      state = 64'h9E37_79B9_7F4A_7C15;
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Texels whose block widths are exactly those asked for. A block of width
  // w >= 2 is a checkerboard of base and base + 2^(w-2), so every residual is
  // +/-2^(w-2). Width 1 is a row falling by one, and width 0 is flat.
  function automatic void make_width_texels(input widths_t widths, input texel_t base,
                                            output tile_texels_t texels);
    texel_t step;
    int unsigned u;
    int unsigned v;
    int unsigned k;

    /* verilator unroll_disable */
    for (int unsigned i = 0; i < 64; i++) begin
      u = i % 4;
      v = (i / 8) % 4;
      k = block_of(i % 8, i / 8);
      if (widths[k] >= 2) begin
        step = 32'h1 << (widths[k] - 2);
        texels[i] = ((u + v) % 2 == 1) ? base + step : base;
      end else if (widths[k] == 1) begin
        texels[i] = base - u;
      end else begin
        texels[i] = base;
      end
    end
  endfunction

  // A plane tile that codes to the given sector count, 1 to 7. Two constant
  // planes in a checkerboard give every block one width, chosen by variant
  // from the widths that round to that count.
  function automatic void make_sized_tile(input int unsigned sectors, input int unsigned variant,
                                          output logic [3:0] code, output logic [2047:0] data);
    int unsigned width_low [8] = '{0, 0, 2, 7, 11, 15, 19, 24};
    int unsigned width_high [8] = '{0, 1, 6, 10, 14, 18, 23, 25};
    int unsigned width;
    int unsigned step;
    int unsigned low_depth;
    planes_t planes;
    index_map_t index;

    if (sectors < 1 || sectors > 7)
      sectors = 1;
    width = width_low[sectors] + variant % (width_high[sectors] - width_low[sectors] + 1);
    if (width == 1)
      width = 0;
    step = (width >= 2) ? (1 << (width - 2)) : 0;
    if (width >= 3)
      step = step + (variant * 499) % step;
    low_depth = (variant * 9029) % (32'hFF_FFFF - step + 1);

    planes[0] = make_plane({low_depth[23:0], 16'h0}, '0, '0);
    planes[1] = make_plane({low_depth[23:0] + step[23:0], 16'h0}, '0, '0);
    planes[2] = make_plane(40'h0, 28'h001_0000, 28'h001_0000);
    planes[3] = make_plane({24'hFF_FFFF, 16'h0}, '0, '0);
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      index[i] = ((i % 8 + i / 8) % 2 == 1) ? 2'd1 : 2'd0;
    code = 4'(2 + variant % 3);
    build_plane_tile(planes, index, data);
  endfunction

  // A plane tile with random planes and index map; code 1 uses plane 0 alone
  function automatic void make_random_plane_tile(inout logic [63:0] state, input logic [3:0] code,
                                                 output logic [2047:0] data);
    planes_t planes;
    index_map_t index;
    logic [63:0] word;
    logic signed [39:0] a;
    logic signed [27:0] b;
    logic signed [27:0] c;

    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      word = next_random(state);
      case (word[63:62])
        2'd0: a = signed'(word[39:0]);
        default: a = {4'h0, word[35:0]};
      endcase
      word = next_random(state);
      case (word[63:61])
        3'd0: begin
          b = signed'(word[27:0]);
          c = signed'(word[55:28]);
        end
        3'd1: begin
          b = '0;
          c = '0;
        end
        default: begin
          b = 28'(signed'(word[19:0]));
          c = 28'(signed'(word[47:28]));
        end
      endcase
      planes[p] = make_plane(a, b, c);
    end

    /* verilator unroll_disable */
    for (int i = 0; i < 64; i += 32) begin
      word = next_random(state);
      /* verilator unroll_disable */
      for (int j = 0; j < 32; j++)
        index[i + j] = word[2 * j +: 2];
    end
    build_plane_tile(planes, index, data);
    if (code == 4'd1) begin
      word = next_random(state);
      data[255:96] = {word, word, word[31:0]};
      data[2047:256] = '0;
    end
  endfunction

  // A smooth plane tile of the sustained workload, which codes to 4 sectors
  function automatic void make_workload_tile(input int unsigned variant, output logic [3:0] code,
                                             output logic [2047:0] data);
    make_sized_tile(4, variant, code, data);
  endfunction

  function automatic void make_noise_raw_tile(inout logic [63:0] state, output logic [2047:0] data);
    logic [63:0] word;

    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      word = next_random(state);
      data[64 * i +: 64] = word;
    end
  endfunction

endpackage
