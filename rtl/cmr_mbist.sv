// March C- memory test sequencer

module cmr_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic       done,
  output logic       active,

  output logic       test_active,
  output logic       test_read,
  output logic       test_write,
  output logic [6:0] test_address,
  output logic       test_pattern,
  output logic       test_compare,
  output logic       test_expect,
  output logic       test_clear
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic [2:0] element_q;
  logic [6:0] address_q;
  logic       second_q;
  logic       expect_q;

  // Decode the operation of this cycle
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic is_read;
  logic read_value;
  logic write_value;
  logic down;
  logic address_last;
  logic element_last;

  assign is_read = element_q == 3'd5 || (element_q != 3'd0 && !second_q);
  assign read_value = element_q == 3'd2 || element_q == 3'd4;
  assign write_value = element_q == 3'd1 || element_q == 3'd3;
  assign down = element_q == 3'd3 || element_q == 3'd4;
  assign address_last = down ? address_q == 7'd0 : address_q == 7'd127;
  assign element_last = element_q == 3'd0 || element_q == 3'd5 || second_q;

  // Step through the elements
  // The run branch comes first, so that an unknown start in a four-state
  // simulation keeps the sequencer idle instead of starting it.
  always_ff @(posedge clk) begin
    if (!rst && start) begin
      test_compare <= test_read;
      test_clear <= 1'b0;
      test_read <= 1'b0;
      test_write <= 1'b0;
      case (phase)
        IDLE: begin
          test_active <= 1'b1;
          test_clear <= 1'b1;
          phase <= RUN;
        end
        RUN: begin
          test_read <= is_read;
          test_write <= !is_read;
          if (element_last && address_last && element_q == 3'd5) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (!test_read) begin
            test_active <= 1'b0;
            done <= 1'b1;
            phase <= FINISHED;
          end
        end
        default: begin
        end
      endcase
    end else begin
      phase <= IDLE;
      done <= 1'b0;
      test_active <= 1'b0;
      test_read <= 1'b0;
      test_write <= 1'b0;
      test_compare <= 1'b0;
      test_clear <= 1'b0;
    end
  end

  // Drive address and data
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      element_q <= 3'd0;
      address_q <= 7'd0;
      second_q <= 1'b0;
    end else if (phase == RUN) begin
      test_address <= address_q;
      test_pattern <= write_value;
      if (is_read) begin
        expect_q <= read_value;
      end
      if (element_q != 3'd0 && element_q != 3'd5) begin
        second_q <= !second_q;
      end
      if (element_last && address_last) begin
        element_q <= element_q + 3'd1;
        address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 7'd127 : 7'd0;
      end else if (element_last) begin
        address_q <= down ? address_q - 7'd1 : address_q + 7'd1;
      end
    end
    test_expect <= expect_q;
  end

  assign active = test_active;

endmodule
