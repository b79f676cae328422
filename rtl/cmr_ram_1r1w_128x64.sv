// Two-port counter memory wrapper

module cmr_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        test_active,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [6:0]  test_address,
  input  logic        test_pattern,
  input  logic        test_compare,
  input  logic        test_expect,
  input  logic        test_clear,
  output logic        test_fail
);

  logic       bus_active;
  logic       bus_read;
  logic       bus_write;
  logic [6:0] bus_address;
  logic       bus_pattern;
  logic       bus_compare;
  logic       bus_expect;
  logic       bus_clear;

  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        mismatch;

  // Register the test bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_active <= 1'b0;
      bus_compare <= 1'b0;
      bus_clear <= 1'b0;
    end else begin
      bus_active <= test_active;
      bus_compare <= test_compare;
      bus_clear <= test_clear;
    end
  end

  always_ff @(posedge clk) begin
    bus_read <= test_read;
    bus_write <= test_write;
    bus_address <= test_address;
    bus_pattern <= test_pattern;
    bus_expect <= test_expect;
  end

  // Select function or test access
  assign ram_read_enable = bus_active ? bus_read : read_enable;
  assign ram_read_address = bus_active ? bus_address : read_address;
  assign ram_write_enable = bus_active ? bus_write : write_enable;
  assign ram_write_address = bus_active ? bus_address : write_address;
  assign ram_write_data = bus_active ? {64{bus_pattern}} : write_data;

  fakeregfile_128x64 u_ram (
    .rclk     (clk),
    .ren_in   (ram_read_enable),
    .raddr_in (ram_read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (ram_write_enable),
    .waddr_in (ram_write_address),
    .wdata_in (ram_write_data),
    .wmask_in ({64{1'b1}})
  );

  // Compare and hold the failure
  assign mismatch = bus_compare && (read_data != {64{bus_expect}});

  always_ff @(posedge clk) begin
    if (rst) begin
      test_fail <= 1'b0;
    end else begin
      test_fail <= (test_fail && !bus_clear) || mismatch;
    end
  end

  // Check that no edge reads the row it writes, because the memory leaves that read undefined
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ram_read_enable && ram_write_enable && ram_read_address == ram_write_address));
    end
  end

endmodule
