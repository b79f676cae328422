--- a/rtl/cmr_config_request.sv
+++ b/rtl/cmr_config_request.sv
@@ -37,6 +37,13 @@
   output logic [19:0]           profile_cbs,
   output logic [19:0]           profile_pbs,
   input  logic [1:0]            profile_take,
+  output logic [1:0]            profile_read_valid,
+  input  logic [1:0]            profile_read_take,
+  input  logic [1:0]            profile_read_aware,
+  input  logic [47:0]           profile_read_cir,
+  input  logic [47:0]           profile_read_pir,
+  input  logic [39:0]           profile_read_cbs,
+  input  logic [39:0]           profile_read_pbs,
 
   output logic                  record_valid,
   input  logic                  record_ready,
@@ -160,10 +167,12 @@
   logic        error;
   logic        counter_op;
   logic        read_op;
+  logic        profile_read;
 
   assign opcode = opcode_q;
   assign lane = select_q;
-  assign opcode_known = opcode != 4'd0 && !opcode[3];
+  assign profile_read = opcode == 4'd8;
+  assign opcode_known = opcode != 4'd0 && (!opcode[3] || profile_read);
   assign length_ok = word_count_q == ((opcode == 4'd3) ? 2'd2 : 2'd1);
   assign lane_ok = {28'd0, lane} < LANES;
   assign error = !opcode_known || !length_ok || (opcode[2] && !lane_ok);
@@ -216,6 +225,9 @@
   logic             offer_last;
   logic             taken;
   logic             taken_q;
+  logic             read_offer_q;
+  logic             read_taken;
+  logic             read_taken_q;
   logic             done_seen;
   logic [63:0]      lane_data;
 
@@ -248,27 +260,35 @@
   assign profile_cir = word1_q[47:24];
   assign profile_pir = word1_q[23:0];
 
+  assign profile_read_valid[0] = read_offer_q && !select_q[0];
+  assign profile_read_valid[1] = read_offer_q && select_q[0];
+
   // The take arrives late in the cycle from the lane, so only the offer
   // registers and taken_q depend on it, and the sequencer follows a cycle later.
   // A lane takes only what it is offered, so the takes need no mask.
   assign taken = |access_take || |profile_take;
+  assign read_taken = |profile_read_take;
   assign offer_last = offer_count_q == 8'd255;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       counter_offer_q <= 1'b0;
       profile_offer_q <= 1'b0;
+      read_offer_q <= 1'b0;
     end else if (state == DECODE) begin
       counter_offer_q <= !error && counter_op;
       profile_offer_q <= !error && opcode == 4'd3;
+      read_offer_q <= !error && profile_read;
     end else begin
       counter_offer_q <= counter_offer_q && !taken && !offer_last;
       profile_offer_q <= profile_offer_q && !taken && !offer_last;
+      read_offer_q <= read_offer_q && !read_taken && !offer_last;
     end
   end
 
   always_ff @(posedge clk) begin
     taken_q <= taken;
+    read_taken_q <= read_taken;
     if (state == DECODE) begin
       offer_count_q <= 8'd0;
     end else begin
@@ -276,13 +296,32 @@
     end
   end
 
+  // Pick the read profile of the meter lane
+  logic        read_aware;
+  logic [23:0] read_cir;
+  logic [23:0] read_pir;
+  logic [19:0] read_cbs;
+  logic [19:0] read_pbs;
+
+  assign read_aware = profile_read_aware[select_q[0]];
+  assign read_cir = profile_read_cir[24*select_q[0] +: 24];
+  assign read_pir = profile_read_pir[24*select_q[0] +: 24];
+  assign read_cbs = profile_read_cbs[20*select_q[0] +: 20];
+  assign read_pbs = profile_read_pbs[20*select_q[0] +: 20];
+
   // Step through each request
   logic [1:0]  status_q;
   logic [63:0] result_q;
   logic        has_data_q;
+  logic [40:0] header_result_q;
   logic        offer_ended;
+  logic        access_offer_ended;
 
-  assign offer_ended = !counter_offer_q && !profile_offer_q;
+  // The result terms keep the release's offer test, which a read's
+  // offer never meets with a counter read pending, so that their logic is the
+  // release's and only the sequencer waits for the read's offer too.
+  assign access_offer_ended = !counter_offer_q && !profile_offer_q;
+  assign offer_ended = access_offer_ended && !read_offer_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -300,7 +339,7 @@
           end
         end
         DECODE: begin
-          if (!error && (counter_op || opcode == 4'd3)) begin
+          if (!error && (counter_op || opcode == 4'd3 || profile_read)) begin
             state <= OFFER;
           end else begin
             state <= EXECUTE;
@@ -311,11 +350,11 @@
         end
         OFFER: begin
           if (offer_ended) begin
-            state <= (taken_q && counter_op && !done_seen) ? WAIT : RESPOND;
+            state <= ((taken_q && counter_op && !done_seen) || read_taken_q) ? WAIT : RESPOND;
           end
         end
         WAIT: begin
-          if (done_seen) begin
+          if (done_seen || profile_read) begin
             state <= RESPOND;
           end
         end
@@ -338,6 +377,7 @@
         has_data_q <= 1'b0;
         status_q <= error ? STATUS_ERROR : STATUS_DONE;
         result_q <= '0;
+        header_result_q <= '0;
       end
       // Read the conflict counter in the cycle of its clear
       EXECUTE: begin
@@ -350,19 +390,27 @@
       // Load the lane data in every cycle of the wait, so that done only
       // steers the state and the last load before leaving is the one kept.
       OFFER: begin
-        if (offer_ended && !taken_q) begin
+        if (offer_ended && !taken_q && !read_taken_q) begin
           status_q <= STATUS_BUSY;
         end
-        if (offer_ended && taken_q && read_op) begin
+        if (access_offer_ended && taken_q && read_op) begin
           result_q <= lane_data;
           has_data_q <= 1'b1;
         end
       end
+      // A profile read waits one cycle, for the M3 registers to load the
+      // memories' data. It loads only the low 48 bits of result_q, so the
+      // logic of the upper bits stays as it was. DECODE has cleared them.
       WAIT: begin
         if (read_op) begin
           result_q <= lane_data;
           has_data_q <= 1'b1;
         end
+        if (profile_read) begin
+          result_q[47:0] <= {read_cir, read_pir};
+          header_result_q <= {read_aware, read_cbs, read_pbs};
+          has_data_q <= 1'b1;
+        end
       end
       default: begin
       end
@@ -372,8 +420,9 @@
   // Hand the record to the response unit
   assign record_valid = state == RESPOND;
   // Clear the result of an error here, to keep the error decode out of the
-  // table and status read paths.
-  assign record_header = {opcode_known ? opcode : 4'd0, tag_q, 2'b00, status_q, (has_data_q || status_q != STATUS_DONE) ? 48'd0 : result_q[47:0]};
+  // table and status read paths. The profile read's header result is zero
+  // unless the read was done, so it is merged in without a select.
+  assign record_header = {opcode_known ? opcode : 4'd0, tag_q, 2'b00, status_q, ((has_data_q || status_q != STATUS_DONE) ? 48'd0 : result_q[47:0]) | {7'd0, header_result_q}};
   assign record_data = result_q;
   assign record_has_data = has_data_q;
 
--- a/rtl/cmr_meter_lane.sv
+++ b/rtl/cmr_meter_lane.sv
@@ -16,6 +16,13 @@
   input  logic [19:0] profile_cbs,
   input  logic [19:0] profile_pbs,
   output logic        profile_take,
+  input  logic        profile_read_valid,
+  output logic        profile_read_take,
+  output logic        profile_read_aware,
+  output logic [23:0] profile_read_cir,
+  output logic [23:0] profile_read_pir,
+  output logic [19:0] profile_read_cbs,
+  output logic [19:0] profile_read_pbs,
   output logic [1:0]  m8_color,
   input  logic [6:0]  clear_row,
   input  logic        test_active,
@@ -76,6 +83,10 @@
   // Take a profile write only while the profile memories have no read
   assign profile_take = profile_valid & ~m1_valid & ~rst & ~test_active;
 
+  // Take a profile read on the same terms. It enables the profile memories
+  // without their write enable, and the M3 registers catch its data.
+  assign profile_read_take = profile_read_valid & ~m1_valid & ~rst & ~test_active;
+
   // Skip the state reads when M8 writes that row at the same edge. The macro
   // leaves such a read undefined, and the history holds the state anyway.
   logic       m7_valid;
@@ -91,7 +102,7 @@
   logic [63:0] bursts_write_data;
 
   assign profile_write = profile_take | rst;
-  assign profile_enable = m1_valid | profile_write;
+  assign profile_enable = m1_valid | profile_write | profile_read_take;
   assign profile_address = rst ? clear_row : (m1_valid ? m1_index : profile_index);
   assign rates_write_data = rst ? 64'd0 : {16'd0, profile_cir, profile_pir};
   assign bursts_write_data = rst ? 64'd0 : {23'd0, profile_aware, profile_cbs, profile_pbs};
@@ -237,6 +248,13 @@
     end
   end
 
+  // Return the profile of a read
+  assign profile_read_aware = m3_aware;
+  assign profile_read_cir = m3_cir;
+  assign profile_read_pir = m3_pir;
+  assign profile_read_cbs = m3_cbs;
+  assign profile_read_pbs = m3_pbs;
+
   // M4 elapsed time
   logic        m4_valid;
   logic [6:0]  m4_index;
--- a/rtl/hogfish_cmr.sv
+++ b/rtl/hogfish_cmr.sv
@@ -346,6 +346,13 @@
   logic [19:0] profile_cbs;
   logic [19:0] profile_pbs;
   logic [1:0]  profile_take;
+  logic [1:0]  profile_read_valid;
+  logic [1:0]  profile_read_take;
+  logic [1:0]  profile_read_aware;
+  logic [47:0] profile_read_cir;
+  logic [47:0] profile_read_pir;
+  logic [39:0] profile_read_cbs;
+  logic [39:0] profile_read_pbs;
   logic [3:0]  m8_color;
 
   for (genvar m = 0; m < 2; m++) begin : g_meter
@@ -366,6 +373,13 @@
       .profile_cbs   (profile_cbs),
       .profile_pbs   (profile_pbs),
       .profile_take  (profile_take[m]),
+      .profile_read_valid(profile_read_valid[m]),
+      .profile_read_take (profile_read_take[m]),
+      .profile_read_aware(profile_read_aware[m]),
+      .profile_read_cir  (profile_read_cir[24*m +: 24]),
+      .profile_read_pir  (profile_read_pir[24*m +: 24]),
+      .profile_read_cbs  (profile_read_cbs[20*m +: 20]),
+      .profile_read_pbs  (profile_read_pbs[20*m +: 20]),
       .m8_color      (m8_color[2*m +: 2]),
       .clear_row     (clear_row),
       .test_active   (test_active),
@@ -419,6 +433,13 @@
     .profile_cbs     (profile_cbs),
     .profile_pbs     (profile_pbs),
     .profile_take    (profile_take),
+    .profile_read_valid(profile_read_valid),
+    .profile_read_take (profile_read_take),
+    .profile_read_aware(profile_read_aware),
+    .profile_read_cir  (profile_read_cir),
+    .profile_read_pir  (profile_read_pir),
+    .profile_read_cbs  (profile_read_cbs),
+    .profile_read_pbs  (profile_read_pbs),
     .record_valid    (record_valid),
     .record_ready    (record_ready),
     .record_header   (record_header),
