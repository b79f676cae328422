// Test clock mux

module cmr_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build the mux from kit cells, because the library has no clock mux and a
  // written mux can be merged with its neighbours into a gate that passes
  // both clocks at once.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(select),
    .B1(clk_functional),
    .B2(select_n),
    .Y (clk_out)
  );

endmodule
