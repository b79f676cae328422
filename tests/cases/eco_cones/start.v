module eco_top (clk,
    scan_en,
    scan_in,
    a,
    b,
    c,
    d,
    e,
    y,
    z,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input c;
 input [1:0] d;
 input [7:0] e;
 output y;
 output z;
 output scan_out;

 wire clknet_0;
 wire gclk;
 wire qa_n;
 wire qb_n;
 wire qc_n;
 wire qa;
 wire qb;
 wire qc;
 wire n_and;
 wire net1;
 wire n_xor;
 wire qy_n;
 wire qz_n;
 wire qg_n;
 wire qw_n;
 wire rd0;
 wire rd1;
 wire [7:0] qe_n;
 wire [7:4] qe;
 wire low_pair;
 wire high_pair;
 wire low_all;
 wire high_all;
 wire match;
 wire n_w;

 BUF clkbuf_0 (.A(clk),
    .Y(clknet_0));
 SDFF \u_core/q_a$_DFF_P_  (.CLK(clknet_0),
    .D(a),
    .SE(scan_en),
    .SI(scan_in),
    .QN(qa_n));
 SDFF \u_core/q_b$_DFF_P_  (.CLK(clknet_0),
    .D(b),
    .SE(scan_en),
    .SI(qa_n),
    .QN(qb_n));
 SDFF \u_core/q_c$_DFF_P_  (.CLK(clknet_0),
    .D(c),
    .SE(scan_en),
    .SI(qb_n),
    .QN(qc_n));
 INV _10_ (.A(qa_n),
    .Y(qa));
 INV _11_ (.A(qb_n),
    .Y(qb));
 INV _12_ (.A(qc_n),
    .Y(qc));
 AND2 _13_ (.A(qa),
    .B(qb),
    .Y(n_and));
 BUF hold1 (.A(n_and),
    .Y(net1));
 SDFF \u_core/q_y$_DFF_P_  (.CLK(clknet_0),
    .D(net1),
    .SE(scan_en),
    .SI(qc_n),
    .QN(qy_n));
 XOR2 _14_ (.A(qb),
    .B(qc),
    .Y(n_xor));
 SDFF \u_core/q_z$_DFF_P_  (.CLK(clknet_0),
    .D(n_xor),
    .SE(scan_en),
    .SI(qy_n),
    .QN(qz_n));
 INV _15_ (.A(qy_n),
    .Y(y));
 INV _16_ (.A(qz_n),
    .Y(z));
 RAM \u_mem.u_ram  (.clk(clknet_0),
    .we(qc),
    .addr({qa,
    qb}),
    .wd(d),
    .rd({rd1,
    rd0}));
 ICG \u_gate.u_icg  (.CLK(clk),
    .ENA(qa),
    .SE(scan_en),
    .GCLK(gclk));
 SDFF \u_core/q_g$_DFF_P_  (.CLK(gclk),
    .D(rd0),
    .SE(scan_en),
    .SI(qz_n),
    .QN(qg_n));
 SDFF \u_core/q_e[0]$_DFF_P_  (.CLK(clknet_0),
    .D(e[0]),
    .SE(scan_en),
    .SI(qg_n),
    .QN(qe_n[0]));
 SDFF \u_core/q_e[1]$_DFF_P_  (.CLK(clknet_0),
    .D(e[1]),
    .SE(scan_en),
    .SI(qe_n[0]),
    .QN(qe_n[1]));
 SDFF \u_core/q_e[2]$_DFF_P_  (.CLK(clknet_0),
    .D(e[2]),
    .SE(scan_en),
    .SI(qe_n[1]),
    .QN(qe_n[2]));
 SDFF \u_core/q_e[3]$_DFF_P_  (.CLK(clknet_0),
    .D(e[3]),
    .SE(scan_en),
    .SI(qe_n[2]),
    .QN(qe_n[3]));
 SDFF \u_core/q_e[4]$_DFF_P_  (.CLK(clknet_0),
    .D(e[4]),
    .SE(scan_en),
    .SI(qe_n[3]),
    .QN(qe_n[4]));
 SDFF \u_core/q_e[5]$_DFF_P_  (.CLK(clknet_0),
    .D(e[5]),
    .SE(scan_en),
    .SI(qe_n[4]),
    .QN(qe_n[5]));
 SDFF \u_core/q_e[6]$_DFF_P_  (.CLK(clknet_0),
    .D(e[6]),
    .SE(scan_en),
    .SI(qe_n[5]),
    .QN(qe_n[6]));
 SDFF \u_core/q_e[7]$_DFF_P_  (.CLK(clknet_0),
    .D(e[7]),
    .SE(scan_en),
    .SI(qe_n[6]),
    .QN(qe_n[7]));
 INV _20_ (.A(qe_n[4]),
    .Y(qe[4]));
 INV _21_ (.A(qe_n[5]),
    .Y(qe[5]));
 INV _22_ (.A(qe_n[6]),
    .Y(qe[6]));
 INV _23_ (.A(qe_n[7]),
    .Y(qe[7]));
 AND2 _24_ (.A(qe_n[0]),
    .B(qe_n[1]),
    .Y(low_pair));
 AND2 _25_ (.A(qe_n[2]),
    .B(qe_n[3]),
    .Y(low_all));
 AND2 _26_ (.A(qe[4]),
    .B(qe[5]),
    .Y(high_pair));
 AND2 _27_ (.A(qe[6]),
    .B(qe[7]),
    .Y(high_all));
 AND2 _28_ (.A(low_pair),
    .B(low_all),
    .Y(n_w));
 AND2 _29_ (.A(high_pair),
    .B(high_all),
    .Y(match));
 AND2 _30_ (.A(n_w),
    .B(match),
    .Y(rd_hit));
 OR2 _31_ (.A(rd_hit),
    .B(qa),
    .Y(w_next));
 SDFF \u_core/q_w$_DFF_P_  (.CLK(clknet_0),
    .D(w_next),
    .SE(scan_en),
    .SI(qe_n[7]),
    .QN(qw_n));
 FILL FILLER_0 ();
 assign scan_out = qw_n;
endmodule
