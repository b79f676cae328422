// Meter bucket candidate
module cmr_meter_bucket (
  input  logic [31:0] base,
  input  logic        saturated,
  input  logic [31:0] refill,
  input  logic [33:0] room,
  input  logic [33:0] need,
  input  logic [19:0] burst,
  input  logic        full_below,
  output logic [31:0] bucket,
  output logic        below
);

  logic signed [33:0] level;
  logic               clamp;

  // Compare the base with the thresholds beside the refill add
  assign level = $signed({2'd0, base});
  assign clamp = saturated | (level >= $signed(room));
  assign bucket = clamp ? {burst, 12'd0} : base + refill;
  assign below = clamp ? full_below : (level < $signed(need));

endmodule
