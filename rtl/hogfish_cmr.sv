// hogfish-CMR top

module hogfish_cmr #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pkt_valid,
  input  logic [3:0]  pkt_hit_valid,
  input  logic [15:0] pkt_hit_table,
  input  logic [63:0] pkt_hit_index,
  input  logic [1:0]  pkt_meter_valid,
  input  logic [13:0] pkt_meter_index,
  input  logic [13:0] pkt_length,
  input  logic [1:0]  pkt_color,
  input  logic [9:0]  pkt_tag,

  input  logic        cfg_in_valid,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_last,
  output logic        cfg_in_ready,

  output logic        cfg_out_valid,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_last,
  input  logic        cfg_out_ready,

  output logic        color_valid,
  output logic [3:0]  color_value,
  output logic [9:0]  color_tag,

  input  logic        tb_clk,
  input  logic        tb_rst_n,

  input  logic        tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  input  logic        tap_trst_n,
  output logic        tap_tdo,

  input  logic        scan_en,
  input  logic        scan_mode,
  // The chains are stitched into the netlist, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int MEMORIES = 2 * LANES + 8;
  localparam logic [31:0] IDCODE = 32'h10C3_A001;

  // Resets
  logic rst_n_sync;
  logic rst_n_port;
  logic rst;
  logic tb_clock;
  logic tb_rst_n_sync;
  logic tb_rst;
  logic tap_rst_n_sync;
  logic tap_rst;

  cmr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_sync),
    .rst_n_port (rst_n_port)
  );

  // The core stays in reset while the memories clear (below), and the port
  // gates open only after the clear.
  logic clearing;
  logic port_enable;

  assign rst = !rst_n_sync || clearing;
  assign port_enable = rst_n_port && !clearing;

  cmr_clock_mux u_time_base_clock (
    .clk_functional(tb_clk),
    .clk_test      (clk),
    .select        (scan_mode),
    .clk_out       (tb_clock)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cmr_reset_sync u_time_base_reset (
    .clk        (tb_clock),
    .rst_n      (tb_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (tb_rst_n_sync),
    .rst_n_port ()
  );

  cmr_reset_sync u_tap_reset (
    .clk        (tck),
    .rst_n      (tap_trst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (tap_rst_n_sync),
    .rst_n_port ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tb_rst = !tb_rst_n_sync;
  assign tap_rst = !tap_rst_n_sync;

  // Memory clear: after the synchronizer releases the core reset, every memory
  // writes zero at rows 0 to 127, one a cycle, while the core is still held in
  // reset. The row counter and its flag are reset asynchronously with the
  // synchronizer, so that the clear starts from row 0 in every start, a
  // four-state one included.
  logic [6:0] clear_row;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      clear_row <= 7'd0;
      clearing <= 1'b1;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      clearing <= clear_row != 7'd127;
    end
  end

  // Memory test
  logic                mbist_start_tck;
  logic                mbist_start;
  logic                mbist_done;
  logic                mbist_done_tck;
  logic                mbist_active;
  logic                packet_accept;
  logic [MEMORIES-1:0] mbist_fail;
  logic                test_active;
  logic                test_read;
  logic                test_write;
  logic [6:0]          test_address;
  logic                test_pattern;
  logic                test_compare;
  logic                test_expect;
  logic                test_clear;

  cmr_sync u_mbist_start_sync (
    .clk(clk),
    .d  (mbist_start_tck),
    .q  (mbist_start)
  );

  cmr_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .start       (mbist_start),
    .done        (mbist_done),
    .active      (mbist_active),
    .test_active (test_active),
    .test_read   (test_read),
    .test_write  (test_write),
    .test_address(test_address),
    .test_pattern(test_pattern),
    .test_compare(test_compare),
    .test_expect (test_expect),
    .test_clear  (test_clear)
  );

  cmr_sync u_mbist_done_sync (
    .clk(tck),
    .d  (mbist_done),
    .q  (mbist_done_tck)
  );

  cmr_tap #(
    .IDCODE  (IDCODE),
    .MEMORIES(MEMORIES)
  ) u_tap (
    .tck        (tck),
    .rst        (tap_rst),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .mbist_start(mbist_start_tck),
    .mbist_done (mbist_done_tck),
    .mbist_fail (mbist_fail)
  );

  // Packet input
  assign packet_accept = !mbist_active;

  logic        s0_valid;
  logic [3:0]  s0_hit_valid;
  logic [15:0] s0_hit_table;
  logic [63:0] s0_hit_index;
  logic [1:0]  s0_meter_valid;
  logic [13:0] s0_meter_index;
  logic [13:0] s0_length;
  logic [1:0]  s0_color;
  logic [9:0]  s0_tag;

  cmr_packet_in u_packet_in (
    .clk            (clk),
    .rst            (rst),
    .accept         (packet_accept),
    .pkt_valid      (pkt_valid),
    .pkt_hit_valid  (pkt_hit_valid),
    .pkt_hit_table  (pkt_hit_table),
    .pkt_hit_index  (pkt_hit_index),
    .pkt_meter_valid(pkt_meter_valid),
    .pkt_meter_index(pkt_meter_index),
    .pkt_length     (pkt_length),
    .pkt_color      (pkt_color),
    .pkt_tag        (pkt_tag),
    .s0_valid       (s0_valid),
    .s0_hit_valid   (s0_hit_valid),
    .s0_hit_table   (s0_hit_table),
    .s0_hit_index   (s0_hit_index),
    .s0_meter_valid (s0_meter_valid),
    .s0_meter_index (s0_meter_index),
    .s0_length      (s0_length),
    .s0_color       (s0_color),
    .s0_tag         (s0_tag)
  );

  // Resolver
  logic             table_write;
  logic [3:0]       table_address;
  logic [16:0]      table_write_data;
  logic [16:0]      table_read_data;
  logic [LANES-1:0] lane_mapped;
  logic [3:0]       s1_hit;
  logic [15:0]      s1_lane;
  logic [31:0]      s1_base;
  logic [31:0]      s1_offset;
  logic [13:0]      s1_length;

  cmr_resolver #(
    .LANES(LANES)
  ) u_resolver (
    .clk             (clk),
    .rst             (rst),
    .s0_valid        (s0_valid),
    .s0_hit_valid    (s0_hit_valid),
    .s0_hit_table    (s0_hit_table),
    .s0_hit_index    (s0_hit_index),
    .s0_length       (s0_length),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_read_data (table_read_data),
    .lane_mapped     (lane_mapped),
    .s1_hit          (s1_hit),
    .s1_lane         (s1_lane),
    .s1_base         (s1_base),
    .s1_offset       (s1_offset),
    .s1_length       (s1_length)
  );

  // Crossbar
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    upd_valid;
  logic [8*LANES-1:0]  upd_row;
  logic [3*LANES-1:0]  upd_packets;
  logic [16*LANES-1:0] upd_bytes;
  logic [3:0]          status_lane;
  logic                status_clear;
  logic [15:0]         status_conflicts;

  cmr_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk             (clk),
    .rst             (rst),
    .s1_hit          (s1_hit),
    .s1_lane         (s1_lane),
    .s1_base         (s1_base),
    .s1_offset       (s1_offset),
    .s1_length       (s1_length),
    .lane_busy       (lane_busy),
    .upd_valid       (upd_valid),
    .upd_row         (upd_row),
    .upd_packets     (upd_packets),
    .upd_bytes       (upd_bytes),
    .status_lane     (status_lane),
    .status_clear    (status_clear),
    .status_conflicts(status_conflicts)
  );

  // Counter lanes
  logic [LANES-1:0]    access_valid;
  logic [1:0]          access_kind;
  logic [7:0]          access_row;
  logic [LANES-1:0]    access_take;
  logic [LANES-1:0]    access_done;
  logic [64*LANES-1:0] access_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cmr_counter_lane u_counter_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_enable (scan_en),
      .lane_mapped (lane_mapped[l]),
      .lane_busy   (lane_busy[l]),
      .upd_valid   (upd_valid[l]),
      .upd_row     (upd_row[8*l +: 8]),
      .upd_packets (upd_packets[3*l +: 3]),
      .upd_bytes   (upd_bytes[16*l +: 16]),
      .access_valid(access_valid[l]),
      .access_kind (access_kind),
      .access_row  (access_row),
      .access_take (access_take[l]),
      .access_done (access_done[l]),
      .access_data (access_data[64*l +: 64]),
      .clear_row   (clear_row),
      .test_active (test_active),
      .test_read   (test_read),
      .test_write  (test_write),
      .test_address(test_address),
      .test_pattern(test_pattern),
      .test_compare(test_compare),
      .test_expect (test_expect),
      .test_clear  (test_clear),
      .test_fail   (mbist_fail[2*l +: 2])
    );
  end

  // Time base
  logic        tick_toggle;
  logic [47:0] now;

  cmr_time_base u_time_base (
    .tb_clk     (tb_clock),
    .rst        (tb_rst),
    .tick_toggle(tick_toggle)
  );

  cmr_time_sync u_time_sync (
    .clk        (clk),
    .rst        (rst),
    .tick_toggle(tick_toggle),
    .now        (now)
  );

  // Meter lanes
  logic [1:0]  profile_valid;
  logic [6:0]  profile_index;
  logic        profile_aware;
  logic [23:0] profile_cir;
  logic [23:0] profile_pir;
  logic [19:0] profile_cbs;
  logic [19:0] profile_pbs;
  logic [1:0]  profile_take;
  logic [3:0]  m8_color;

  for (genvar m = 0; m < 2; m++) begin : g_meter
    cmr_meter_lane u_meter_lane (
      .clk           (clk),
      .rst           (rst),
      .s0_valid      (s0_valid),
      .s0_meter_valid(s0_meter_valid[m]),
      .s0_meter_index(s0_meter_index[7*m +: 7]),
      .s0_length     (s0_length),
      .s0_color      (s0_color),
      .now           (now),
      .profile_valid (profile_valid[m]),
      .profile_index (profile_index),
      .profile_aware (profile_aware),
      .profile_cir   (profile_cir),
      .profile_pir   (profile_pir),
      .profile_cbs   (profile_cbs),
      .profile_pbs   (profile_pbs),
      .profile_take  (profile_take[m]),
      .m8_color      (m8_color[2*m +: 2]),
      .clear_row     (clear_row),
      .test_active   (test_active),
      .test_read     (test_read),
      .test_write    (test_write),
      .test_address  (test_address),
      .test_pattern  (test_pattern),
      .test_compare  (test_compare),
      .test_expect   (test_expect),
      .test_clear    (test_clear),
      .test_fail     (mbist_fail[2*LANES + 4*m +: 4])
    );
  end

  // Configuration
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_header;
  logic [63:0] record_data;
  logic        record_has_data;

  cmr_config_request #(
    .LANES(LANES)
  ) u_config_request (
    .clk             (clk),
    .rst             (rst),
    .port_enable     (port_enable),
    .test_active     (mbist_active),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_last     (cfg_in_last),
    .cfg_in_ready    (cfg_in_ready),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_read_data (table_read_data),
    .status_lane     (status_lane),
    .status_clear    (status_clear),
    .status_conflicts(status_conflicts),
    .access_valid    (access_valid),
    .access_kind     (access_kind),
    .access_row      (access_row),
    .access_take     (access_take),
    .access_done     (access_done),
    .access_data     (access_data),
    .profile_valid   (profile_valid),
    .profile_index   (profile_index),
    .profile_aware   (profile_aware),
    .profile_cir     (profile_cir),
    .profile_pir     (profile_pir),
    .profile_cbs     (profile_cbs),
    .profile_pbs     (profile_pbs),
    .profile_take    (profile_take),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_header   (record_header),
    .record_data     (record_data),
    .record_has_data (record_has_data)
  );

  cmr_config_response u_config_response (
    .clk            (clk),
    .rst            (rst),
    .port_enable    (port_enable),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_header  (record_header),
    .record_data    (record_data),
    .record_has_data(record_has_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_last   (cfg_out_last),
    .cfg_out_ready  (cfg_out_ready)
  );

  // Color tag pipeline, e1 to e8, alongside the meter lanes
  logic [8:1] color_stage_valid;
  logic [9:0] color_stage_tag [8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      color_stage_valid <= '0;
    end else begin
      color_stage_valid <= {color_stage_valid[7:1], s0_valid};
    end
  end

  always_ff @(posedge clk) begin
    color_stage_tag[1] <= s0_tag;
    for (int e = 2; e <= 8; e++) begin
      color_stage_tag[e] <= color_stage_tag[e-1];
    end
  end

  // Color output registers at the east pins, e9
  logic       color_valid_q;
  logic [3:0] color_value_q;
  logic [9:0] color_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      color_valid_q <= 1'b0;
    end else begin
      color_valid_q <= color_stage_valid[8];
    end
  end

  always_ff @(posedge clk) begin
    color_value_q <= m8_color;
    color_tag_q <= color_stage_tag[8];
  end

  assign color_valid = color_valid_q && port_enable;
  assign color_value = color_value_q;
  assign color_tag = color_tag_q;

  // Leave the scan outputs low until stitching
  assign scan_out = '0;

endmodule
