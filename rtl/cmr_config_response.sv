// Configuration response words

module cmr_config_response (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_header,
  input  logic [63:0] record_data,
  input  logic        record_has_data,

  output logic        cfg_out_valid,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_last,
  input  logic        cfg_out_ready
);

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic        data_pending_q;
  logic [63:0] data_q;
  logic        advance;
  logic        accept;

  // Take a record only into an empty output register, so that the handshake
  // back to the parser depends on registers here and never on cfg_out_ready.
  assign record_ready = !out_valid_q && !data_pending_q;
  assign accept = record_valid && record_ready;

  // Move on when empty or when the word leaves
  assign advance = !out_valid_q || cfg_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      data_pending_q <= 1'b0;
    end else if (accept) begin
      out_valid_q <= 1'b1;
      data_pending_q <= record_has_data;
    end else if (advance) begin
      out_valid_q <= data_pending_q;
      data_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      out_data_q <= record_header;
      out_last_q <= !record_has_data;
      data_q <= record_data;
    end else if (advance && data_pending_q) begin
      out_data_q <= data_q;
      out_last_q <= 1'b1;
    end
  end

  assign cfg_out_valid = out_valid_q && port_enable;
  assign cfg_out_data = out_data_q;
  assign cfg_out_last = out_last_q;

endmodule
