// Meter refill multiplier
module cmr_meter_multiplier (
  input  logic        clk,
  input  logic [23:0] rate,
  input  logic [31:0] elapsed,
  output logic [55:0] product_sum,
  output logic [55:0] product_carry
);

  localparam int DIGITS = 13;
  localparam int COPIES = 3;
  localparam int HALF = 17;

  // Recode the rate into radix-4 digits in {-2, -1, 0, 1, 2}. A digit of
  // minus zero (bits 111) is coded as zero, so neg implies a nonzero digit.
  logic [26:0] padded;
  logic [DIGITS-1:0] one_next;
  logic [DIGITS-1:0] two_next;
  logic [DIGITS-1:0] neg_next;

  assign padded = {2'b0, rate, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : recode
    logic [2:0] bits;

    assign bits = padded[2 * digit +: 3];
    assign one_next[digit] = bits[1] ^ bits[0];
    assign two_next[digit] = (bits == 3'b100) | (bits == 3'b011);
    assign neg_next[digit] = bits[2] & ~(bits[1] & bits[0]);
  end

  // Register the digits twice, once for each half of a row, and elapsed
  // three times, once for each group of rows. The copies keep the fan-out of
  // every register near ten, because buffering it would cost a gate delay
  // ahead of the tree.
  logic [DIGITS-1:0] digit_one [0:1];
  logic [DIGITS-1:0] digit_two [0:1];
  logic [DIGITS-1:0] digit_neg [0:1];
  logic [31:0]       elapsed_copy [0:COPIES-1];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      digit_one[half] <= one_next;
      digit_two[half] <= two_next;
      digit_neg[half] <= neg_next;
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      elapsed_copy[copy] <= elapsed;
    end
  end

  // Form partial products. Row i holds digit i times elapsed in 33 bits
  // of one's complement at bit 2i, the sign handling bits above it, and the
  // +1 of the row below at bit 2i - 2. The top digit is never negative.
  logic [55:0] tree [0:36];

  for (genvar row = 0; row < DIGITS; row++) begin : partial
    logic [31:0] multiplicand;
    logic [33:0] doubled;
    logic [32:0] magnitude;
    logic [32:0] selected;
    logic [55:0] shaped;

    assign multiplicand = elapsed_copy[row * COPIES / DIGITS];
    assign doubled = {1'b0, multiplicand, 1'b0};

    for (genvar bit_index = 0; bit_index < 33; bit_index++) begin : select
      localparam int HALF_INDEX = bit_index / HALF;

      assign magnitude[bit_index] = (digit_one[HALF_INDEX][row] & doubled[bit_index + 1])
                                  | (digit_two[HALF_INDEX][row] & doubled[bit_index]);
      assign selected[bit_index] = magnitude[bit_index] ^ digit_neg[HALF_INDEX][row];
    end

    if (row == 0) begin : first
      assign shaped = {20'd0, ~digit_neg[1][0], digit_neg[1][0], digit_neg[1][0], selected};
    end else if (row == DIGITS - 1) begin : last
      assign shaped = ({23'd0, selected} << (2 * row)) | ({55'd0, digit_neg[0][row - 1]} << (2 * row - 2));
    end else begin : middle
      assign shaped = ({21'd0, 1'b1, ~digit_neg[1][row], selected} << (2 * row))
                    | ({55'd0, digit_neg[0][row - 1]} << (2 * row - 2));
    end

    assign tree[row] = shaped;
  end

  // Reduce with carry-save adders: 13, 9, 6, 4, 3, 2 rows
  localparam int LEVELS = 5;
  localparam int ROWS [0:LEVELS] = '{13, 9, 6, 4, 3, 2};
  localparam int FIRST [0:LEVELS] = '{0, 13, 22, 28, 32, 35};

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

  // Register the two remaining rows, which add up to the product modulo 2**56
  always_ff @(posedge clk) begin
    product_sum <= tree[FIRST[LEVELS]];
    product_carry <= tree[FIRST[LEVELS] + 1];
  end

endmodule
