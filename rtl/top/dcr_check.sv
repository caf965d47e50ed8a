// Command checks and group split for the barrier at the head of the queue.
// The head entry holds still until its barrier completes, so the stages below
// simply recompute from a registered copy of it every cycle, and the result
// is good once the head has been in place for LATENCY cycles. Region bounds
// are compared in bytes, 41 bits wide, each compare split into two halves
// over two stages.

module dcr_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             head_valid,
  input  logic             pop,
  input  logic [23:0]      first,
  input  logic [23:0]      count,
  input  logic [31:0]      tile,
  input  logic [34:0]      dmeta,
  input  logic [33:0]      cmeta,
  input  logic             desc_valid,

  output logic             done,
  output logic             fault,
  output logic [23:0]      first_tile,
  output logic [23:0]      last_tile,
  output logic [31:0]      tile_base,
  output logic [34:0]      dmeta_base,
  output logic [33:0]      cmeta_base,
  output logic [3:0][17:0] first_group,
  output logic [3:0][17:0] last_group,
  output logic [3:0]       empty
);

  localparam int LATENCY = 8;

  logic [3:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_valid || pop) begin
      age <= 4'd0;
    end else if (age != 4'(LATENCY)) begin
      age <= age + 4'd1;
    end
  end

  assign done = head_valid && (age == 4'(LATENCY));

  // stage 0: copy of the head entry
  logic [23:0] s0_first;
  logic [23:0] s0_count;
  logic [31:0] s0_tile;
  logic [34:0] s0_dmeta;
  logic [33:0] s0_cmeta;
  logic        s0_valid;

  always_ff @(posedge clk) begin
    s0_first <= first;
    s0_count <= count;
    s0_tile <= tile;
    s0_dmeta <= dmeta;
    s0_cmeta <= cmeta;
    s0_valid <= desc_valid;
  end

  // The job messages take their fields from copies of their own, which keeps
  // the wide fan-out toward the four links off the adders below.
  logic [23:0] job_first;
  logic [23:0] job_last;
  logic [31:0] job_tile;
  logic [34:0] job_dmeta;
  logic [33:0] job_cmeta;

  always_ff @(posedge clk) begin
    job_first <= first;
    job_tile <= tile;
    job_dmeta <= dmeta;
    job_cmeta <= cmeta;
  end

  // stage 1: range end
  logic [24:0] s1_end;
  logic        s1_fault;

  always_ff @(posedge clk) begin
    s1_end <= {1'b0, s0_first} + {1'b0, s0_count};
    s1_fault <= (s0_count == 24'd0) || !s0_valid;
  end

  // stage 2: last tile and the tile data region in 256-byte units
  logic [23:0] s1_last;
  logic [17:0] s2_last_group;
  logic [32:0] s2_tile_start;
  logic [32:0] s2_tile_end;
  logic        s2_fault;

  assign s1_last = s1_end[23:0] - 24'd1;

  always_ff @(posedge clk) begin
    s2_last_group <= s1_last[23:6];
    job_last <= s1_last;
    s2_tile_start <= {1'b0, s0_tile} + {9'd0, s0_first};
    s2_tile_end <= {1'b0, s0_tile} + {8'd0, s1_end};
    s2_fault <= s1_fault || (s1_end[24] && (s1_end[23:0] != 24'd0));
  end

  // stage 3: low halves of the metadata regions in 32- and 64-byte units
  logic [17:0]      group_first;
  logic [17:0]      group_last;
  logic [18:0]      s3_dmeta_start_low;
  logic [18:0]      s3_dmeta_end_low;
  logic [18:0]      s3_cmeta_start_low;
  logic [18:0]      s3_cmeta_end_low;
  logic [17:0]      s3_span;
  logic [3:0][17:0] s3_first_group;
  logic [3:0][17:0] s3_last_group;
  logic             s3_fault;

  assign group_first = s0_first[23:6];
  assign group_last = s2_last_group;

  always_ff @(posedge clk) begin
    s3_dmeta_start_low <= {1'b0, s0_dmeta[17:0]} + {1'b0, group_first};
    s3_dmeta_end_low <= {1'b0, s0_dmeta[17:0]} + {1'b0, group_last} + 19'd1;
    s3_cmeta_start_low <= {1'b0, s0_cmeta[17:0]} + {1'b0, group_first};
    s3_cmeta_end_low <= {1'b0, s0_cmeta[17:0]} + {1'b0, group_last} + 19'd1;
    s3_span <= group_last - group_first;
    s3_fault <= s2_fault || (s2_tile_end[32] && (s2_tile_end[31:0] != 32'd0));
  end

  // stage 3b: carry into the high halves
  logic [35:0] s3_dmeta_start;
  logic [35:0] s3_dmeta_end;
  logic [34:0] s3_cmeta_start;
  logic [34:0] s3_cmeta_end;

  always_ff @(posedge clk) begin
    s3_dmeta_start <= {{1'b0, s0_dmeta[34:18]} + {17'd0, s3_dmeta_start_low[18]}, s3_dmeta_start_low[17:0]};
    s3_dmeta_end <= {{1'b0, s0_dmeta[34:18]} + {17'd0, s3_dmeta_end_low[18]}, s3_dmeta_end_low[17:0]};
    s3_cmeta_start <= {{1'b0, s0_cmeta[33:18]} + {16'd0, s3_cmeta_start_low[18]}, s3_cmeta_start_low[17:0]};
    s3_cmeta_end <= {{1'b0, s0_cmeta[33:18]} + {16'd0, s3_cmeta_end_low[18]}, s3_cmeta_end_low[17:0]};
  end

  // group g goes to slice g mod 4
  for (genvar s = 0; s < 4; s++) begin : g_groups
    logic [1:0] lead;
    logic [1:0] trail;

    assign lead = 2'(s) - group_first[1:0];
    assign trail = group_last[1:0] - 2'(s);

    always_ff @(posedge clk) begin
      s3_first_group[s] <= group_first + {16'd0, lead};
      s3_last_group[s] <= group_last - {16'd0, trail};
    end
  end

  // stage 4: byte bounds, compare halves, end bounds, empty slices
  logic [40:0]      tile_start;
  logic [40:0]      tile_end;
  logic [40:0]      dmeta_start;
  logic [40:0]      dmeta_end;
  logic [40:0]      cmeta_start;
  logic [40:0]      cmeta_end;
  logic [5:0][40:0] lower;
  logic [5:0][40:0] upper;
  logic [5:0]       s4_high_less;
  logic [5:0]       s4_high_equal;
  logic [5:0]       s4_low_less;
  logic [3:0]       s4_empty;
  logic             s4_fault;

  assign tile_start = {s2_tile_start, 8'd0};
  assign tile_end = {s2_tile_end, 8'd0};
  assign dmeta_start = {s3_dmeta_start, 5'd0};
  assign dmeta_end = {s3_dmeta_end, 5'd0};
  assign cmeta_start = {s3_cmeta_start, 6'd0};
  assign cmeta_end = {s3_cmeta_end, 6'd0};

  // two regions overlap when each starts below the end of the other
  assign lower[0] = tile_start;
  assign upper[0] = dmeta_end;
  assign lower[1] = dmeta_start;
  assign upper[1] = tile_end;
  assign lower[2] = tile_start;
  assign upper[2] = cmeta_end;
  assign lower[3] = cmeta_start;
  assign upper[3] = tile_end;
  assign lower[4] = dmeta_start;
  assign upper[4] = cmeta_end;
  assign lower[5] = cmeta_start;
  assign upper[5] = dmeta_end;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      s4_high_less[k] <= lower[k][40:20] < upper[k][40:20];
      s4_high_equal[k] <= lower[k][40:20] == upper[k][40:20];
      s4_low_less[k] <= lower[k][19:0] < upper[k][19:0];
    end
    s4_fault <= s3_fault || (s3_dmeta_end[35] && (s3_dmeta_end[34:0] != 35'd0)) || (s3_cmeta_end[34] && (s3_cmeta_end[33:0] != 34'd0));
  end

  for (genvar s = 0; s < 4; s++) begin : g_empty
    always_ff @(posedge clk) begin
      s4_empty[s] <= (s3_span < 18'd3) && ((2'(s) - group_first[1:0]) > s3_span[1:0]);
    end
  end

  // stage 5: full compares
  logic [5:0] s5_less;
  logic       s5_fault;

  always_ff @(posedge clk) begin
    s5_less <= s4_high_less | (s4_high_equal & s4_low_less);
    s5_fault <= s4_fault;
  end

  // stage 6: verdict
  logic s6_fault;

  always_ff @(posedge clk) begin
    s6_fault <= s5_fault || (s5_less[0] && s5_less[1]) || (s5_less[2] && s5_less[3]) || (s5_less[4] && s5_less[5]);
  end

  assign fault = s6_fault;
  assign first_tile = job_first;
  assign last_tile = job_last;
  assign tile_base = job_tile;
  assign dmeta_base = job_dmeta;
  assign cmeta_base = job_cmeta;
  assign first_group = s3_first_group;
  assign last_group = s3_last_group;
  assign empty = s4_empty;

endmodule
