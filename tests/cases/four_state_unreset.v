// Bad input for scripts/four_state.py: a slice whose st_busy flop has no reset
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
  wire low, busy_n, busy_d, valid_d, valid_n;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  // st_busy holds itself: unknown from the start whatever rst_n does
  DFFHQNx1_ASAP7_75t_R busy_reg (.QN(busy_n), .D(busy_d), .CLK(clk));
  INVx1_ASAP7_75t_R busy_hold (.A(busy_n), .Y(busy_d));
  INVx1_ASAP7_75t_R busy_out (.A(busy_n), .Y(st_busy));
  // req_valid is reset
  AND2x2_ASAP7_75t_L valid_gate (.A(rst_n), .B(in_valid), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_L valid_reg (.QN(valid_n), .D(valid_d), .CLK(clk));
  INVx1_ASAP7_75t_L valid_out (.A(valid_n), .Y(req_valid));

  assign in_credit = low;
  assign out_valid = low;
  assign out_first = low;
  assign out_last = low;
  assign st_done = low;
  assign st_done_seq = low;
  assign st_error = low;
  assign req_addr = 40'b0;
  assign out_addr = 40'b0;
  assign req_len = 4'b0;
  assign out_len = 4'b0;
  assign out_strb = 32'b0;
  assign out_data = 256'b0;
  assign scan_out = 16'b0;
endmodule
