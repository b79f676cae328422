// Time base tick toggle
module cmr_time_base (
  input  logic tb_clk,
  input  logic rst,
  output logic tick_toggle
);

  always_ff @(posedge tb_clk) begin
    if (rst) begin
      tick_toggle <= 1'b0;
    end else begin
      tick_toggle <= ~tick_toggle;
    end
  end

endmodule
