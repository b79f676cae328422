/* The register q_z takes q_c XOR the AND of q_a and q_b, which the start netlist holds */
module core(clk, gclk, a, b, c, rd0, e, qa_o, qb_o, qc_o, y, z, w_q);
  input clk;
  input gclk;
  input a;
  input b;
  input c;
  input rd0;
  input [7:0] e;
  output qa_o;
  output qb_o;
  output qc_o;
  output y;
  output z;
  output w_q;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire [7:0] _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  DFF \q_a$_DFF_P_  (
    .QN(_01_),
    .CLK(clk),
    .D(a)
  );
  DFF \q_b$_DFF_P_  (
    .QN(_02_),
    .CLK(clk),
    .D(b)
  );
  DFF \q_c$_DFF_P_  (
    .QN(_03_),
    .CLK(clk),
    .D(c)
  );
  INV _40_ (
    .Y(qa_o),
    .A(_01_)
  );
  INV _41_ (
    .Y(qb_o),
    .A(_02_)
  );
  INV _42_ (
    .Y(qc_o),
    .A(_03_)
  );
  NAND2 _43_ (
    .Y(_04_),
    .A(qa_o),
    .B(qb_o)
  );
  INV _44_ (
    .Y(_05_),
    .A(_04_)
  );
  DFF \q_y$_DFF_P_  (
    .QN(_06_),
    .CLK(clk),
    .D(_05_)
  );
  XOR2 _45_ (
    .Y(_07_),
    .A(_05_),
    .B(qc_o)
  );
  DFF \q_z$_DFF_P_  (
    .QN(_08_),
    .CLK(clk),
    .D(_07_)
  );
  INV _46_ (
    .Y(y),
    .A(_06_)
  );
  INV _47_ (
    .Y(z),
    .A(_08_)
  );
  DFF \q_g$_DFF_P_  (
    .QN(_10_),
    .CLK(gclk),
    .D(rd0)
  );
  DFF \q_e[0]$_DFF_P_  (
    .QN(_09_[0]),
    .CLK(clk),
    .D(e[0])
  );
  DFF \q_e[1]$_DFF_P_  (
    .QN(_09_[1]),
    .CLK(clk),
    .D(e[1])
  );
  DFF \q_e[2]$_DFF_P_  (
    .QN(_09_[2]),
    .CLK(clk),
    .D(e[2])
  );
  DFF \q_e[3]$_DFF_P_  (
    .QN(_09_[3]),
    .CLK(clk),
    .D(e[3])
  );
  DFF \q_e[4]$_DFF_P_  (
    .QN(_09_[4]),
    .CLK(clk),
    .D(e[4])
  );
  DFF \q_e[5]$_DFF_P_  (
    .QN(_09_[5]),
    .CLK(clk),
    .D(e[5])
  );
  DFF \q_e[6]$_DFF_P_  (
    .QN(_09_[6]),
    .CLK(clk),
    .D(e[6])
  );
  DFF \q_e[7]$_DFF_P_  (
    .QN(_09_[7]),
    .CLK(clk),
    .D(e[7])
  );
  OR2 _48_ (
    .Y(_11_),
    .A(_09_[4]),
    .B(_09_[5])
  );
  OR2 _49_ (
    .Y(_12_),
    .A(_09_[6]),
    .B(_09_[7])
  );
  AND2 _50_ (
    .Y(_13_),
    .A(_09_[0]),
    .B(_09_[1])
  );
  AND2 _51_ (
    .Y(_14_),
    .A(_09_[2]),
    .B(_09_[3])
  );
  OR2 _52_ (
    .Y(_15_),
    .A(_11_),
    .B(_12_)
  );
  AND2 _53_ (
    .Y(_16_),
    .A(_13_),
    .B(_14_)
  );
  AND2 _54_ (
    .Y(_17_),
    .A(_16_),
    .B(_18_)
  );
  INV _55_ (
    .Y(_18_),
    .A(_15_)
  );
  OR2 _56_ (
    .Y(_19_),
    .A(_17_),
    .B(qa_o)
  );
  DFF \q_w$_DFF_P_  (
    .QN(w_q),
    .CLK(clk),
    .D(_19_)
  );
endmodule

module eco_top(clk, scan_en, scan_in, a, b, c, d, e, y, z, scan_out);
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
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire [1:0] _05_;
  wire _06_;
  wire _07_;
  core \u_core  (
    .clk(clk),
    .gclk(_04_),
    .a(a),
    .b(b),
    .c(c),
    .rd0(_05_[0]),
    .e(e),
    .qa_o(_01_),
    .qb_o(_02_),
    .qc_o(_03_),
    .y(y),
    .z(z),
    .w_q(_07_)
  );
  RAM \u_mem.u_ram  (
    .clk(clk),
    .we(_03_),
    .addr({ _01_, _02_ }),
    .wd(d),
    .rd(_05_)
  );
  ICG \u_gate.u_icg  (
    .GCLK(_04_),
    .CLK(clk),
    .ENA(_01_),
    .SE(scan_en)
  );
  TIELO _60_ (
    .L(_06_)
  );
  BUF _61_ (
    .Y(scan_out),
    .A(_06_)
  );
endmodule
