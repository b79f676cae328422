// Packet input register

module cmr_packet_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        accept,
  input  logic        pkt_valid,
  input  logic [3:0]  pkt_hit_valid,
  input  logic [15:0] pkt_hit_table,
  input  logic [63:0] pkt_hit_index,
  input  logic [1:0]  pkt_meter_valid,
  input  logic [13:0] pkt_meter_index,
  input  logic [13:0] pkt_length,
  input  logic [1:0]  pkt_color,
  input  logic [9:0]  pkt_tag,
  output logic        s0_valid,
  output logic [3:0]  s0_hit_valid,
  output logic [15:0] s0_hit_table,
  output logic [63:0] s0_hit_index,
  output logic [1:0]  s0_meter_valid,
  output logic [13:0] s0_meter_index,
  output logic [13:0] s0_length,
  output logic [1:0]  s0_color,
  output logic [9:0]  s0_tag
);

  // Register the packet valid
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= pkt_valid && accept;
    end
  end

  // Register the packet fields
  always_ff @(posedge clk) begin
    s0_hit_valid <= pkt_hit_valid;
    s0_hit_table <= pkt_hit_table;
    s0_hit_index <= pkt_hit_index;
    s0_meter_valid <= pkt_meter_valid;
    s0_meter_index <= pkt_meter_index;
    s0_length <= pkt_length;
    s0_color <= pkt_color;
    s0_tag <= pkt_tag;
  end

endmodule
