// Threshold check case: two SLVT cells in five, over the limit

module hogfish_cmr (a, b, y);
  input a, b;
  output y;
  wire n1, n2, n3, n4;

  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_SL u5 (.A(n4), .Y(y));
endmodule
