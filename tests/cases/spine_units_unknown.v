// Spine with one register outside every unit (u_spare)
module dcr_top(clk, in, out);
  input clk;
  input in;
  output out;
  wire status;
  wire spare;
  DFFHQNx1_ASAP7_75t_R \u_regs.status_q$_DFF_P_  (
    .CLK(clk),
    .D(in),
    .QN(status)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(status),
    .Y(spare)
  );
  DFFHQNx1_ASAP7_75t_R \u_spare.flag_q$_DFF_P_  (
    .CLK(clk),
    .D(spare),
    .QN(out)
  );
endmodule
