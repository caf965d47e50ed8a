// Packing pass: prediction, compaction, alignment and the output queue
//
// Rows come back from staging, are predicted again and packed one row a
// cycle. The compaction stage places the four fields of each half row next to
// each other, and the alignment stage rotates both halves to the running
// offset and ORs them into the open sector, which leaves as a pack beat when
// it fills and after the tile's last row. The pipeline and the decoder behind
// it advance together only while the three-entry output queue has room for
// every beat the next cycle can produce. Each unit keeps its own registered
// copies of that advance, made from advance_next.
module dcr_packer (
  input  logic         clk,
  input  logic         rst_n,
  output logic         advance_next,

  input  logic         read_valid,
  input  logic [2:0]   read_row,
  input  logic [7:0]   read_first,
  input  logic         read_bank,
  input  logic [255:0] read_data,

  input  logic [47:0]  bank_index,
  input  logic [1:0]   bank_error,
  input  logic [47:0]  bank_widths,
  input  logic [1:0]   bank_raw,
  input  logic [15:0]  bank_raw_lanes,
  input  logic [15:0]  bank_sum,

  output logic         pack_valid,
  input  logic         pack_ready,
  output logic         pack_first,
  output logic         pack_last,
  output logic [255:0] pack_data,
  output logic [23:0]  pack_index,
  output logic [3:0]   pack_sectors,
  output logic         pack_raw,
  output logic         pack_error
);

  localparam logic [7:0] HEADER_BITS = 8'd24;

  // Field shifts and length of a half row, fields of width w after an
  // optional 32-bit block base
  function automatic logic [27:0] half_layout(input logic [5:0] width, input logic base);
    logic [5:0] shift_1;
    logic [6:0] shift_2;
    logic [6:0] shift_3;
    logic [7:0] length;
    if (base) begin
      shift_1 = 6'd32;
      shift_2 = 7'd32 + 7'(width);
      shift_3 = 7'd32 + {width, 1'b0};
      length = 8'd32 + 8'(width) + {1'b0, width, 1'b0};
    end else begin
      shift_1 = width;
      shift_2 = {width, 1'b0};
      shift_3 = 7'(width) + {width, 1'b0};
      length = {width, 2'b00};
    end
    return {length, shift_3, shift_2, shift_1};
  endfunction

  function automatic logic [127:0] compact_half(input logic [127:0] fields, input logic [19:0] shifts);
    logic [63:0]  second;
    logic [95:0]  third;
    logic [127:0] fourth;
    second = {32'd0, fields[63:32]} << shifts[5:0];
    third = {64'd0, fields[95:64]} << shifts[12:6];
    fourth = {96'd0, fields[127:96]} << shifts[19:13];
    return {96'd0, fields[31:0]} | {64'd0, second} | {32'd0, third} | fourth;
  endfunction

  // Each quarter of the result takes its selects from its own copy of the
  // amount, which keeps every copy at a fan-out of 64 a stage.
  function automatic logic [255:0] rotate_left(input logic [255:0] value, input logic [3:0][7:0] amount);
    logic [255:0] result;
    logic [255:0] turned;
    result = value;
    for (int k = 0; k < 8; k++) begin
      turned = (result << (1 << k)) | (result >> (256 - (1 << k)));
      for (int i = 0; i < 256; i++) begin
        if (amount[i / 64][k]) begin
          result[i] = turned[i];
        end
      end
    end
    return result;
  endfunction

  // Local copies of the advance, one for control and one for the datapath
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

  // Prediction
  logic         row_raw;
  logic         base_row;
  logic [255:0] fields;

  assign row_raw = bank_raw[read_bank];
  assign base_row = (read_row[1:0] == 2'd0);

  dcr_predictor u_predictor (
    .clk          (clk),
    .advance      (advance_data),
    .in_valid     (read_valid),
    .in_row       (read_data),
    .in_first_row (read_first),
    .in_raw       (bank_raw_lanes[8 * read_bank +: 8]),
    .fields       (fields)
  );

  // Row layout from the block widths
  logic [23:0] row_widths;
  logic [5:0]  left_width;
  logic [5:0]  right_width;
  logic [27:0] left_layout;
  logic [27:0] right_layout;

  assign row_widths = bank_widths[24 * read_bank +: 24];
  assign left_width = row_raw ? 6'd32 : (read_row[2] ? row_widths[17:12] : row_widths[5:0]);
  assign right_width = row_raw ? 6'd32 : (read_row[2] ? row_widths[23:18] : row_widths[11:6]);
  assign left_layout = half_layout(left_width, base_row);
  assign right_layout = half_layout(right_width, base_row);

  // Sector count of the tile being read
  logic [7:0]  row_sum;
  logic [3:0]  coded_sectors;
  logic [3:0]  row_sectors;

  assign row_sum = bank_sum[8 * read_bank +: 8];
  assign coded_sectors = 4'((12'd407 + 12'(row_sum) * 12'd15) >> 8);
  assign row_sectors = row_raw ? 4'd8 : coded_sectors;

  logic        predicted_valid;
  logic [2:0]  predicted_row;
  logic        predicted_bank;
  logic        predicted_raw;
  logic [19:0] predicted_left_shifts;
  logic [19:0] predicted_right_shifts;
  logic [7:0]  predicted_left_length;
  logic [8:0]  predicted_length;
  logic [3:0]  predicted_sectors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predicted_valid <= 1'b0;
    end else if (advance) begin
      predicted_valid <= read_valid;
    end
  end

  // The shift and rotate controls have a reset, so that synthesis may copy
  // them to share out their fan-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predicted_left_shifts <= 20'd0;
      predicted_right_shifts <= 20'd0;
    end else if (advance_data && read_valid) begin
      predicted_left_shifts <= left_layout[19:0];
      predicted_right_shifts <= right_layout[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance_data && read_valid) begin
      predicted_row <= read_row;
      predicted_bank <= read_bank;
      predicted_raw <= row_raw;
      predicted_left_length <= left_layout[27:20];
      predicted_length <= 9'(left_layout[27:20]) + 9'(right_layout[27:20]);
      predicted_sectors <= row_sectors;
    end
  end

  // Compaction and the running offset
  // Offsets are kept modulo the sector size.
  logic [7:0]  offset;
  logic [7:0]  row_offset;
  logic [8:0]  row_end;
  logic        next_crossing;
  logic        next_tail;

  assign row_offset = (predicted_row == 3'd0) ? (predicted_raw ? 8'd0 : HEADER_BITS) : offset;
  assign row_end = {1'b0, row_offset} + predicted_length;
  assign next_crossing = row_end[8];
  assign next_tail = (predicted_row == 3'd7) & (row_end[7:0] != 8'd0);

  // Beats of the tile so far. The last beat is found by count, because a
  // tile that ends exactly on a sector edge before row 7 pushes nothing in
  // its remaining rows.
  logic [2:0] beat_count;
  logic [2:0] beats_before;
  logic [3:0] next_beat;
  logic       next_first_last;

  assign beats_before = (predicted_row == 3'd0) ? 3'd0 : beat_count;
  assign next_beat = {1'b0, beats_before} + 4'd1;
  assign next_first_last = (next_beat == predicted_sectors);

  logic         compact_valid;
  logic [2:0]   compact_row;
  logic         compact_bank;
  logic         compact_raw;
  logic         compact_crossing;
  logic         compact_tail;
  logic         compact_first_last;
  logic [3:0]   compact_sectors;
  logic [3:0][7:0] compact_left_rotate;
  logic [3:0][7:0] compact_right_rotate;
  logic [3:0]   compact_head;
  logic [3:0]   compact_spill;
  logic [127:0] compact_left;
  logic [127:0] compact_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_valid <= 1'b0;
    end else if (advance) begin
      compact_valid <= predicted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_left_rotate <= '0;
      compact_right_rotate <= '0;
    end else if (advance_data && predicted_valid) begin
      compact_left_rotate <= {4{row_offset}};
      compact_right_rotate <= {4{row_offset + predicted_left_length}};
    end
  end

  always_ff @(posedge clk) begin
    if (advance_data && predicted_valid) begin
      offset <= row_offset + predicted_length[7:0];
      compact_row <= predicted_row;
      compact_bank <= predicted_bank;
      compact_raw <= predicted_raw;
      compact_crossing <= next_crossing;
      compact_tail <= next_tail;
      compact_head <= {4{predicted_row == 3'd0}};
      compact_spill <= {4{next_crossing}};
      compact_first_last <= next_first_last;
      compact_sectors <= predicted_sectors;
      beat_count <= beats_before + 3'(next_crossing) + 3'(next_tail);
      compact_left <= compact_half(fields[127:0], predicted_left_shifts);
      compact_right <= compact_half(fields[255:128], predicted_right_shifts);
    end
  end

  // Alignment into the open sector
  logic [255:0] sector;
  logic         first_pending;
  logic [255:0] sector_base;
  logic [255:0] rotated;
  logic [255:0] keep_mask;
  logic [255:0] emit_data;
  logic [255:0] spill_data;
  logic         push_first;
  logic         push_second;
  logic         emit_first;
  logic [23:0]  tile_widths;

  assign tile_widths = bank_widths[24 * compact_bank +: 24];
  assign rotated = rotate_left({128'd0, compact_left}, compact_left_rotate) | rotate_left({128'd0, compact_right}, compact_right_rotate);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [255:0] mask;
      mask = {256{1'b1}} << compact_left_rotate[g];
      keep_mask[64 * g +: 64] = mask[64 * g +: 64];
      if (compact_head[g]) begin
        sector_base[64 * g +: 64] = (g == 0) ? {40'd0, compact_raw ? 24'd0 : tile_widths} : 64'd0;
      end else begin
        sector_base[64 * g +: 64] = sector[64 * g +: 64];
      end
    end
  end

  assign emit_data = sector_base | (rotated & keep_mask);
  assign spill_data = rotated & ~keep_mask;
  assign push_first = compact_valid & (compact_crossing | compact_tail);
  assign push_second = compact_valid & compact_crossing & compact_tail;
  assign emit_first = (compact_row == 3'd0) | first_pending;

  always_ff @(posedge clk) begin
    if (advance_data && compact_valid) begin
      for (int g = 0; g < 4; g++) begin
        sector[64 * g +: 64] <= compact_spill[g] ? spill_data[64 * g +: 64] : emit_data[64 * g +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (advance && compact_valid) begin
      first_pending <= emit_first & ~push_first;
    end
  end

  // Tile record of the beats
  logic [29:0] beat_record;

  assign beat_record = {bank_index[24 * compact_bank +: 24], compact_sectors, compact_raw, bank_error[compact_bank]};

  // Output queue
  logic [2:0][255:0] queue_data;
  logic [2:0][29:0]  queue_record;
  logic [2:0]        queue_first;
  logic [2:0]        queue_last;
  logic [1:0]        write_slot;
  logic [1:0]        read_slot;
  logic [7:0][1:0]   read_lanes;
  logic [1:0]        queue_count;
  logic [1:0]        second_slot;
  logic [2:0][3:0]   spill_slot;
  logic              pop;
  logic [1:0]        push_count;

  assign second_slot = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
  assign pop = pack_valid & pack_ready;
  assign push_count = advance ? ({1'b0, push_first} + {1'b0, push_second}) : 2'd0;

  // Only the slot after the write slot can take spill data, so each slot's
  // data select is a registered copy, one a quarter row, set with the
  // write slot.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (advance_data && ((push_first && write_slot == 2'(q)) || (push_second && second_slot == 2'(q)))) begin
        for (int g = 0; g < 4; g++) begin
          queue_data[q][64 * g +: 64] <= spill_slot[q][g] ? spill_data[64 * g +: 64] : emit_data[64 * g +: 64];
        end
        queue_record[q] <= beat_record;
        queue_first[q] <= emit_first & ~spill_slot[q][0];
        queue_last[q] <= compact_first_last | spill_slot[q][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      read_lanes <= '0;
      queue_count <= 2'd0;
      spill_slot <= {4'h0, 4'hf, 4'h0};
    end else begin
      if (push_count == 2'd1) begin
        write_slot <= second_slot;
        for (int q = 0; q < 3; q++) begin
          spill_slot[q] <= {4{second_slot == 2'((q + 2) % 3)}};
        end
      end else if (push_count == 2'd2) begin
        write_slot <= (second_slot == 2'd2) ? 2'd0 : second_slot + 2'd1;
        for (int q = 0; q < 3; q++) begin
          spill_slot[q] <= {4{second_slot == 2'((q + 1) % 3)}};
        end
      end
      if (pop) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
        read_lanes <= {8{(read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1}};
      end
      queue_count <= queue_count + push_count - {1'b0, pop};
    end
  end

  // Spill select on the slot after the write slot
  spill_follows_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    spill_slot == {{4{second_slot == 2'd2}}, {4{second_slot == 2'd1}}, {4{second_slot == 2'd0}}});

  // The tile record and the flags of the head beat are held in a register
  // of their own, so that the link output reads them straight from flops.
  // It is loaded with the entry that will be at the head next cycle, or
  // with the beat being pushed when the queue would otherwise be empty.
  logic [255:0] head_data;
  logic [31:0]  head_record;
  logic [1:0]   next_read_slot;
  logic         head_from_push;

  assign next_read_slot = pop ? ((read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1) : read_slot;
  assign head_from_push = (queue_count == 2'd0) | ((queue_count == 2'd1) & pop);

  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_record <= {beat_record, emit_first, compact_first_last};
    end else begin
      head_record <= {queue_record[next_read_slot], queue_first[next_read_slot], queue_last[next_read_slot]};
    end
  end

  // The data lanes take their own copies of the read slot.
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      case (read_lanes[x])
        2'd1: head_data[32 * x +: 32] = queue_data[1][32 * x +: 32];
        2'd2: head_data[32 * x +: 32] = queue_data[2][32 * x +: 32];
        default: head_data[32 * x +: 32] = queue_data[0][32 * x +: 32];
      endcase
    end
  end

  assign pack_valid = (queue_count != 2'd0);
  assign pack_data = head_data;
  assign pack_first = pack_valid & head_record[1];
  assign pack_last = pack_valid & head_record[0];
  assign {pack_index, pack_sectors, pack_raw, pack_error} = head_record[31:2];

  // Advance next cycle only if the queue can take what the alignment stage
  // will then push.
  logic [1:0] next_pushes;
  logic [2:0] next_count;

  always_comb begin
    if (advance) begin
      next_pushes = {1'b0, predicted_valid & (next_crossing | next_tail)} + {1'b0, predicted_valid & next_crossing & next_tail};
    end else begin
      next_pushes = {1'b0, push_first} + {1'b0, push_second};
    end
    next_count = 3'(queue_count) + 3'(push_count) - 3'(pop);
  end

  assign advance_next = (next_count + 3'(next_pushes)) <= 3'd3;

endmodule
