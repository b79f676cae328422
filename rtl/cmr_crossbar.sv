// Hit crossbar and conflict counters

module cmr_crossbar #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [3:0]          s1_hit,
  input  logic [15:0]         s1_lane,
  input  logic [31:0]         s1_base,
  input  logic [31:0]         s1_offset,
  input  logic [13:0]         s1_length,
  output logic [LANES-1:0]    lane_busy,
  output logic [LANES-1:0]    upd_valid,
  output logic [8*LANES-1:0]  upd_row,
  output logic [3*LANES-1:0]  upd_packets,
  output logic [16*LANES-1:0] upd_bytes,
  input  logic [3:0]          status_lane,
  input  logic                status_clear,
  output logic [15:0]         status_conflicts
);

  logic [7:0]  row [4];
  logic        same_row [4][4];
  logic [15:0] length_times [1:4];
  logic [15:0] conflicts [LANES];

  // Form each slot's row
  for (genvar slot = 0; slot < 4; slot++) begin : g_row
    assign row[slot] = s1_base[8*slot +: 8] + s1_offset[8*slot +: 8];
  end

  // Compare rows of every slot pair
  for (genvar low = 0; low < 4; low++) begin : g_pair_low
    for (genvar high = 0; high < 4; high++) begin : g_pair_high
      if (low < high) begin : g_compare
        assign same_row[low][high] = row[low] == row[high];
      end else begin : g_unused
        assign same_row[low][high] = 1'b0;
      end
    end
  end

  // Multiply the length by one to four
  assign length_times[1] = {2'b00, s1_length};
  assign length_times[2] = {1'b0, s1_length, 1'b0};
  assign length_times[3] = length_times[1] + length_times[2];
  assign length_times[4] = {s1_length, 2'b00};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  member;
    logic [3:0]  first;
    logic [3:0]  counted;
    logic [2:0]  count;
    logic [1:0]  dropped;
    logic [7:0]  selected_row;
    logic [15:0] bytes;

    logic        s2_valid;
    logic [7:0]  s2_row;
    logic [2:0]  s2_packets;
    logic [15:0] s2_bytes;
    logic [1:0]  s2_dropped;
    logic [16:0] conflict_sum;

    // Find the slots that hit this lane
    for (genvar slot = 0; slot < 4; slot++) begin : g_member
      assign member[slot] = s1_hit[slot] && s1_lane[4*slot +: 4] == 4'(lane);
    end

    // Keep the lowest slot and every slot on its row
    assign first[0] = member[0];
    assign first[1] = member[1] && !member[0];
    assign first[2] = member[2] && !member[1] && !member[0];
    assign first[3] = member[3] && !member[2] && !member[1] && !member[0];

    assign counted[0] = first[0];
    assign counted[1] = member[1] && (first[1] || (first[0] && same_row[0][1]));
    assign counted[2] = member[2] && (first[2] || (first[0] && same_row[0][2]) || (first[1] && same_row[1][2]));
    assign counted[3] = member[3] && (first[3] || (first[0] && same_row[0][3]) || (first[1] && same_row[1][3]) || (first[2] && same_row[2][3]));

    assign count = 3'(counted[0]) + 3'(counted[1]) + 3'(counted[2]) + 3'(counted[3]);
    assign dropped = 2'(member[0] && !counted[0]) + 2'(member[1] && !counted[1]) + 2'(member[2] && !counted[2]) + 2'(member[3] && !counted[3]);

    always_comb begin
      selected_row = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (first[slot]) begin
          selected_row = row[slot];
        end
      end
    end

    always_comb begin
      case (count)
        3'd2:    bytes = length_times[2];
        3'd3:    bytes = length_times[3];
        3'd4:    bytes = length_times[4];
        default: bytes = length_times[1];
      endcase
    end

    // Register the lane update in the west band
    always_ff @(posedge clk) begin
      if (rst) begin
        s2_valid <= 1'b0;
      end else begin
        s2_valid <= |member;
      end
    end

    always_ff @(posedge clk) begin
      s2_row <= selected_row;
      s2_packets <= count;
      s2_bytes <= bytes;
      s2_dropped <= dropped;
    end

    // Register the same update again at the lane
    always_ff @(posedge clk) begin
      if (rst) begin
        upd_valid[lane] <= 1'b0;
      end else begin
        upd_valid[lane] <= s2_valid;
      end
    end

    always_ff @(posedge clk) begin
      upd_row[8*lane +: 8] <= s2_row;
      upd_packets[3*lane +: 3] <= s2_packets;
      upd_bytes[16*lane +: 16] <= s2_bytes;
    end

    assign lane_busy[lane] = s2_valid || |member;

    // Count dropped hits, saturating at all ones
    assign conflict_sum = {1'b0, conflicts[lane]} + 17'(s2_dropped);

    always_ff @(posedge clk) begin
      if (rst) begin
        conflicts[lane] <= '0;
      end else if (status_clear && status_lane == 4'(lane)) begin
        conflicts[lane] <= 16'(s2_dropped);
      end else if (conflict_sum[16]) begin
        conflicts[lane] <= 16'hffff;
      end else begin
        conflicts[lane] <= conflict_sum[15:0];
      end
    end
  end

  // Read the addressed conflict counter
  always_comb begin
    status_conflicts = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (status_lane == 4'(lane)) begin
        status_conflicts = conflicts[lane];
      end
    end
  end

endmodule
