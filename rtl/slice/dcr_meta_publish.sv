// Color metadata publisher. For each completed group it reads the group's
// eight words from the color metadata SRAM into a two-beat burst register,
// with zeros in words that no tile wrote, then frees the group's window slot
// and offers the burst to the link output. A skipped group only frees its slot.
module dcr_meta_publish (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [33:0]  color_meta_base,
  input  logic [17:0]  first_group,

  // groups to publish in order: skip, words written
  input  logic         publish_valid,
  input  logic [8:0]   publish_data,
  output logic         publish_pop,

  // color metadata SRAM reads, granted when the tracker does not write
  output logic         color_read,
  output logic [7:0]   color_address,
  input  logic         color_busy,
  input  logic [63:0]  color_read_data,

  output logic         slot_free,

  // burst to the link output
  output logic         meta_valid,
  output logic [39:0]  meta_addr,
  output logic [511:0] meta_data,
  input  logic         meta_taken,

  output logic         idle
);

  logic        skip;
  logic [7:0]  group_written;
  logic [17:0] group_number;
  logic [4:0]  group_slot;

  assign skip          = publish_data[8];
  assign group_written = publish_data[7:0];

  // group and window slot of the head entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_slot <= '0;
    end else if (start) begin
      group_slot <= '0;
    end else if (publish_pop) begin
      group_slot <= group_slot + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_number <= first_group;
    end else if (publish_pop) begin
      group_number <= group_number + 18'd4;
    end
  end

  logic       reading;
  logic [4:0] slot;
  logic [7:0] written;
  logic [3:0] word;
  logic       capture;
  logic [2:0] capture_word;

  assign publish_pop   = publish_valid && !reading && (skip || !meta_valid);
  assign color_read    = reading && !word[3] && !color_busy;
  assign color_address = {slot, word[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      capture    <= 1'b0;
      slot_free  <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      if (publish_pop && !skip) begin
        reading <= 1'b1;
      end else if (capture && (capture_word == 3'd7)) begin
        reading <= 1'b0;
      end
      capture   <= color_read;
      slot_free <= (publish_pop && skip) || (capture && (capture_word == 3'd7));
      if (capture && (capture_word == 3'd7)) begin
        meta_valid <= 1'b1;
      end else if (meta_taken) begin
        meta_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (publish_pop && !skip) begin
      slot      <= group_slot;
      written   <= group_written;
      word      <= '0;
      meta_addr <= {color_meta_base + 34'(group_number), 6'd0};
    end else if (color_read) begin
      word <= word + 4'd1;
    end
    capture_word <= word[2:0];
  end

  // Words are written with constant slices, one enable a word
  for (genvar index = 0; index < 8; index++) begin : g_word
    always_ff @(posedge clk) begin
      if (capture && capture_word == 3'(index)) begin
        meta_data[64*index +: 64] <= written[index] ? color_read_data : 64'd0;
      end
    end
  end

  assign idle = !reading && !meta_valid && !slot_free;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(meta_taken && !meta_valid));
    end
  end

endmodule
