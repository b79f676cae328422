// Meter refill multiplier
module cmr_meter_multiplier (
  input  logic        clk,
  input  logic [23:0] rate,
  input  logic [31:0] elapsed,
  output logic [55:0] product_sum,
  output logic [55:0] product_carry
);

  // Each level turns every three rows into two: 24, 16, 11, 8, 6, 4, 3, 2
  localparam int LEVELS = 7;
  localparam int ROWS [0:LEVELS] = '{24, 16, 11, 8, 6, 4, 3, 2};
  localparam int FIRST [0:LEVELS] = '{0, 24, 40, 51, 59, 65, 69, 72};

  logic [55:0] tree [0:73];

  // Form partial products
  for (genvar row = 0; row < 24; row++) begin : partial
    assign tree[row] = {24'd0, elapsed & {32{rate[row]}}} << row;
  end

  // Reduce with full adders
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int GROUPS = ROWS[level] / 3;
    localparam int IN = FIRST[level];
    localparam int OUT = FIRST[level + 1];

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [55:0] a;
      logic [55:0] b;
      logic [55:0] c;

      assign a = tree[IN + 3 * group];
      assign b = tree[IN + 3 * group + 1];
      assign c = tree[IN + 3 * group + 2];
      assign tree[OUT + 2 * group] = a ^ b ^ c;
      assign tree[OUT + 2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < ROWS[level]; rest++) begin : pass
      assign tree[OUT + 2 * GROUPS + rest - 3 * GROUPS] = tree[IN + rest];
    end
  end

  // Register the two remaining rows
  always_ff @(posedge clk) begin
    product_sum <= tree[FIRST[LEVELS]];
    product_carry <= tree[FIRST[LEVELS] + 1];
  end

endmodule
