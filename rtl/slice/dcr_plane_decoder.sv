// Plane decoder: tile intake and row generation into staging
//
// We take one tile command at a time and gather its beats in the capture
// register, then issue its eight rows into a two-stage datapath, one row a
// cycle. Stage one selects each pixel's plane and reduces A + C y + B x plus
// the rounding half to a carry-save pair; stage two adds, clamps and registers
// the row, which is the staging write data, and a copy of it for the sizing
// pass. Clear tiles decode as one plane with A = clear and no gradient, raw
// beats pass through as rows.
module dcr_plane_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance_next,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [2:0]   tile_code,
  input  logic [23:0]  tile_index,
  input  logic [23:0]  tile_clear,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_error,

  output logic         write_bank,
  input  logic         plane_bank_free,
  input  logic         raw_bank_free,

  output logic         row_valid,
  output logic [2:0]   row_index,
  output logic         row_bank,
  output logic [255:0] row_data,
  output logic [255:0] size_data,
  output logic [7:0]   size_first,

  output logic         record_valid,
  output logic         record_bank,
  output logic [23:0]  record_index,
  output logic         record_error
);

  localparam logic [2:0] CODE_CLEAR = 3'd0;
  localparam logic [2:0] CODE_ONE_PLANE = 3'd1;
  localparam logic [2:0] CODE_RAW = 3'd5;

  // Local copies of the pipeline advance, one for control and one for the
  // wide datapath enables
  logic advance;
  logic advance_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      advance_data <= 1'b0;
    end else begin
      advance <= advance_next;
      advance_data <= advance_next;
    end
  end

  // Command register
  logic        command_valid;
  logic        command_raw;
  logic        command_clear;
  logic        command_single;
  logic [1:0]  command_zero_map;
  logic [2:0]  command_flat;
  logic        command_error;
  logic [1:0]  command_beats;
  logic [23:0] command_index;
  logic [23:0] command_clear_value;

  // Coefficient capture
  logic [255:0] capture_low;
  logic [255:0] capture_high;

  // Plane rows 1 to 7 from the working registers
  logic        plane_active;
  logic [4:0]  working_select;
  logic [2:0]  plane_row;
  logic        plane_bank;
  logic [23:0] plane_index;
  logic        plane_error;

  // Raw tile taking beats, and its rows on their way to stage one
  logic        raw_open;
  logic [2:0]  raw_row;
  logic        raw_bank;
  logic [23:0] raw_index;
  logic        raw_error;
  logic [23:0] closed_index;
  logic        closed_error;
  logic        raw_waiting;
  logic [2:0]  waiting_row;
  logic        waiting_bank;
  logic        raw_pending;
  logic [7:0]  pending_lanes;
  logic [2:0]  pending_row;
  logic        pending_bank;

  logic        next_bank;

  // Working plane registers for rows 1 to 7
  logic [3:0][41:0] row_start;
  logic [3:0][27:0] step_x;
  logic [3:0][27:0] step_y;
  logic [111:0]     index_map;

  // Stage one
  logic             stage1_valid;
  logic [2:0]       stage1_row;
  logic             stage1_bank;
  logic [7:0]       stage1_raw;
  logic [7:0][41:0] stage1_sum;
  logic [7:1][41:1] stage1_carry;

  // Handshakes
  logic command_complete;
  logic free_soon;
  logic raw_start_ready;
  logic plane_beat_ready;
  logic start_plane;
  logic beat_accept;
  logic raw_row_accept;
  logic raw_start;
  logic plane_beat;
  logic tile_accept;
  logic plane_issue;
  logic raw_issue;

  assign command_complete = command_clear | (command_single ? (command_beats == 2'd1) : (command_beats == 2'd2));

  // A raw row reaches stage one two cycles after its beat, so a raw tile may
  // take its first beat while the tile before it issues its last two rows.
  assign free_soon = ~raw_open & (~plane_active | (plane_row >= 3'd6));
  assign raw_start_ready = command_valid & command_raw & free_soon & raw_bank_free;
  assign plane_beat_ready = command_valid & ~command_raw & ~command_complete;
  assign start_plane = advance & command_valid & ~command_raw & command_complete & plane_bank_free
                     & ~plane_active & ~raw_open & ~raw_waiting & ~raw_pending;

  assign tile_ready = advance & ~command_valid;
  assign tile_accept = tile_valid & tile_ready;
  assign beat_ready = advance & (raw_open | raw_start_ready | plane_beat_ready);
  assign beat_accept = beat_valid & beat_ready;
  assign raw_row_accept = beat_accept & raw_open;
  assign raw_start = beat_accept & ~raw_open & command_raw;
  assign plane_beat = beat_accept & ~raw_open & ~command_raw;

  assign plane_issue = start_plane | (advance & plane_active);
  assign raw_issue = advance & raw_pending;

  assign write_bank = next_bank;

  // Tile record at the issue of row 7
  logic plane_last;
  logic raw_last;

  assign plane_last = plane_active & (plane_row == 3'd7);
  assign raw_last = raw_pending & (pending_row == 3'd7);
  assign record_valid = advance & (plane_last | raw_last);
  assign record_bank = raw_last ? pending_bank : plane_bank;
  assign record_index = raw_last ? closed_index : plane_index;
  assign record_error = raw_last ? closed_error : plane_error;

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_beats <= 2'd0;
      command_error <= 1'b0;
    end else if (tile_accept) begin
      command_valid <= 1'b1;
      command_beats <= 2'd0;
      command_error <= 1'b0;
    end else begin
      if (start_plane | raw_start) begin
        command_valid <= 1'b0;
      end
      if (plane_beat) begin
        command_beats <= command_beats + 2'd1;
        command_error <= command_error | beat_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_accept) begin
      command_raw <= (tile_code == CODE_RAW);
      command_clear <= (tile_code == CODE_CLEAR);
      command_single <= (tile_code == CODE_ONE_PLANE);
      command_zero_map <= {2{(tile_code == CODE_CLEAR) | (tile_code == CODE_ONE_PLANE)}};
      command_flat <= {3{tile_code == CODE_CLEAR}};
      command_index <= tile_index;
      command_clear_value <= tile_clear;
    end
  end

  // Beat capture. A raw row moves on from the low half to the high half and
  // is issued from there, two cycles after its beat, so that a plane tile's
  // beats can arrive while the raw tile before it finishes.
  //
  // The halves load on the beat valid alone, which keeps the handshake off
  // their wide enables. A half takes a beat that is not accepted only while
  // it holds nothing that is still to be used.
  logic low_held;
  logic high_wanted;

  assign low_held = command_valid & ~command_raw & ~command_clear & (command_beats != 2'd0);
  assign high_wanted = command_valid & ~command_raw & ~command_clear & (command_beats == 2'd1);

  always_ff @(posedge clk) begin
    if (advance_data && beat_valid && !low_held) begin
      capture_low <= beat_data;
    end
    if (advance_data && raw_waiting) begin
      capture_high <= capture_low;
    end else if (advance_data && beat_valid && high_wanted) begin
      capture_high <= beat_data;
    end
  end

  // Issue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_active <= 1'b0;
      working_select <= 5'd0;
      plane_row <= 3'd0;
      raw_open <= 1'b0;
      raw_row <= 3'd0;
      raw_waiting <= 1'b0;
      raw_pending <= 1'b0;
      pending_lanes <= 8'd0;
      next_bank <= 1'b0;
    end else if (advance) begin
      if (start_plane) begin
        plane_active <= 1'b1;
        working_select <= 5'h1f;
        plane_row <= 3'd1;
      end else if (plane_active) begin
        plane_row <= plane_row + 3'd1;
        if (plane_row == 3'd7) begin
          plane_active <= 1'b0;
          working_select <= 5'd0;
        end
      end
      if (raw_start) begin
        raw_open <= 1'b1;
        raw_row <= 3'd1;
      end else if (raw_row_accept) begin
        raw_row <= raw_row + 3'd1;
        if (raw_row == 3'd7) begin
          raw_open <= 1'b0;
        end
      end
      if (start_plane | raw_start) begin
        next_bank <= ~next_bank;
      end
      raw_waiting <= raw_row_accept | raw_start;
      raw_pending <= raw_waiting;
      pending_lanes <= {8{raw_waiting}};
    end
  end

  always_ff @(posedge clk) begin
    if (start_plane) begin
      plane_bank <= next_bank;
      plane_index <= command_index;
      plane_error <= command_error;
    end
    if (raw_start) begin
      raw_bank <= next_bank;
      raw_index <= command_index;
      raw_error <= beat_error;
    end else if (raw_row_accept) begin
      raw_error <= raw_error | beat_error;
    end
    if (raw_row_accept && raw_row == 3'd7) begin
      closed_index <= raw_index;
      closed_error <= raw_error | beat_error;
    end
    if (advance) begin
      waiting_row <= raw_start ? 3'd0 : raw_row;
      waiting_bank <= raw_start ? next_bank : raw_bank;
      pending_row <= waiting_row;
      pending_bank <= waiting_bank;
    end
  end

  // Plane sources: the capture register for row 0, the working registers after.
  // Each plane and the index map have their own copy of the select.
  logic             use_capture;
  logic [511:0]     capture;
  logic [3:0][41:0] source_a;
  logic [3:0][27:0] source_b;
  logic [15:0]      source_map;

  assign use_capture = ~plane_active;
  assign capture = {capture_high, capture_low};

  logic [3:0][41:0] start_a;
  logic [3:0][27:0] start_b;
  logic [3:0][27:0] start_c;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      start_a[p] = {2'b00, capture[96 * p +: 40]};
      start_b[p] = capture[96 * p + 40 +: 28];
      start_c[p] = capture[96 * p + 68 +: 28];
    end
    if (command_flat[0]) begin
      start_a[0] = {2'b00, command_clear_value, 16'h0000};
    end
    if (command_flat[1]) begin
      start_b[0] = 28'd0;
    end
    if (command_flat[2]) begin
      start_c[0] = 28'd0;
    end
    for (int p = 0; p < 4; p++) begin
      source_a[p] = working_select[p] ? row_start[p] : start_a[p];
      source_b[p] = working_select[p] ? step_x[p] : start_b[p];
    end
    if (working_select[4]) begin
      source_map = index_map[15:0];
    end else if (command_zero_map[0]) begin
      source_map = 16'd0;
    end else begin
      source_map = capture[399:384];
    end
  end

  // Row starts step by C for the next row. Both sums are formed ahead of the
  // source select to keep the select's fan-out off the adders. Between
  // tiles the working registers follow the capture register, so that they
  // load on the advance alone and the tile start stays off their enables.
  always_ff @(posedge clk) begin
    if (advance_data) begin
      for (int p = 0; p < 4; p++) begin
        if (working_select[p]) begin
          row_start[p] <= row_start[p] + {{14{step_y[p][27]}}, step_y[p]};
        end else begin
          row_start[p] <= start_a[p] + {{14{start_c[p][27]}}, start_c[p]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_data && !working_select[4]) begin
      step_x <= start_b;
      step_y <= start_c;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_data) begin
      if (working_select[4]) begin
        index_map <= {16'h0000, index_map[111:16]};
      end else if (command_zero_map[1]) begin
        index_map <= 112'd0;
      end else begin
        index_map <= capture[511:400];
      end
    end
  end

  // Stage one: plane select and carry-save reduction
  localparam logic [41:0] ROUND_HALF = 42'h0_0000_8000;

  function automatic logic [83:0] carry_save(input logic [41:0] x, input logic [41:0] y, input logic [41:0] z);
    logic [41:0] sum;
    logic [41:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[40:0] & y[40:0]) | (x[40:0] & z[40:0]) | (y[40:0] & z[40:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [7:0][41:0] lane_sum;
  logic [7:1][41:1] lane_carry;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [1:0]  plane;
      logic [41:0] base;
      logic [41:0] step;
      logic [83:0] first;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [83:0] second;
      /* verilator lint_on UNUSEDSIGNAL */
      plane = source_map[2 * x +: 2];
      base = source_a[plane];
      step = {{14{source_b[plane][27]}}, source_b[plane]};
      first = 84'd0;
      second = 84'd0;
      case (x)
        1: second = carry_save(base, step, ROUND_HALF);
        2: second = carry_save(base, step << 1, ROUND_HALF);
        3: begin
          first = carry_save(base, step << 1, step);
          second = carry_save(first[41:0], first[83:42], ROUND_HALF);
        end
        4: second = carry_save(base, step << 2, ROUND_HALF);
        5: begin
          first = carry_save(base, step << 2, step);
          second = carry_save(first[41:0], first[83:42], ROUND_HALF);
        end
        6: begin
          first = carry_save(base, step << 2, step << 1);
          second = carry_save(first[41:0], first[83:42], ROUND_HALF);
        end
        7: begin
          // 7 B is 8 B plus the complement of B plus one; the one enters below.
          first = carry_save(base, step << 3, ~step);
          second = carry_save(first[41:0], first[83:42], ROUND_HALF);
        end
        default: second = {42'd0, base};
      endcase
      lane_sum[x] = second[41:0];
      if (x > 0) begin
        lane_carry[x] = second[83:43];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= plane_issue | raw_issue;
    end
  end

  // Stage one loads on the advance alone, and its valid bit tells the rows.
  always_ff @(posedge clk) begin
    if (advance_data) begin
      stage1_row <= raw_pending ? pending_row : (use_capture ? 3'd0 : plane_row);
      stage1_bank <= raw_pending ? pending_bank : (use_capture ? next_bank : plane_bank);
      stage1_raw <= pending_lanes;
      for (int x = 0; x < 8; x++) begin
        if (pending_lanes[x]) begin
          stage1_sum[x] <= {10'd0, capture_high[32 * x +: 32]};
        end else begin
          stage1_sum[x] <= lane_sum[x];
        end
      end
      stage1_carry <= lane_carry;
    end
  end

  // Stage two: add, clamp, row register
  logic [255:0] decoded_row;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [41:0] total;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [23:0] depth;
      if (x == 0) begin
        total = stage1_sum[0] + ROUND_HALF;
      end else if (x == 7) begin
        total = stage1_sum[7] + {stage1_carry[7], 1'b1};
      end else begin
        total = stage1_sum[x] + {stage1_carry[x], 1'b0};
      end
      if (total[41]) begin
        depth = 24'h000000;
      end else if (total[40]) begin
        depth = 24'hff_ffff;
      end else begin
        depth = total[39:16];
      end
      decoded_row[32 * x +: 32] = stage1_raw[x] ? stage1_sum[x][31:0] : {8'h00, depth};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= stage1_valid;
    end
  end

  // The sizing pass reads its own copy of the row, so that the staging
  // macros and the predictor do not share one set of drivers.
  always_ff @(posedge clk) begin
    if (advance_data && stage1_valid) begin
      row_index <= stage1_row;
      row_bank <= stage1_bank;
      row_data <= decoded_row;
      size_data <= decoded_row;
      size_first <= {8{stage1_row[1:0] == 2'd0}};
    end
  end

  // A raw row never meets a plane tile's second beat in the high half, and
  // plane and raw rows never meet in stage one.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(advance && raw_waiting && plane_beat && command_beats == 2'd1));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(plane_issue && raw_issue));

endmodule
