// Meter lane
module cmr_meter_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        s0_valid,
  input  logic        s0_meter_valid,
  input  logic [6:0]  s0_meter_index,
  input  logic [13:0] s0_length,
  input  logic [1:0]  s0_color,
  input  logic [47:0] now,
  input  logic        profile_valid,
  input  logic [6:0]  profile_index,
  input  logic        profile_aware,
  input  logic [23:0] profile_cir,
  input  logic [23:0] profile_pir,
  input  logic [19:0] profile_cbs,
  input  logic [19:0] profile_pbs,
  output logic        profile_take,
  output logic [1:0]  m8_color,
  input  logic [6:0]  clear_row,
  input  logic        test_active,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [6:0]  test_address,
  input  logic        test_pattern,
  input  logic        test_compare,
  input  logic        test_expect,
  input  logic        test_clear,
  output logic [3:0]  test_fail
);

  localparam logic [1:0] GREEN = 2'd0;
  localparam logic [1:0] YELLOW = 2'd1;
  localparam logic [1:0] RED = 2'd2;

  // M1 repeater
  logic        m1_valid;
  logic [6:0]  m1_index;
  logic [13:0] m1_length;
  logic [1:0]  m1_color;

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= s0_valid & s0_meter_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_index <= s0_meter_index;
    m1_length <= s0_length;
    m1_color <= s0_color;
  end

  // M2 memory reads
  logic        m2_valid;
  logic [6:0]  m2_index;
  logic [13:0] m2_length;
  logic [1:0]  m2_color;

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_index <= m1_index;
    m2_length <= m1_length;
    m2_color <= m1_color;
  end

  // Take a profile write only while the profile memories have no read
  assign profile_take = profile_valid & ~m1_valid & ~rst & ~test_active;

  // Skip the state reads when M8 writes that row at the same edge. The macro
  // leaves such a read undefined, and the history holds the state anyway.
  logic       m7_valid;
  logic [6:0] m7_index;
  logic       state_read;

  assign state_read = m1_valid & ~rst & ~(m7_valid & (m7_index == m1_index));

  logic        profile_enable;
  logic        profile_write;
  logic [6:0]  profile_address;
  logic [63:0] rates_write_data;
  logic [63:0] bursts_write_data;

  assign profile_write = profile_take | rst;
  assign profile_enable = m1_valid | profile_write;
  assign profile_address = rst ? clear_row : (m1_valid ? m1_index : profile_index);
  assign rates_write_data = rst ? 64'd0 : {16'd0, profile_cir, profile_pir};
  assign bursts_write_data = rst ? 64'd0 : {23'd0, profile_aware, profile_cbs, profile_pbs};

  logic        state_write;
  logic [6:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] last_write_data;
  logic [63:0] state_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] last_read_data;
  logic [63:0] rates_read_data;
  logic [63:0] bursts_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  cmr_ram_1r1w_128x64 u_state (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (state_read),
    .read_address  (m1_index),
    .read_data     (state_read_data),
    .write_enable  (state_write),
    .write_address (state_address),
    .write_data    (state_write_data),
    .test_active   (test_active),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_address  (test_address),
    .test_pattern  (test_pattern),
    .test_compare  (test_compare),
    .test_expect   (test_expect),
    .test_clear    (test_clear),
    .test_fail     (test_fail[0])
  );

  cmr_ram_1r1w_128x64 u_last (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (state_read),
    .read_address  (m1_index),
    .read_data     (last_read_data),
    .write_enable  (state_write),
    .write_address (state_address),
    .write_data    (last_write_data),
    .test_active   (test_active),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_address  (test_address),
    .test_pattern  (test_pattern),
    .test_compare  (test_compare),
    .test_expect   (test_expect),
    .test_clear    (test_clear),
    .test_fail     (test_fail[1])
  );

  cmr_ram_1rw_128x64 u_rates (
    .clk           (clk),
    .rst           (rst),
    .enable        (profile_enable),
    .write_enable  (profile_write),
    .address       (profile_address),
    .write_data    (rates_write_data),
    .read_data     (rates_read_data),
    .test_active   (test_active),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_address  (test_address),
    .test_pattern  (test_pattern),
    .test_compare  (test_compare),
    .test_expect   (test_expect),
    .test_clear    (test_clear),
    .test_fail     (test_fail[2])
  );

  cmr_ram_1rw_128x64 u_bursts (
    .clk           (clk),
    .rst           (rst),
    .enable        (profile_enable),
    .write_enable  (profile_write),
    .address       (profile_address),
    .write_data    (bursts_write_data),
    .read_data     (bursts_read_data),
    .test_active   (test_active),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_address  (test_address),
    .test_pattern  (test_pattern),
    .test_compare  (test_compare),
    .test_expect   (test_expect),
    .test_clear    (test_clear),
    .test_fail     (test_fail[3])
  );

  // The M8 result registers double as the newest history entry. The base
  // state of each packet is carried from M3 to M6 and replaced whenever that
  // entry holds the same meter, so the youngest older result wins.
  logic        m8_valid;
  logic [6:0]  m8_index;
  logic [2:0]  m8_time;
  logic [31:0] m8_tc;
  logic [31:0] m8_tp;
  logic        history_valid;
  logic [6:0]  history_index;
  logic [2:0]  history_time;

  // M3 read data and time
  logic        m3_valid;
  logic [6:0]  m3_index;
  logic [13:0] m3_length;
  logic [1:0]  m3_color;
  logic [47:0] m3_time;
  logic [63:0] m3_base;
  logic [47:0] m3_last;
  logic [23:0] m3_cir;
  logic [23:0] m3_pir;
  logic [19:0] m3_cbs;
  logic [19:0] m3_pbs;
  logic        m3_aware;

  always_ff @(posedge clk) begin
    if (rst) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    m3_index <= m2_index;
    m3_length <= m2_length;
    m3_color <= m2_color;
    m3_time <= now;
    m3_last <= last_read_data[47:0];
    m3_cir <= rates_read_data[47:24];
    m3_pir <= rates_read_data[23:0];
    m3_aware <= bursts_read_data[40];
    m3_cbs <= bursts_read_data[39:20];
    m3_pbs <= bursts_read_data[19:0];
    if (m8_valid && m8_index == m2_index) begin
      m3_base <= {m8_tc, m8_tp};
    end else begin
      m3_base <= state_read_data;
    end
  end

  // M4 elapsed time
  logic        m4_valid;
  logic [6:0]  m4_index;
  logic [13:0] m4_length;
  logic [1:0]  m4_color;
  logic [47:0] m4_time;
  logic [19:0] m4_cbs;
  logic [19:0] m4_pbs;
  logic        m4_aware;
  logic [63:0] m4_base;
  logic        m4_after_first;
  logic        m4_after_second;

  logic        m5_valid;
  logic [6:0]  m5_index;
  logic [47:0] m5_time;
  logic        m6_valid;
  logic [6:0]  m6_index;
  logic [47:0] m6_time;
  logic [47:0] m7_time;

  // Find the youngest of the six packets ahead with the same meter
  logic [5:0] ahead_match;
  logic [2:0] ahead_time;
  logic [2:0] ahead_elapsed;
  logic [47:0] since_last;
  logic [31:0] stored_elapsed;
  logic [31:0] elapsed;

  assign ahead_match[0] = m4_valid & (m4_index == m3_index);
  assign ahead_match[1] = m5_valid & (m5_index == m3_index);
  assign ahead_match[2] = m6_valid & (m6_index == m3_index);
  assign ahead_match[3] = m7_valid & (m7_index == m3_index);
  assign ahead_match[4] = m8_valid & (m8_index == m3_index);
  assign ahead_match[5] = history_valid & (history_index == m3_index);

  always_comb begin
    if (ahead_match[0]) begin
      ahead_time = m4_time[2:0];
    end else if (ahead_match[1]) begin
      ahead_time = m5_time[2:0];
    end else if (ahead_match[2]) begin
      ahead_time = m6_time[2:0];
    end else if (ahead_match[3]) begin
      ahead_time = m7_time[2:0];
    end else if (ahead_match[4]) begin
      ahead_time = m8_time;
    end else begin
      ahead_time = history_time;
    end
  end

  // Take the short difference modulo 8, because now advances at most once in
  // two cycles and the window spans six
  assign ahead_elapsed = m3_time[2:0] - ahead_time;

  // Clamp the stored difference to 32 bits
  assign since_last = m3_time - m3_last;
  assign stored_elapsed = (|since_last[47:32]) ? 32'hFFFF_FFFF : since_last[31:0];
  assign elapsed = (|ahead_match) ? {29'd0, ahead_elapsed} : stored_elapsed;

  always_ff @(posedge clk) begin
    if (rst) begin
      m4_valid <= 1'b0;
    end else begin
      m4_valid <= m3_valid;
    end
  end

  always_ff @(posedge clk) begin
    m4_index <= m3_index;
    m4_length <= m3_length;
    m4_color <= m3_color;
    m4_time <= m3_time;
    m4_cbs <= m3_cbs;
    m4_pbs <= m3_pbs;
    m4_aware <= m3_aware;
    m4_after_first <= ahead_match[0];
    m4_after_second <= ahead_match[1] & ~ahead_match[0];
    m4_base <= ahead_match[4] ? {m8_tc, m8_tp} : m3_base;
  end

  // M5 products in carry-save form. Each multiplier registers its own
  // rate digits and elapsed copies at e4.
  logic [13:0] m5_length;
  logic [1:0]  m5_color;
  logic [19:0] m5_cbs;
  logic [19:0] m5_pbs;
  logic        m5_aware;
  logic [63:0] m5_base;
  logic        m5_after_first;
  logic        m5_after_second;
  logic [55:0] m5_tc_sum;
  logic [55:0] m5_tc_carry;
  logic [55:0] m5_tp_sum;
  logic [55:0] m5_tp_carry;
  logic [19:0] m5_minus_taken;
  logic [20:0] m5_cbs_taken;
  logic [20:0] m5_pbs_taken;
  logic [14:0] m5_length_taken;

  // Add the previous packet's length to the burst and length operands one
  // stage early, so M6 has one carry-save level before each adder
  logic [13:0] ahead_length;

  assign ahead_length = m4_after_first ? m5_length : 14'd0;

  cmr_meter_multiplier u_committed (
    .clk           (clk),
    .rate          (m3_cir),
    .elapsed       (elapsed),
    .product_sum   (m5_tc_sum),
    .product_carry (m5_tc_carry)
  );

  cmr_meter_multiplier u_peak (
    .clk           (clk),
    .rate          (m3_pir),
    .elapsed       (elapsed),
    .product_sum   (m5_tp_sum),
    .product_carry (m5_tp_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m5_valid <= 1'b0;
    end else begin
      m5_valid <= m4_valid;
    end
  end

  always_ff @(posedge clk) begin
    m5_index <= m4_index;
    m5_length <= m4_length;
    m5_color <= m4_color;
    m5_time <= m4_time;
    m5_cbs <= m4_cbs;
    m5_pbs <= m4_pbs;
    m5_aware <= m4_aware;
    m5_after_first <= m4_after_first;
    m5_after_second <= m4_after_second;
    m5_minus_taken <= 20'd0 - {6'd0, ahead_length};
    m5_cbs_taken <= {1'b0, m4_cbs} + {7'd0, ahead_length};
    m5_pbs_taken <= {1'b0, m4_pbs} + {7'd0, ahead_length};
    m5_length_taken <= {1'b0, m4_length} + {1'b0, ahead_length};
    if (m8_valid && m8_index == m4_index) begin
      m5_base <= {m8_tc, m8_tp};
    end else begin
      m5_base <= m4_base;
    end
  end

  // M6 refill and thresholds
  //
  // K is the refill, less the previous packet's length when that packet is
  // for the same meter and took from the bucket (the take variant). For a base
  // X, the bucket is X + K clamped to the burst, and it is short of the length
  // when X + K < B. M6 prepares burst - K and B - K, so M7 needs one adder and
  // two compares in parallel. Every value is 34 bits, two's complement.
  //
  // M7 selects its base by one-hot codes registered here, one set for each
  // bucket, to keep the select off the flags' fan-out.
  logic [13:0] m6_length;
  logic [1:0]  m6_color;
  logic [19:0] m6_cbs;
  logic [19:0] m6_pbs;
  logic        m6_aware;
  logic [63:0] m6_base;
  logic        m6_after_first;

  logic [2:0]  m6_tc_select;
  logic [2:0]  m6_tp_select;
  logic [2:0]  select_next;

  assign select_next = {m5_after_first, m5_after_second, ~m5_after_first & ~m5_after_second};

  logic        tc_saturated;
  logic [31:0] tc_refill_keep;
  logic [31:0] tc_refill_take;
  logic [33:0] tc_room_keep;
  logic [33:0] tc_room_take;
  logic [33:0] tc_need_keep;
  logic [33:0] tc_need_take;
  logic        tc_burst_below;

  cmr_meter_threshold u_committed_threshold (
    .product_sum     (m5_tc_sum),
    .product_carry   (m5_tc_carry),
    .burst           (m5_cbs),
    .burst_taken     (m5_cbs_taken),
    .length          (m5_length),
    .length_taken    (m5_length_taken),
    .minus_taken     (m5_minus_taken),
    .saturated       (tc_saturated),
    .refill_keep     (tc_refill_keep),
    .refill_take     (tc_refill_take),
    .room_keep       (tc_room_keep),
    .room_take       (tc_room_take),
    .need_keep       (tc_need_keep),
    .need_take       (tc_need_take),
    .burst_below     (tc_burst_below)
  );

  logic        tp_saturated;
  logic [31:0] tp_refill_keep;
  logic [31:0] tp_refill_take;
  logic [33:0] tp_room_keep;
  logic [33:0] tp_room_take;
  logic [33:0] tp_need_keep;
  logic [33:0] tp_need_take;
  logic        tp_burst_below;

  cmr_meter_threshold u_peak_threshold (
    .product_sum     (m5_tp_sum),
    .product_carry   (m5_tp_carry),
    .burst           (m5_pbs),
    .burst_taken     (m5_pbs_taken),
    .length          (m5_length),
    .length_taken    (m5_length_taken),
    .minus_taken     (m5_minus_taken),
    .saturated       (tp_saturated),
    .refill_keep     (tp_refill_keep),
    .refill_take     (tp_refill_take),
    .room_keep       (tp_room_keep),
    .room_take       (tp_room_take),
    .need_keep       (tp_need_keep),
    .need_take       (tp_need_take),
    .burst_below     (tp_burst_below)
  );

  logic        m6_tc_saturated;
  logic [31:0] m6_tc_refill_keep;
  logic [31:0] m6_tc_refill_take;
  logic [33:0] m6_tc_room_keep;
  logic [33:0] m6_tc_room_take;
  logic [33:0] m6_tc_need_keep;
  logic [33:0] m6_tc_need_take;
  logic        m6_tc_burst_below;
  logic        m6_tp_saturated;
  logic [31:0] m6_tp_refill_keep;
  logic [31:0] m6_tp_refill_take;
  logic [33:0] m6_tp_room_keep;
  logic [33:0] m6_tp_room_take;
  logic [33:0] m6_tp_need_keep;
  logic [33:0] m6_tp_need_take;
  logic        m6_tp_burst_below;

  always_ff @(posedge clk) begin
    if (rst) begin
      m6_valid <= 1'b0;
    end else begin
      m6_valid <= m5_valid;
    end
  end

  always_ff @(posedge clk) begin
    m6_index <= m5_index;
    m6_length <= m5_length;
    m6_color <= m5_color;
    m6_time <= m5_time;
    m6_cbs <= m5_cbs;
    m6_pbs <= m5_pbs;
    m6_aware <= m5_aware;
    m6_after_first <= m5_after_first;
    m6_tc_select <= select_next;
    m6_tp_select <= select_next;
    if (m8_valid && m8_index == m5_index) begin
      m6_base <= {m8_tc, m8_tp};
    end else begin
      m6_base <= m5_base;
    end
    m6_tc_saturated <= tc_saturated;
    m6_tc_refill_keep <= tc_refill_keep;
    m6_tc_refill_take <= tc_refill_take;
    m6_tc_room_keep <= tc_room_keep;
    m6_tc_room_take <= tc_room_take;
    m6_tc_need_keep <= tc_need_keep;
    m6_tc_need_take <= tc_need_take;
    m6_tc_burst_below <= tc_burst_below;
    m6_tp_saturated <= tp_saturated;
    m6_tp_refill_keep <= tp_refill_keep;
    m6_tp_refill_take <= tp_refill_take;
    m6_tp_room_keep <= tp_room_keep;
    m6_tp_room_take <= tp_room_take;
    m6_tp_need_keep <= tp_need_keep;
    m6_tp_need_take <= tp_need_take;
    m6_tp_burst_below <= tp_burst_below;
  end

  // M7 candidates
  //
  // The previous packet decides only in M8, in this same cycle. Its refilled
  // buckets are already known, picked from its M7 candidates by the color the
  // packet before it registered. For each of its outcomes this packet forms
  // the keep variant (no length taken) and the take variant.
  logic [13:0] m7_length;
  logic [1:0]  m7_color;
  logic        m7_aware;
  logic        m7_after_first;
  logic [31:0] m7_tc_keep;
  logic [31:0] m7_tc_take;
  logic [31:0] m7_tp_keep;
  logic [31:0] m7_tp_take;
  logic        m7_tc_keep_below;
  logic        m7_tc_take_below;
  logic        m7_tp_keep_below;
  logic        m7_tp_take_below;

  logic [31:0] tc_base;
  logic [31:0] tp_base;

  logic [1:0]  m8_green;
  logic [1:0]  m8_red;
  logic [31:0] tc_candidate;
  logic [31:0] tp_candidate;
  logic [31:0] tc_other;
  logic [31:0] tp_other;

  // Pick the previous packet's candidate by its color, each half of the word
  // from its own copy of the decoded color
  for (genvar half = 0; half < 2; half++) begin : candidate
    assign tc_candidate[16 * half +: 16] = m8_green[half] ? m7_tc_take[16 * half +: 16] : m7_tc_keep[16 * half +: 16];
    assign tp_candidate[16 * half +: 16] = m8_red[half] ? m7_tp_keep[16 * half +: 16] : m7_tp_take[16 * half +: 16];
  end

  assign tc_other = ({32{m6_tc_select[1]}} & m8_tc) | ({32{m6_tc_select[0]}} & m6_base[63:32]);
  assign tp_other = ({32{m6_tp_select[1]}} & m8_tp) | ({32{m6_tp_select[0]}} & m6_base[31:0]);
  assign tc_base = m6_tc_select[2] ? tc_candidate : tc_other;
  assign tp_base = m6_tp_select[2] ? tp_candidate : tp_other;

  logic [31:0] tc_keep;
  logic [31:0] tc_take;
  logic [31:0] tp_keep;
  logic [31:0] tp_take;
  logic        tc_keep_below;
  logic        tc_take_below;
  logic        tp_keep_below;
  logic        tp_take_below;

  cmr_meter_bucket u_committed_keep (
    .base       (tc_base),
    .saturated  (m6_tc_saturated),
    .refill     (m6_tc_refill_keep),
    .room       (m6_tc_room_keep),
    .need       (m6_tc_need_keep),
    .burst      (m6_cbs),
    .full_below (m6_tc_burst_below),
    .bucket     (tc_keep),
    .below      (tc_keep_below)
  );

  cmr_meter_bucket u_committed_take (
    .base       (tc_base),
    .saturated  (m6_tc_saturated),
    .refill     (m6_tc_refill_take),
    .room       (m6_tc_room_take),
    .need       (m6_tc_need_take),
    .burst      (m6_cbs),
    .full_below (m6_tc_burst_below),
    .bucket     (tc_take),
    .below      (tc_take_below)
  );

  cmr_meter_bucket u_peak_keep (
    .base       (tp_base),
    .saturated  (m6_tp_saturated),
    .refill     (m6_tp_refill_keep),
    .room       (m6_tp_room_keep),
    .need       (m6_tp_need_keep),
    .burst      (m6_pbs),
    .full_below (m6_tp_burst_below),
    .bucket     (tp_keep),
    .below      (tp_keep_below)
  );

  cmr_meter_bucket u_peak_take (
    .base       (tp_base),
    .saturated  (m6_tp_saturated),
    .refill     (m6_tp_refill_take),
    .room       (m6_tp_room_take),
    .need       (m6_tp_need_take),
    .burst      (m6_pbs),
    .full_below (m6_tp_burst_below),
    .bucket     (tp_take),
    .below      (tp_take_below)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m7_valid <= 1'b0;
    end else begin
      m7_valid <= m6_valid;
    end
  end

  always_ff @(posedge clk) begin
    m7_index <= m6_index;
    m7_length <= m6_length;
    m7_color <= m6_color;
    m7_time <= m6_time;
    m7_aware <= m6_aware;
    m7_after_first <= m6_after_first;
    m7_tc_keep <= tc_keep;
    m7_tc_take <= tc_take;
    m7_tp_keep <= tp_keep;
    m7_tp_take <= tp_take;
    m7_tc_keep_below <= tc_keep_below;
    m7_tc_take_below <= tc_take_below;
    m7_tp_keep_below <= tp_keep_below;
    m7_tp_take_below <= tp_take_below;
  end

  // M8 decision
  //
  // m8_color still holds the previous packet's color here, and m8_green and
  // m8_red hold copies of it, decoded, for M7 and M8 to read. Use the color
  // only when that packet was for the same meter, so an unknown color after
  // power-up cannot reach the state memory. Otherwise both variants are equal.
  logic        tc_taken;
  logic        tp_kept;
  logic [31:0] tc_refilled;
  logic [31:0] tp_refilled;
  logic        tc_below;
  logic        tp_below;
  logic        red;
  logic        yellow;
  logic [1:0]  color;
  logic [31:0] tc_next;
  logic [31:0] tp_next;

  assign tc_taken = m7_after_first & m8_green[0];
  assign tp_kept = ~m7_after_first | m8_red[0];
  assign tc_refilled = tc_taken ? m7_tc_take : m7_tc_keep;
  assign tc_below = tc_taken ? m7_tc_take_below : m7_tc_keep_below;
  assign tp_refilled = tp_kept ? m7_tp_keep : m7_tp_take;
  assign tp_below = tp_kept ? m7_tp_keep_below : m7_tp_take_below;

  assign red = (m7_aware & m7_color[1]) | tp_below;
  assign yellow = ~red & ((m7_aware & (m7_color == YELLOW)) | tc_below);

  always_comb begin
    if (!m7_valid) begin
      color = m7_color;
    end else if (red) begin
      color = RED;
    end else if (yellow) begin
      color = YELLOW;
    end else begin
      color = GREEN;
    end
  end

  assign tc_next = (red | yellow) ? tc_refilled : tc_refilled - {6'd0, m7_length, 12'd0};
  assign tp_next = red ? tp_refilled : tp_refilled - {6'd0, m7_length, 12'd0};

  // Write the state, or zero at the clear row during reset
  assign state_write = m7_valid | rst;
  assign state_address = rst ? clear_row : m7_index;
  assign state_write_data = rst ? 64'd0 : {tc_next, tp_next};
  assign last_write_data = rst ? 64'd0 : {16'd0, m7_time};

  always_ff @(posedge clk) begin
    if (rst) begin
      m8_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      m8_valid <= m7_valid;
      history_valid <= m8_valid;
    end
  end

  always_ff @(posedge clk) begin
    m8_color <= color;
    m8_green <= {2{color == GREEN}};
    m8_red <= {2{color[1]}};
    m8_index <= m7_index;
    m8_time <= m7_time[2:0];
    m8_tc <= tc_next;
    m8_tp <= tp_next;
    history_index <= m8_index;
    history_time <= m8_time;
  end

endmodule
