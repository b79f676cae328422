// Counter lane

module cmr_counter_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,
  input  logic        lane_mapped,
  input  logic        lane_busy,
  input  logic        upd_valid,
  input  logic [7:0]  upd_row,
  input  logic [2:0]  upd_packets,
  input  logic [15:0] upd_bytes,
  input  logic        access_valid,
  input  logic [1:0]  access_kind,
  input  logic [7:0]  access_row,
  output logic        access_take,
  output logic        access_done,
  output logic [63:0] access_data,
  input  logic [6:0]  clear_row,
  input  logic        test_active,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [6:0]  test_address,
  input  logic        test_pattern,
  input  logic        test_compare,
  input  logic        test_expect,
  input  logic        test_clear,
  output logic [1:0]  test_fail
);

  logic lane_clk;
  logic lane_clock_enable;
  logic test_tail;
  logic test_hold;

  // Window entries, R and A of each bank
  logic        r_valid [2];
  logic [6:0]  r_row [2];
  logic [2:0]  r_packets [2];
  logic [15:0] r_bytes [2];
  logic [1:0]  r_kind [2];

  logic        a_valid [2];
  logic [6:0]  a_row [2];
  logic [3:0]  a_packets [2];
  logic [16:0] a_bytes [2];
  logic [1:0]  a_kind [2];
  logic [63:0] a_data [2];

  // Match results of the update in H
  logic update_merge [2];
  logic update_late [2];
  logic update_allocate [2];

  logic access_in_window [2];
  logic access_blocked [2];
  logic access_alone [2];
  logic access_share [2];
  logic access_bank;

  // Keep the clock one cycle past the memory test, so that the wrappers
  // register test_active low before the gate closes.
  always_ff @(posedge clk) begin
    if (rst) begin
      test_tail <= 1'b0;
    end else begin
      test_tail <= test_active;
    end
  end

  assign test_hold = test_active || test_tail;

  // Gate the lane clock
  assign lane_clock_enable = lane_mapped || lane_busy || upd_valid || r_valid[0] || r_valid[1] || a_valid[0] || a_valid[1] || access_valid || rst || test_hold;

  cmr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (lane_clock_enable),
    .test_enable(scan_enable),
    .gated_clk  (lane_clk)
  );

  // Decide the access for its bank
  assign access_bank = access_row[7];
  assign access_take = access_valid && !rst && !test_hold && !access_blocked[access_bank];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        update_in_bank;
    logic        hit_r;
    logic        hit_a;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    logic [5:0]  packet_low;
    logic [5:0]  packet_low_late;
    logic [22:0] packet_high_next;
    logic [18:0] byte_low;
    logic [18:0] byte_low_late;
    logic [17:0] byte_high_next;
    logic [63:0] kept;
    logic [63:0] kept_late;
    logic [63:0] cleared;
    logic [63:0] cleared_late;
    logic [63:0] sum;

    // Match the update against R and A, which never hold the same row
    assign update_in_bank = upd_valid && upd_row[7] == 1'(bank);
    assign hit_r = r_valid[bank] && r_row[bank] == upd_row[6:0];
    assign hit_a = a_valid[bank] && a_row[bank] == upd_row[6:0];
    assign update_merge[bank] = update_in_bank && hit_r;
    assign update_late[bank] = update_in_bank && hit_a;
    assign update_allocate[bank] = update_in_bank && !hit_r && !hit_a;

    // Hold off an access whose row is in flight or whose read port is taken
    assign access_in_window[bank] = (r_valid[bank] && r_row[bank] == access_row[6:0]) || (a_valid[bank] && a_row[bank] == access_row[6:0]);
    assign access_blocked[bank] = access_in_window[bank] || (update_allocate[bank] && upd_row[6:0] != access_row[6:0]);
    assign access_alone[bank] = access_take && access_bank == 1'(bank) && !update_allocate[bank];
    assign access_share[bank] = access_take && access_bank == 1'(bank) && update_allocate[bank];

    // Read the allocated row at the end of H
    assign read_enable = !rst && (update_allocate[bank] || access_alone[bank]);
    assign read_address = update_allocate[bank] ? upd_row[6:0] : access_row[6:0];

    // Allocate R and move R to A
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        r_valid[bank] <= 1'b0;
        a_valid[bank] <= 1'b0;
      end else begin
        r_valid[bank] <= update_allocate[bank] || access_alone[bank];
        a_valid[bank] <= r_valid[bank];
      end
    end

    always_ff @(posedge lane_clk) begin
      r_row[bank] <= read_address;
      r_packets[bank] <= update_allocate[bank] ? upd_packets : 3'd0;
      r_bytes[bank] <= update_allocate[bank] ? upd_bytes : 16'd0;
      r_kind[bank] <= (access_alone[bank] || access_share[bank]) ? access_kind : 2'd0;
      a_row[bank] <= r_row[bank];
      a_packets[bank] <= update_merge[bank] ? 4'(r_packets[bank]) + 4'(upd_packets) : 4'(r_packets[bank]);
      a_bytes[bank] <= update_merge[bank] ? 17'(r_bytes[bank]) + 17'(upd_bytes) : 17'(r_bytes[bank]);
      a_kind[bank] <= r_kind[bank];
      a_data[bank] <= read_data;
    end

    // Add the deltas into the low part of each field only. The high part is
    // the read data or its increment, picked by the low carry, so that the
    // carry chain spans 19 bits instead of 36. Every field wraps on its own.
    assign packet_low = {1'b0, a_data[bank][40:36]} + 6'(a_packets[bank]);
    assign packet_low_late = {1'b0, a_data[bank][40:36]} + 6'(a_packets[bank]) + 6'(upd_packets);
    assign packet_high_next = a_data[bank][63:41] + 23'd1;
    assign byte_low = {1'b0, a_data[bank][17:0]} + 19'(a_bytes[bank]);
    assign byte_low_late = {1'b0, a_data[bank][17:0]} + 19'(a_bytes[bank]) + 19'(upd_bytes);
    assign byte_high_next = a_data[bank][35:18] + 18'd1;

    assign kept = {packet_low[5] ? packet_high_next : a_data[bank][63:41], packet_low[4:0], byte_low[18] ? byte_high_next : a_data[bank][35:18], byte_low[17:0]};
    assign kept_late = {packet_low_late[5] ? packet_high_next : a_data[bank][63:41], packet_low_late[4:0], byte_low_late[18] ? byte_high_next : a_data[bank][35:18], byte_low_late[17:0]};

    // Start a cleared counter from the deltas alone
    assign cleared = {28'(a_packets[bank]), 36'(a_bytes[bank])};
    assign cleared_late = {28'(a_packets[bank]) + 28'(upd_packets), 36'(a_bytes[bank]) + 36'(upd_bytes)};

    // Select the sum after the adders, because the late match and the clear
    // would otherwise add their delay and fan-out in front of the carry chain.
    assign sum = a_kind[bank][1] ? (update_late[bank] ? cleared_late : cleared) : (update_late[bank] ? kept_late : kept);

    // Write A, or zero the swept row during reset
    assign write_enable = rst || a_valid[bank];
    assign write_address = rst ? clear_row : a_row[bank];
    assign write_data = rst ? 64'd0 : sum;

    // Check that R and A never hold one row, which the late match relies on
    always_ff @(posedge lane_clk) begin
      if (!rst) begin
        assert (!(r_valid[bank] && a_valid[bank] && r_row[bank] == a_row[bank]));
      end
    end

    cmr_ram_1r1w_128x64 u_ram (
      .clk          (lane_clk),
      .rst          (rst),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .test_active  (test_active),
      .test_read    (test_read),
      .test_write   (test_write),
      .test_address (test_address),
      .test_pattern (test_pattern),
      .test_compare (test_compare),
      .test_expect  (test_expect),
      .test_clear   (test_clear),
      .test_fail    (test_fail[bank])
    );
  end

  // Return the access from A
  assign access_done = (a_valid[0] && a_kind[0] != 2'd0) || (a_valid[1] && a_kind[1] != 2'd0);
  assign access_data = (a_valid[0] && a_kind[0] != 2'd0) ? a_data[0] : a_data[1];

endmodule
