// Meter refill thresholds
module cmr_meter_threshold (
  input  logic [55:0] product_sum,
  input  logic [55:0] product_carry,
  input  logic [19:0] burst,
  input  logic [20:0] burst_taken,
  input  logic [13:0] length,
  input  logic [14:0] length_taken,
  input  logic [19:0] minus_taken,
  output logic        saturated,
  output logic [31:0] refill_keep,
  output logic [31:0] refill_take,
  output logic [33:0] room_keep,
  output logic [33:0] room_take,
  output logic [33:0] need_keep,
  output logic [33:0] need_take,
  output logic        burst_below
);

  logic [33:0] sum;
  logic [33:0] carry;

  assign sum = product_sum[33:0];
  assign carry = product_carry[33:0];

  // Add the low halves of the product rows
  logic [32:0] low;

  assign low = {1'b0, product_sum[31:0]} + {1'b0, product_carry[31:0]};
  assign refill_keep = low[31:0];

  // Flag refills of 2**32 or more, which fill any bucket. The rows add up to
  // the product only modulo 2**56, so test the high halves plus the low carry
  // for zero: that sum is zero exactly when each bit's half sum equals the
  // carry that a zero result would bring into it.
  logic [23:0] high_half;
  logic [23:0] high_zero_carry;

  assign high_half = product_sum[55:32] ^ product_carry[55:32];
  assign high_zero_carry = {product_sum[54:32] | product_carry[54:32], low[32]};
  assign saturated = |(high_half ^ high_zero_carry);

  // Subtract the previous length from the refill with one carry-save level
  logic [31:0] minus;
  logic [31:0] take_sum;
  logic [31:0] take_carry;

  assign minus = {minus_taken, 12'd0};
  assign take_sum = sum[31:0] ^ carry[31:0] ^ minus;
  assign take_carry = ((sum[31:0] & carry[31:0]) | (sum[31:0] & minus) | (carry[31:0] & minus)) << 1;
  assign refill_take = take_sum + take_carry;

  // Subtract the product from an operand whose low bits are zero, given here
  // plus one: x - p = (x + 1) + ~s + ~c + 1. The low 34 bits are exact
  // whenever saturated is low.
  function automatic logic [33:0] less_product(input logic [33:0] operand_plus, input logic [33:0] s, input logic [33:0] c);
    logic [33:0] half;
    logic [33:0] majority;

    half = operand_plus ^ ~s ^ ~c;
    majority = (operand_plus & ~s) | (operand_plus & ~c) | (~s & ~c);
    return half + ((majority << 1) | 34'd1);
  endfunction

  assign room_keep = less_product({2'd0, burst, 12'd1}, sum, carry);
  assign room_take = less_product({1'b0, burst_taken, 12'd1}, sum, carry);
  assign need_keep = less_product({8'd0, length, 12'd1}, sum, carry);
  assign need_take = less_product({7'd0, length_taken, 12'd1}, sum, carry);

  // Compare a full bucket with the length
  assign burst_below = burst < {6'd0, length};

endmodule
