// Test access port update bench

`timescale 1ns/1ps

module cmr_tap_tb;

  localparam logic [31:0] IDCODE = 32'h20C3_A001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b0101;
  localparam int READY_BOUND = 6;
  localparam int HOLD_CYCLES = 100;
  localparam int FALL_LIMIT = 200;
  localparam int CORE_RELEASE = 130;
  localparam int RESET_CYCLES = 8;
  localparam real WATCHDOG_NS = 20000.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pkt_valid = 1'b0;
  logic [3:0] pkt_hit_valid = '0;
  logic [15:0] pkt_hit_table = '0;
  logic [63:0] pkt_hit_index = '0;
  logic [1:0] pkt_meter_valid = '0;
  logic [13:0] pkt_meter_index = '0;
  logic [13:0] pkt_length = '0;
  logic [1:0] pkt_color = '0;
  logic [9:0] pkt_tag = '0;
  logic cfg_in_valid = 1'b0;
  logic [63:0] cfg_in_data = '0;
  logic cfg_in_last = 1'b0;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [63:0] cfg_out_data;
  logic cfg_out_last;
  logic cfg_out_ready = 1'b1;
  logic color_valid;
  logic [3:0] color_value;
  logic [9:0] color_tag;
  logic tb_clk = 1'b0;
  logic tb_rst_n = 1'b1;
  logic tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b1;
  logic tap_tdo;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hogfish_cmr dut (.*);

  real period_ns = 0.709;
  real clk_high_ns = 0.354;
  bit tck_running = 1'b1;
  int errors = 0;

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR [%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("cmr_tap_tb failed with %0d errors", errors);
    end
    $finish;
  endtask

  // Clocks
  // Split the clk period into a high and a low phase on the 1 ps grid, so that
  // 0.709 ns stays exact. tck stops only after a falling edge.
  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  initial begin
    #1.234;
    forever #2.0 tb_clk = ~tb_clk;
  end

  initial begin
    #3.333;
    forever begin
      if (tck_running || tck)
        tck = ~tck;
      #10.0;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Count rising clk edges until cfg_in_ready reads level at a falling edge;
  // edges is -1 when it has not after limit edges
  task automatic wait_ready(input bit level, input int limit, output int edges);
    edges = -1;
    for (int edge_count = 1; edge_count <= limit; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (cfg_in_ready === level) begin
        edges = edge_count;
        return;
      end
    end
  endtask

  // Test access port
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Shift length bits from Run-Test/Idle and stop in Update-xR
  task automatic tap_scan_to_update(input bit instruction, input int length, input logic [31:0] data_in,
                                    output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    bit tdo;
    tap_scan_to_update(instruction, length, data_in, data_out);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Load an instruction; the register shifts out its capture value 0001
  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register shifted out %b, expected 0001", captured[3:0]));
  endtask

  initial begin
    int edges;
    int held;
    bit tdo;
    logic [31:0] value;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    note($sformatf("clk period %0.3f ns, tb_clk 4 ns, tck 20 ns", period_ns));

    // Assert every reset before the clocks start
    #0.1;
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    tap_trst_n = 1'b0;

    // Hold every reset past its minimum length with its clock running
    fork
      begin
        repeat (4) @(posedge tb_clk);
        #1.0;
        tb_rst_n = 1'b1;
      end
      begin
        @(posedge tck);
        @(negedge tck);
        tap_trst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_ready(1'b1, CORE_RELEASE + READY_BOUND, edges);
        if (edges < 0)
          fail($sformatf("cfg_in_ready still low %0d clk edges after rst_n rose", CORE_RELEASE + READY_BOUND));
        else
          note($sformatf("core out of reset, cfg_in_ready high at clk edge %0d after rst_n rose", edges));
      end
    join

    // Leave Test-Logic-Reset after the two edges of the port's synchronizer
    repeat (2)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // Read IDCODE, selected by the port reset
    tap_scan(1'b0, 32, 32'h0, value);
    if (value !== IDCODE)
      fail($sformatf("IDCODE shifted out %h, expected %h", value, IDCODE));
    else
      note($sformatf("IDCODE reads %h", value));

    // Select MBIST_CTRL
    tap_instruction(INSTRUCTION_MBIST_CTRL);
    note("MBIST_CTRL selected");

    // Shift start = 1 and enter Update-DR
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);

    // Stop tck after its falling edge in Update-DR
    tck_running = 1'b0;
    @(negedge tck);
    note("tck fell in Update-DR and is held low");

    // Check that the memory test starts with tck held low
    wait_ready(1'b0, FALL_LIMIT, edges);
    if (edges < 0) begin
      fail($sformatf("cfg_in_ready still high %0d clk cycles after tck fell in Update-DR, so start was not updated on that edge",
                     FALL_LIMIT));
    end else if (edges > READY_BOUND) begin
      fail($sformatf("cfg_in_ready fell at clk edge %0d after tck fell in Update-DR, expected %0d at most",
                     edges, READY_BOUND));
    end else begin
      note($sformatf("cfg_in_ready fell at clk edge %0d after tck fell in Update-DR", edges));
      for (held = 0; held < HOLD_CYCLES; held++) begin
        @(negedge clk);
        if (cfg_in_ready !== 1'b0 || tck !== 1'b0)
          break;
      end
      if (held < HOLD_CYCLES)
        fail($sformatf("cfg_in_ready rose %0d cycles into the hold with tck low", held));
      else
        note($sformatf("cfg_in_ready stayed low for %0d cycles with tck low", HOLD_CYCLES));
    end

    // Restart tck; its next rising edge goes to Run-Test/Idle
    tap_tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);

    // Write start = 0; Capture-DR loads the running start
    tap_scan_to_update(1'b0, 1, 32'h0, value);
    if (value[0] !== 1'b1)
      fail($sformatf("MBIST_CTRL captured start %b, expected 1", value[0]));
    fork
      begin
        @(negedge tck);
        wait_ready(1'b1, READY_BOUND, edges);
        if (edges < 0)
          fail($sformatf("cfg_in_ready still low %0d clk edges after tck fell in Update-DR with start = 0",
                         READY_BOUND));
        else
          note($sformatf("start = 0, cfg_in_ready high at clk edge %0d after tck fell in Update-DR", edges));
      end
      tap_step(1'b0, 1'b0, tdo);
    join

    // Read MBIST_STATUS; the abort clears done
    tap_instruction(INSTRUCTION_MBIST_STATUS);
    tap_scan(1'b0, 32, 32'h0, value);
    if (value[0] !== 1'b0)
      fail($sformatf("MBIST_STATUS %h has done set after the abort", value));
    else
      note($sformatf("MBIST_STATUS reads %h", value));

    // Pulse the core reset, which an aborted test needs before traffic
    @(negedge clk);
    rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cfg_in_ready !== 1'b0) begin
        fail("cfg_in_ready high during the core reset");
        break;
      end
    end
    rst_n = 1'b1;
    wait_ready(1'b1, CORE_RELEASE + READY_BOUND, edges);
    if (edges < 0)
      fail($sformatf("cfg_in_ready still low %0d clk edges after the core reset", CORE_RELEASE + READY_BOUND));
    else
      note($sformatf("cfg_in_ready high at clk edge %0d after the core reset", edges));

    finish_run();
  end

endmodule
