// Meter refill thresholds
module cmr_meter_threshold (
  input  logic [55:0] product_sum,
  input  logic [55:0] product_carry,
  input  logic [19:0] burst,
  input  logic [13:0] length,
  input  logic [13:0] previous_length,
  output logic        saturated,
  output logic [31:0] refill_keep,
  output logic [31:0] refill_take,
  output logic [33:0] room_keep,
  output logic [33:0] room_take,
  output logic [33:0] need_keep,
  output logic [33:0] need_take,
  output logic        burst_below
);

  function automatic logic [33:0] majority(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Flag refills of 2**32 or more, which fill any bucket. The tree drops no
  // carry, so the two rows add up to the product exactly, and the product
  // reaches 2**32 exactly when a high bit of either row is set or the low
  // halves carry out. No full-width adder is needed.
  logic [32:0] low;

  assign low = {1'b0, product_sum[31:0]} + {1'b0, product_carry[31:0]};
  assign saturated = low[32] | (|product_sum[55:32]) | (|product_carry[55:32]);
  assign refill_keep = low[31:0];

  // Keep three-operand sums to one carry-save level and one adder. The low
  // 34 bits of the product rows are exact whenever saturated is low.
  logic [33:0] sum;
  logic [33:0] carry;
  logic [33:0] taken;
  logic [31:0] less;
  logic [31:0] less_sum;
  logic [31:0] less_majority;
  logic [31:0] less_carry;

  assign sum = product_sum[33:0];
  assign carry = product_carry[33:0];
  assign taken = {8'd0, previous_length, 12'd0};
  assign less = ~taken[31:0];
  assign less_sum = sum[31:0] ^ carry[31:0] ^ less;
  assign less_majority = (sum[31:0] & carry[31:0]) | (sum[31:0] & less) | (carry[31:0] & less);
  assign less_carry = (less_majority << 1) | 32'd1;
  assign refill_take = less_sum + less_carry;

  // Subtract the product from a shifted operand, whose low bits are zero, so
  // the operand plus one costs nothing: x - p = (x + 1) + ~s + ~c + 1
  logic [33:0] burst_plus;
  logic [33:0] room_sum;
  logic [33:0] room_carry;
  logic [33:0] room_less_sum;
  logic [33:0] room_less_carry;

  assign burst_plus = {2'd0, burst, 12'd1};
  assign room_sum = burst_plus ^ ~sum ^ ~carry;
  assign room_carry = (majority(burst_plus, ~sum, ~carry) << 1) | 34'd1;
  assign room_keep = room_sum + room_carry;
  assign room_less_sum = room_sum ^ room_carry ^ taken;
  assign room_less_carry = majority(room_sum, room_carry, taken) << 1;
  assign room_take = room_less_sum + room_less_carry;

  logic [33:0] length_plus;
  logic [33:0] need_sum;
  logic [33:0] need_carry;
  logic [33:0] need_less_sum;
  logic [33:0] need_less_carry;

  assign length_plus = {8'd0, length, 12'd1};
  assign need_sum = length_plus ^ ~sum ^ ~carry;
  assign need_carry = (majority(length_plus, ~sum, ~carry) << 1) | 34'd1;
  assign need_keep = need_sum + need_carry;
  assign need_less_sum = need_sum ^ need_carry ^ taken;
  assign need_less_carry = majority(need_sum, need_carry, taken) << 1;
  assign need_take = need_less_sum + need_less_carry;

  // Compare a full bucket with the length
  assign burst_below = burst < {6'd0, length};

endmodule
