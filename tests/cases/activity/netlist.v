module hogfish_cmr (clk, d);
  input clk;
  output d;
  wire clk_n;
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(d));
  INVx1_ASAP7_75t_SL i (.A(clk), .Y(clk_n));
endmodule
