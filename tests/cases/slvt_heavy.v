// Bad input for the cell mix check: three of four cells are SLVT
module slvt_heavy (input a, input b, output y);
  wire n1;
  wire n2;
  NAND2xp33_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(y));
  TIEHIx1_ASAP7_75t_R u4 (.H());
endmodule
