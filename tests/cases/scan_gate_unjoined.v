// Bad input for scripts/scan_shift.py: 16 chains of two flops, where the clock gate
// of chain 5 keeps its test enable tied low, so that chain never shifts
module dcr_slice(clk, rst_n, in_valid, in_kind, in_last, in_data, in_credit, req_valid, req_addr, req_len,
  req_credit, out_valid, out_first, out_last, out_addr, out_len, out_strb, out_data, out_credit, rsp_valid,
  rsp_error, st_busy, st_done, st_done_seq, st_error, scan_en, scan_in, scan_out);
  input clk, rst_n, in_valid, in_last, req_credit, out_credit, rsp_valid, rsp_error, scan_en;
  input [1:0] in_kind;
  input [255:0] in_data;
  input [15:0] scan_in;
  output in_credit, req_valid, out_valid, out_first, out_last, st_busy, st_done, st_done_seq, st_error;
  output [39:0] req_addr, out_addr;
  output [3:0] req_len, out_len;
  output [31:0] out_strb;
  output [255:0] out_data;
  output [15:0] scan_out;
  wire low, gated_clk;
  wire [15:0] middle;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk), .ENA(low), .SE(low), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_0 (.QN(middle[0]), .D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_0 (.QN(scan_out[0]), .D(low), .SE(scan_en), .SI(middle[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_1 (.QN(middle[1]), .D(low), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_1 (.QN(scan_out[1]), .D(low), .SE(scan_en), .SI(middle[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_2 (.QN(middle[2]), .D(low), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_2 (.QN(scan_out[2]), .D(low), .SE(scan_en), .SI(middle[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_3 (.QN(middle[3]), .D(low), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_3 (.QN(scan_out[3]), .D(low), .SE(scan_en), .SI(middle[3]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_4 (.QN(middle[4]), .D(low), .SE(scan_en), .SI(scan_in[4]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_4 (.QN(scan_out[4]), .D(low), .SE(scan_en), .SI(middle[4]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_5 (.QN(middle[5]), .D(low), .SE(scan_en), .SI(scan_in[5]), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R second_5 (.QN(scan_out[5]), .D(low), .SE(scan_en), .SI(middle[5]), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R first_6 (.QN(middle[6]), .D(low), .SE(scan_en), .SI(scan_in[6]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_6 (.QN(scan_out[6]), .D(low), .SE(scan_en), .SI(middle[6]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_7 (.QN(middle[7]), .D(low), .SE(scan_en), .SI(scan_in[7]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_7 (.QN(scan_out[7]), .D(low), .SE(scan_en), .SI(middle[7]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_8 (.QN(middle[8]), .D(low), .SE(scan_en), .SI(scan_in[8]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_8 (.QN(scan_out[8]), .D(low), .SE(scan_en), .SI(middle[8]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_9 (.QN(middle[9]), .D(low), .SE(scan_en), .SI(scan_in[9]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_9 (.QN(scan_out[9]), .D(low), .SE(scan_en), .SI(middle[9]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_10 (.QN(middle[10]), .D(low), .SE(scan_en), .SI(scan_in[10]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_10 (.QN(scan_out[10]), .D(low), .SE(scan_en), .SI(middle[10]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_11 (.QN(middle[11]), .D(low), .SE(scan_en), .SI(scan_in[11]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_11 (.QN(scan_out[11]), .D(low), .SE(scan_en), .SI(middle[11]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_12 (.QN(middle[12]), .D(low), .SE(scan_en), .SI(scan_in[12]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_12 (.QN(scan_out[12]), .D(low), .SE(scan_en), .SI(middle[12]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_13 (.QN(middle[13]), .D(low), .SE(scan_en), .SI(scan_in[13]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_13 (.QN(scan_out[13]), .D(low), .SE(scan_en), .SI(middle[13]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_14 (.QN(middle[14]), .D(low), .SE(scan_en), .SI(scan_in[14]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_14 (.QN(scan_out[14]), .D(low), .SE(scan_en), .SI(middle[14]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_15 (.QN(middle[15]), .D(low), .SE(scan_en), .SI(scan_in[15]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_15 (.QN(scan_out[15]), .D(low), .SE(scan_en), .SI(middle[15]), .CLK(clk));

  assign in_credit = low;
  assign req_valid = low;
  assign out_valid = low;
  assign out_first = low;
  assign out_last = low;
  assign st_busy = low;
  assign st_done = low;
  assign st_done_seq = low;
  assign st_error = low;
  assign req_addr = 40'b0;
  assign out_addr = 40'b0;
  assign req_len = 4'b0;
  assign out_len = 4'b0;
  assign out_strb = 32'b0;
  assign out_data = 256'b0;
endmodule
