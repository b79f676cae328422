module top (clk,
    a,
    b,
    y);
 input clk;
 input [1:0] a;
 input b;
 output y;

 wire n1;
 wire n2;

 AND2x2_ASAP7_75t_R g1 (.A(a[0]),
    .B(b),
    .Y(n1));
 SDFHx1_ASAP7_75t_R \u_core.state_q$_DFF_P_  (.CLK(clk),
    .QN(n2),
    .D(n1),
    .SE(b),
    .SI(a[1]));
 INVx1_ASAP7_75t_R g2 (.A(n2),
    .Y(y));
endmodule
