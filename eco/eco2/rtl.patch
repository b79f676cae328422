--- a/rtl/cmr_config_request.sv
+++ b/rtl/cmr_config_request.sv
@@ -55,6 +55,7 @@
   localparam logic [1:0] STATUS_DONE = 2'd0;
   localparam logic [1:0] STATUS_BUSY = 2'd1;
   localparam logic [1:0] STATUS_ERROR = 2'd2;
+  localparam logic [3:0] REVISION = 4'h2;
 
   typedef enum logic [2:0] {
     HEADER,
@@ -384,7 +385,7 @@
         if (opcode == 4'd2) begin
           result_q <= {47'd0, table_read_data};
         end else if (opcode == 4'd7) begin
-          result_q <= {40'd0, LANES[3:0], 4'd0, status_conflicts};
+          result_q <= {36'd0, REVISION, LANES[3:0], 4'd0, status_conflicts};
         end
       end
       // Load the lane data in every cycle of the wait, so that done only
--- a/rtl/hogfish_cmr.sv
+++ b/rtl/hogfish_cmr.sv
@@ -49,7 +49,7 @@
 );
 
   localparam int MEMORIES = 2 * LANES + 8;
-  localparam logic [31:0] IDCODE = 32'h10C3_A001;
+  localparam logic [31:0] IDCODE = 32'h20C3_A001;
 
   // Resets
   logic rst_n_sync;
