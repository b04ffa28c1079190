--- a/rtl/cvl_host_tx.sv
+++ b/rtl/cvl_host_tx.sv
@@ -23,6 +23,7 @@
   input  logic [15:0] fit_roll,
   input  logic [7:0]  fit_status,
   input  logic [2:0]  bottom_cell,
+  input  logic [4:0]  fit_pairs,
   input  logic [15:0] altitude,
   input  logic [15:0] cur_win_start,
 
@@ -57,7 +58,7 @@
   end
 
   assign report_frame = {8'h56, report_seq, fit_vx, fit_vy, fit_pitch, fit_roll, altitude, cur_win_start,
-                         fit_status, 5'd0, bottom_cell};
+                         fit_status, fit_pairs, bottom_cell};
 
   // PACKET SHIFTER
   logic [FRAME_BITS-1:0] frame;
--- a/rtl/cvl_tracker.sv
+++ b/rtl/cvl_tracker.sv
@@ -59,6 +59,7 @@
   output logic [15:0]      cur_win_start,
   output logic [15:0]      cur_interval,
   output logic [2:0]       bottom_cell,
+  output logic [4:0]       fit_pairs,
   output logic             report_req,
   input  logic             report_ack
 );
@@ -396,6 +397,7 @@
   stage_t             stage;
   logic               pick_pending;
   logic [15:0]        avg_ws;          // window start of the completed average
+  logic [4:0]         avg_pairs;       // ping pairs in the completed average
   logic [2:0]         pick_cell;
   logic signed [31:0] best_power;
   logic [2:0]         best_cell;
@@ -425,6 +427,7 @@
       stage <= STAGE_IDLE;
       pick_pending <= 1'b0;
       avg_ws <= '0;
+      avg_pairs <= '0;
       pick_cell <= '0;
       best_power <= '0;
       best_cell <= '0;
@@ -438,6 +441,7 @@
       fit_start <= 1'b0;
       fit_cell <= '0;
       bottom_cell <= '0;
+      fit_pairs <= '0;
       report_req <= 1'b0;
     end else begin
       trk_rd_req <= 1'b0;
@@ -446,6 +450,7 @@
       if (average_complete) begin
         pick_pending <= 1'b1;
         avg_ws <= ws_held;
+        avg_pairs <= avgn_held;
       end
 
       if (!track_en) begin
@@ -516,6 +521,7 @@
           fit_start <= 1'b1;
           fit_cell <= best_cell;
           bottom_cell <= best_cell;
+          fit_pairs <= avg_pairs;
           stage <= STAGE_FIT_WAIT;
         end
 
--- a/rtl/turkana_cvl.sv
+++ b/rtl/turkana_cvl.sv
@@ -493,6 +493,7 @@
   logic [15:0] cur_win_start;
   logic [15:0] cur_interval;
   logic [2:0]  bottom_cell;
+  logic [4:0]  fit_pairs;
   logic        report_req;
   logic        report_ack;
 
@@ -539,6 +540,7 @@
     .cur_win_start   (cur_win_start),
     .cur_interval    (cur_interval),
     .bottom_cell     (bottom_cell),
+    .fit_pairs       (fit_pairs),
     .report_req      (report_req),
     .report_ack      (report_ack)
   );
@@ -715,6 +717,7 @@
     .fit_roll      (fit_roll),
     .fit_status    (fit_status),
     .bottom_cell   (bottom_cell),
+    .fit_pairs     (fit_pairs),
     .altitude      (altitude),
     .cur_win_start (cur_win_start),
     .hout_valid    (hout_valid_out),
