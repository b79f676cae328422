// Configuration request parser

module cmr_config_request #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_enable,
  input  logic                  test_active,

  input  logic                  cfg_in_valid,
  input  logic [63:0]           cfg_in_data,
  input  logic                  cfg_in_last,
  output logic                  cfg_in_ready,

  output logic                  table_write,
  output logic [3:0]            table_address,
  output logic [16:0]           table_write_data,
  input  logic [16:0]           table_read_data,

  output logic [3:0]            status_lane,
  output logic                  status_clear,
  input  logic [15:0]           status_conflicts,

  output logic [LANES-1:0]      access_valid,
  output logic [1:0]            access_kind,
  output logic [7:0]            access_row,
  input  logic [LANES-1:0]      access_take,
  input  logic [LANES-1:0]      access_done,
  input  logic [64*LANES-1:0]   access_data,

  output logic [1:0]            profile_valid,
  output logic [6:0]            profile_index,
  output logic                  profile_aware,
  output logic [23:0]           profile_cir,
  output logic [23:0]           profile_pir,
  output logic [19:0]           profile_cbs,
  output logic [19:0]           profile_pbs,
  input  logic [1:0]            profile_take,

  output logic                  record_valid,
  input  logic                  record_ready,
  output logic [63:0]           record_header,
  output logic [63:0]           record_data,
  output logic                  record_has_data
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  typedef enum logic [2:0] {
    HEADER,
    BODY,
    DECODE,
    EXECUTE,
    OFFER,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // Register the port inputs
  logic        ready_q;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_last_q;

  assign cfg_in_ready = ready_q & port_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= cfg_in_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= cfg_in_data;
    in_last_q <= cfg_in_last;
  end

  // Hold the words in flight
  logic [63:0] skid_data [2];
  logic [1:0]  skid_last;
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0]  skid_count;
  logic        skid_empty;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        pop;
  logic        push;
  logic        pop_skid;
  logic [1:0]  skid_count_next;

  assign skid_empty = skid_count == 2'd0;
  assign head_valid = in_valid_q | !skid_empty;
  assign head_data = skid_empty ? in_data_q : skid_data[skid_read_pointer];
  assign head_last = skid_empty ? in_last_q : skid_last[skid_read_pointer];
  assign pop = head_valid & (state == HEADER || state == BODY) & !test_active;
  assign push = in_valid_q & !(pop & skid_empty);
  assign pop_skid = pop & !skid_empty;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop_skid};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (pop_skid) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count_next;
    end
  end

  // Check that the skid buffer never overflows
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop_skid && skid_count == 2'd2));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_write_pointer] <= in_data_q;
      skid_last[skid_write_pointer] <= in_last_q;
    end
  end

  // Ready is registered, so one more word can land after it falls, and the
  // word already in the port register still has to enter the skid buffer.
  // The register has no reset: the empty skid buffer raises it during a reset,
  // and the reset level at the port holds the pin low until the release, so
  // ready is high in the first cycle after it.
  always_ff @(posedge clk) begin
    ready_q <= !test_active && (skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !ready_q));
  end

  // Capture the message fields
  logic [3:0]  opcode_q;
  logic [7:0]  tag_q;
  logic [3:0]  select_q;
  logic [46:0] argument_q;
  logic [47:0] word1_q;
  logic [1:0]  word_count_q;
  logic [3:0]  opcode;
  logic [3:0]  lane;
  logic        opcode_known;
  logic        length_ok;
  logic        lane_ok;
  logic        error;
  logic        counter_op;
  logic        read_op;

  assign opcode = opcode_q;
  assign lane = select_q;
  assign opcode_known = opcode != 4'd0 && !opcode[3];
  assign length_ok = word_count_q == ((opcode == 4'd3) ? 2'd2 : 2'd1);
  assign lane_ok = {28'd0, lane} < LANES;
  assign error = !opcode_known || !length_ok || (opcode[2] && !lane_ok);
  assign counter_op = opcode[2] && opcode != 4'd7;
  assign read_op = counter_op && !opcode[0];

  always_ff @(posedge clk) begin
    if (pop && state == HEADER) begin
      opcode_q <= head_data[63:60];
      tag_q <= head_data[59:52];
      select_q <= head_data[51:48];
      argument_q <= head_data[46:0];
      word_count_q <= 2'd1;
    end else if (pop) begin
      if (word_count_q == 2'd1) begin
        word1_q <= head_data[47:0];
      end
      if (word_count_q != 2'd3) begin
        word_count_q <= word_count_q + 2'd1;
      end
    end
  end

  // Drive table and status requests from registers, because the resolver
  // and the crossbar are far from the west pins.
  logic table_write_q;
  logic status_clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write_q <= 1'b0;
      status_clear_q <= 1'b0;
    end else begin
      table_write_q <= state == DECODE && opcode == 4'd1 && !error;
      status_clear_q <= state == DECODE && opcode == 4'd7 && !error && argument_q[0];
    end
  end

  assign table_address = lane;
  assign table_write_data = argument_q[16:0];
  assign table_write = table_write_q;
  assign status_lane = lane;
  assign status_clear = status_clear_q;

  // Offer the access to one lane
  logic [LANES-1:0] lane_select_q;
  logic             counter_offer_q;
  logic             profile_offer_q;
  logic [7:0]       offer_count_q;
  logic             offer_last;
  logic             taken;
  logic             taken_q;
  logic             done_seen;
  logic [63:0]      lane_data;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      for (int l = 0; l < LANES; l++) begin
        lane_select_q[l] <= lane == l[3:0];
      end
    end
  end

  always_comb begin
    lane_data = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_data = lane_data | (access_data[64*l +: 64] & {64{lane_select_q[l]}});
    end
  end

  assign access_valid = lane_select_q & {LANES{counter_offer_q}};
  assign access_kind = opcode[1:0] + 2'd1;
  assign access_row = argument_q[7:0];
  assign done_seen = |(access_done & lane_select_q);

  assign profile_valid[0] = profile_offer_q && !select_q[0];
  assign profile_valid[1] = profile_offer_q && select_q[0];
  assign profile_index = argument_q[46:40];
  assign profile_aware = select_q[3];
  assign profile_cbs = argument_q[39:20];
  assign profile_pbs = argument_q[19:0];
  assign profile_cir = word1_q[47:24];
  assign profile_pir = word1_q[23:0];

  // The take arrives late in the cycle from the lane, so only the offer
  // registers and taken_q depend on it, and the sequencer follows a cycle later.
  // A lane takes only what it is offered, so the takes need no mask.
  assign taken = |access_take || |profile_take;
  assign offer_last = offer_count_q == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_offer_q <= 1'b0;
      profile_offer_q <= 1'b0;
    end else if (state == DECODE) begin
      counter_offer_q <= !error && counter_op;
      profile_offer_q <= !error && opcode == 4'd3;
    end else begin
      counter_offer_q <= counter_offer_q && !taken && !offer_last;
      profile_offer_q <= profile_offer_q && !taken && !offer_last;
    end
  end

  always_ff @(posedge clk) begin
    taken_q <= taken;
    if (state == DECODE) begin
      offer_count_q <= 8'd0;
    end else begin
      offer_count_q <= offer_count_q + 8'd1;
    end
  end

  // Step through each request
  logic [1:0]  status_q;
  logic [63:0] result_q;
  logic        has_data_q;
  logic        offer_ended;

  assign offer_ended = !counter_offer_q && !profile_offer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (pop) begin
            state <= head_last ? DECODE : BODY;
          end
        end
        BODY: begin
          if (pop && head_last) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!error && (counter_op || opcode == 4'd3)) begin
            state <= OFFER;
          end else begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= RESPOND;
        end
        OFFER: begin
          if (offer_ended) begin
            state <= (taken_q && counter_op && !done_seen) ? WAIT : RESPOND;
          end
        end
        WAIT: begin
          if (done_seen) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (record_ready) begin
            state <= HEADER;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Record the result of each step
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        has_data_q <= 1'b0;
        status_q <= error ? STATUS_ERROR : STATUS_DONE;
        result_q <= '0;
      end
      // Read the conflict counter in the cycle of its clear
      EXECUTE: begin
        if (opcode == 4'd2) begin
          result_q <= {47'd0, table_read_data};
        end else if (opcode == 4'd7) begin
          result_q <= {40'd0, LANES[3:0], 4'd0, status_conflicts};
        end
      end
      // Load the lane data in every cycle of the wait, so that done only
      // steers the state and the last load before leaving is the one kept.
      OFFER: begin
        if (offer_ended && !taken_q) begin
          status_q <= STATUS_BUSY;
        end
        if (offer_ended && taken_q && read_op) begin
          result_q <= lane_data;
          has_data_q <= 1'b1;
        end
      end
      WAIT: begin
        if (read_op) begin
          result_q <= lane_data;
          has_data_q <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Hand the record to the response unit
  assign record_valid = state == RESPOND;
  // Clear the result of an error here, to keep the error decode out of the
  // table and status read paths.
  assign record_header = {opcode_known ? opcode : 4'd0, tag_q, 2'b00, status_q, (has_data_q || status_q != STATUS_DONE) ? 48'd0 : result_q[47:0]};
  assign record_data = result_q;
  assign record_has_data = has_data_q;

endmodule
