// Simulation model of the 128x64 single-port memory

module fakeram7_128x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input         clk;
  input         ce_in;
  input         we_in;
  input  [6:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;

  reg [63:0] rd_out;
  reg [63:0] mem [0:127];

  // Write, or read and hold until the next read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
