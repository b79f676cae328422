// Reset synchronizer

module cmr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync,
  output logic rst_n_port
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  // Assert at once, release through both stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in scan mode with kit cells. A written mux is built glitch-free,
  // and its consensus term keeps the raw reset on a live path to the core
  // even with scan_mode held low.
  INVx1_ASAP7_75t_R u_scan_mode_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_sync_bypass (
    .A1(rst_n),
    .A2(scan_mode),
    .B1(stage2),
    .B2(scan_mode_n),
    .Y (rst_n_sync)
  );

  // Give the ports their own copy of the level, so that the gates at the pins
  // do not wait at the end of the core's reset tree
  AO22x1_ASAP7_75t_R u_port_bypass (
    .A1(rst_n),
    .A2(scan_mode),
    .B1(stage2),
    .B2(scan_mode_n),
    .Y (rst_n_port)
  );

endmodule
