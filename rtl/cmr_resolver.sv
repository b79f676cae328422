// Hit resolver and logical table

module cmr_resolver #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             s0_valid,
  input  logic [3:0]       s0_hit_valid,
  input  logic [15:0]      s0_hit_table,
  input  logic [63:0]      s0_hit_index,
  input  logic [13:0]      s0_length,
  input  logic             table_write,
  input  logic [3:0]       table_address,
  input  logic [16:0]      table_write_data,
  output logic [16:0]      table_read_data,
  output logic [LANES-1:0] lane_mapped,
  output logic [3:0]       s1_hit,
  output logic [15:0]      s1_lane,
  output logic [31:0]      s1_base,
  output logic [31:0]      s1_offset,
  output logic [13:0]      s1_length
);

  localparam logic [3:0] LANE_LIMIT = 4'(LANES);

  logic [16:0] table_entry [16];

  // Write the table
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < 16; entry++) begin
        table_entry[entry] <= '0;
      end
    end else if (table_write) begin
      table_entry[table_address] <= table_write_data;
    end
  end

  assign table_read_data = table_entry[table_address];

  // Flag lanes that some enabled entry maps to
  always_comb begin
    lane_mapped = '0;
    for (int entry = 0; entry < 16; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (table_entry[entry][16] && table_entry[entry][15:12] == 4'(lane)) begin
          lane_mapped[lane] = 1'b1;
        end
      end
    end
  end

  // Read each slot's entry and shift its index
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [16:0] entry;
    logic [7:0]  offset;
    logic        resolved;

    assign entry = table_entry[s0_hit_table[4*slot +: 4]];
    assign offset = 8'(s0_hit_index[16*slot +: 16] >> entry[11:8]);
    assign resolved = s0_valid && s0_hit_valid[slot] && entry[16] && entry[15:12] < LANE_LIMIT;

    always_ff @(posedge clk) begin
      if (rst) begin
        s1_hit[slot] <= 1'b0;
      end else begin
        s1_hit[slot] <= resolved;
      end
    end

    always_ff @(posedge clk) begin
      s1_lane[4*slot +: 4] <= entry[15:12];
      s1_base[8*slot +: 8] <= entry[7:0];
      s1_offset[8*slot +: 8] <= offset;
    end
  end

  always_ff @(posedge clk) begin
    s1_length <= s0_length;
  end

endmodule
