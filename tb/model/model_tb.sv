// Unit tests of the reference model on hand-worked cases
module model_tb;
  import dcr_model_pkg::*;

  int failures = 0;
  int checks = 0;

  task automatic check(bit ok, string name);
    checks++;
    if (!ok) begin
      failures++;
      $display("MISS %s", name);
    end
  endtask

  task automatic check_value(longint unsigned actual, longint unsigned expected, string name);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("MISS %s: got 0x%0h, expected 0x%0h", name, actual, expected);
    end
  endtask

  initial begin
    logic [2047:0] data;
    logic [2047:0] image;
    logic [2047:0] expected_image;
    tile_texels_t texels;
    int unsigned sectors;
    bit raw;
    logic [3:0] code;
    logic [63:0] state;
    widths_t widths;

    // Plane example: A = 4096.5, B = 1.0, C = -0.5
    data = '0;
    data[95:0] = make_plane(40'h00_1000_8000, 28'h001_0000, -28'sh000_8000);
    decode_tile(4'd1, data, 24'h0, texels);
    check_value(texels[8 * 5 + 3], 32'd4097, "plane example pixel (3, 5)");
    check_value(texels[8 * 1 + 0], 32'd4096, "plane example pixel (0, 1)");
    check_value(texels[0], 32'd4097, "plane example pixel (0, 0)");

    // Plane selection by index, and both clamps
    begin
      planes_t planes;
      index_map_t index;

      planes[0] = make_plane(40'h00_0010_0000, '0, '0);
      planes[1] = make_plane(40'h00_0002_0000, -28'sh001_0000, '0);
      planes[2] = make_plane(40'h00_0000_7FFF, '0, '0);
      planes[3] = make_plane(40'hFF_FFF0_0000, 28'h001_0000, 28'h002_0000);
      for (int i = 0; i < 64; i++)
        index[i] = i % 4;
      build_plane_tile(planes, index, data);
      decode_tile(4'd2, data, 24'h0, texels);
      check_value(texels[0], 32'd16, "plane 0 at pixel (0, 0)");
      check_value(texels[1], 32'd1, "plane 1 at pixel (1, 0), 2 - 1");
      check_value(texels[5], 32'd0, "plane 1 clamped at pixel (5, 0), 2 - 5");
      check_value(texels[8 * 7 + 5], 32'd0, "plane 1 clamped at pixel (5, 7)");
      check_value(texels[2], 32'd0, "plane 2 just below one half rounds down");
      check_value(texels[3], 32'd16777203, "plane 3 at pixel (3, 0)");
      check_value(texels[8 * 2 + 3], 32'd16777207, "plane 3 at pixel (3, 2)");
      check_value(texels[8 * 7 + 7], 32'h00FF_FFFF, "plane 3 clamped at pixel (7, 7)");
    end

    // Clear tile: every code zero, 152 bits, one sector
    decode_tile(4'd0, '0, 24'h12_3456, texels);
    check_value(texels[37], 32'h0012_3456, "clear texel");
    encode_tile(texels, sectors, raw, image);
    check_value(coded_bits(texels), 152, "clear tile length");
    check_value(sectors, 1, "clear tile sectors");
    check_value(raw, 0, "clear tile not raw");
    check_value(color_byte(sectors, raw), 8'h11, "clear tile color byte");
    expected_image = '0;
    expected_image[24 +: 32] = 32'h0012_3456;
    expected_image[56 +: 32] = 32'h0012_3456;
    expected_image[88 +: 32] = 32'h0012_3456;
    expected_image[120 +: 32] = 32'h0012_3456;
    check(image === expected_image, "clear tile image");

    // Ramp of one unit in x: width 2 in every block, 272 bits
    data = '0;
    data[95:0] = make_plane(40'h00_0064_0000, 28'h001_0000, '0);
    decode_tile(4'd1, data, 24'h0, texels);
    encode_tile(texels, sectors, raw, image);
    check_value(block_width(texels, 0), 2, "ramp block 0 width");
    check_value(block_width(texels, 3), 2, "ramp block 3 width");
    check_value(sectors, 2, "ramp sectors");
    check_value(color_byte(sectors, raw), 8'h12, "ramp color byte");
    expected_image = '0;
    expected_image[23:0] = 24'h08_2082;
    expected_image[24 +: 32] = 32'd100;
    expected_image[56 +: 6] = 6'b10_10_10;
    expected_image[62 +: 32] = 32'd104;
    expected_image[94 +: 6] = 6'b10_10_10;
    expected_image[148 +: 32] = 32'd100;
    expected_image[180 +: 6] = 6'b10_10_10;
    expected_image[186 +: 32] = 32'd104;
    expected_image[218 +: 6] = 6'b10_10_10;
    check(image === expected_image, "ramp image");

    // Noisy raw tile: width 32 everywhere, 2072 bits, written raw
    state = 64'h1234_5678_9ABC_DEF1;
    make_noise_raw_tile(state, data);
    decode_tile(4'd5, data, 24'h0, texels);
    check_value(texels[8 * 3 + 2], data[256 * 3 + 32 * 2 +: 32], "raw texel (2, 3)");
    check_value(coded_bits(texels), 2072, "noisy tile length");
    encode_tile(texels, sectors, raw, image);
    check_value(sectors, 8, "noisy tile sectors");
    check_value(raw, 1, "noisy tile raw");
    check_value(color_byte(sectors, raw), 8'h28, "noisy tile color byte");
    check(image === data, "noisy tile image");

    // Median edge detector, one case of each branch
    check_value(med(32'd10, 32'd20, 32'd25), 32'd10, "MED c above both");
    check_value(med(32'd20, 32'd10, 32'd20), 32'd10, "MED c equal to the larger");
    check_value(med(32'd10, 32'd20, 32'd5), 32'd20, "MED c below both");
    check_value(med(32'd10, 32'd20, 32'd14), 32'd16, "MED c between");
    check_value(med(32'hFFFF_FFF0, 32'h10, 32'h8000_0000), 32'h8000_0000, "MED unsigned between");
    check_value(med(32'h10, 32'hFFFF_FFF0, 32'h0000_0008), 32'hFFFF_FFF0, "MED unsigned below");

    // Zigzag
    check_value(zigzag(32'hFFFF_FFFF), 32'd1, "zigzag -1");
    check_value(zigzag(32'd0), 32'd0, "zigzag 0");
    check_value(zigzag(32'd1), 32'd2, "zigzag 1");
    check_value(zigzag(32'h8000_0000), 32'hFFFF_FFFF, "zigzag 0x80000000");
    check_value(bit_length(zigzag(32'h8000_0000)), 32, "zigzag 0x80000000 width");

    // Codes
    check_value(beats_of_code(4'd0), 0, "beats of clear");
    check_value(beats_of_code(4'd1), 1, "beats of one plane");
    check_value(beats_of_code(4'd4), 2, "beats of four planes");
    check_value(beats_of_code(4'd5), 8, "beats of raw");
    check_value(beats_of_code(4'd6), 0, "beats of code 6");
    check(!code_is_reserved(4'd5) && code_is_reserved(4'd6) && code_is_reserved(4'd15), "reserved codes");

    // Raw decision at its edge: 109 width units give 1787 bits, 110 give 1802
    widths = '{28, 27, 27, 27};
    make_width_texels(widths, 32'h4000_0000, texels);
    encode_tile(texels, sectors, raw, image);
    check_value(coded_bits(texels), 1787, "1787-bit tile length");
    check(sectors == 7 && !raw, "1787-bit tile is 7 sectors");
    check_value(image[2047:1787], 0, "bits above the length are zero");
    widths = '{28, 28, 27, 27};
    make_width_texels(widths, 32'h4000_0000, texels);
    encode_tile(texels, sectors, raw, image);
    check_value(coded_bits(texels), 1802, "1802-bit tile length");
    check(sectors == 8 && raw, "1802-bit tile is raw");
    widths = '{6, 6, 6, 6};
    make_width_texels(widths, 32'h0000_1000, texels);
    encode_tile(texels, sectors, raw, image);
    check_value(coded_bits(texels), 512, "512-bit tile length");
    check(sectors == 2 && !raw, "512-bit tile is 2 sectors");
    for (int w = 0; w <= 32; w++) begin
      widths = '{w, 0, 0, w};
      make_width_texels(widths, 32'h0100_0000 - w, texels);
      check_value(block_width(texels, 0), w, $sformatf("width generator at %0d", w));
    end

    // Sized plane tiles
    for (int s = 1; s <= 7; s++)
      for (int variant = 0; variant < 12; variant++) begin
        make_sized_tile(s, variant, code, data);
        convert_tile(code, data, 24'h0, sectors, raw, image);
        check(sectors == s && !raw && beats_of_code(code) == 2, $sformatf("sized tile %0d variant %0d", s, variant));
      end

    // Random plane tiles keep the top byte zero and stay below 8 sectors
    state = 64'h0BAD_F00D_CAFE_0001;
    for (int n = 0; n < 200; n++) begin
      code = 4'd1 + n % 4;
      make_random_plane_tile(state, code, data);
      decode_tile(code, data, 24'h0, texels);
      encode_tile(texels, sectors, raw, image);
      check(!raw && sectors >= 1 && sectors <= 7 && texels[n % 64][31:24] == 8'h0,
            $sformatf("random plane tile %0d", n));
    end

    $display("%0d checks, %0d missed", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
