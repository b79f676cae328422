// Test access port controller

module cmr_tap #(
  parameter logic [31:0] IDCODE = 32'h10C3_A001,
  parameter int MEMORIES = 24
) (
  input  logic                tck,
  input  logic                rst,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                mbist_start,
  input  logic                mbist_done,
  input  logic [MEMORIES-1:0] mbist_fail
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b0101;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // Controller state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The port keeps an asynchronous reset because it must reach
  // Test-Logic-Reset with tck stopped.
  always_ff @(posedge tck or posedge rst) begin
    if (rst) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Load the instruction on the falling edge in Update-IR, as IEEE 1149.1
  // asks, so that it takes effect while tck is held low in that state.
  always_ff @(negedge tck or posedge rst) begin
    if (rst) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Show the failure flags only once done has arrived
  logic [31:0] status_word;

  always_comb begin
    status_word = '0;
    status_word[0] = mbist_done;
    status_word[1] = mbist_done && |mbist_fail;
    status_word[2 +: MEMORIES] = mbist_done ? mbist_fail : '0;
  end

  // Capture and shift the data registers
  logic [31:0] data_shift;
  logic        long_register;

  assign long_register = instruction == INSTRUCTION_IDCODE || instruction == INSTRUCTION_MBIST_STATUS;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: data_shift <= IDCODE;
        INSTRUCTION_MBIST_STATUS: data_shift <= status_word;
        INSTRUCTION_MBIST_CTRL: data_shift <= {31'd0, mbist_start};
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (long_register) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // Update the memory test start on the falling edge in Update-DR
  always_ff @(negedge tck or posedge rst) begin
    if (rst) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST_CTRL) begin
      mbist_start <= data_shift[0];
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or posedge rst) begin
    if (rst) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
