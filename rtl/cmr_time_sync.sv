// Time base in the core clock
module cmr_time_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick_toggle,
  output logic [47:0] now
);

  logic toggle_synced;
  logic toggle_seen;
  logic tick;

  cmr_sync u_sync (
    .clk (clk),
    .d   (tick_toggle),
    .q   (toggle_synced)
  );

  // Detect each change of the toggle
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign tick = toggle_synced ^ toggle_seen;

  // Count ticks
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 48'd0;
    end else begin
      now <= now + {47'd0, tick};
    end
  end

endmodule
