--- a/rtl/cvl_regs.sv
+++ b/rtl/cvl_regs.sv
@@ -100,6 +100,7 @@
   localparam logic [7:0] ADDR_ALTITUDE = 8'h15;
   localparam logic [7:0] ADDR_CUR_WIN_START = 8'h16;
   localparam logic [7:0] ADDR_CUR_INTERVAL = 8'h17;
+  localparam logic [7:0] ADDR_FAIL_RUN = 8'h18;
 
   localparam logic [15:0] CHIP_ID = 16'hC7A1;
 
@@ -208,6 +209,26 @@
     end
   end
 
+  // FAILED FIT RUN
+  // Fits in a row without a valid result, counted on the event that sets
+  // FIT_FAIL and held at 255.
+  logic [7:0] fail_run;
+  logic       bottom_lost;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail_run <= '0;
+    end else if (fit_done) begin
+      if (fit_status[0]) begin
+        fail_run <= '0;
+      end else if (fail_run != 8'hFF) begin
+        fail_run <= fail_run + 8'd1;
+      end
+    end
+  end
+
+  assign bottom_lost = (fail_run >= 8'd4);
+
   // READ DATA
   logic        bist_pass;
   logic [15:0] status_word;
@@ -239,6 +260,7 @@
       ADDR_ALTITUDE: read_value = altitude;
       ADDR_CUR_WIN_START: read_value = cur_win_start;
       ADDR_CUR_INTERVAL: read_value = cur_interval;
+      ADDR_FAIL_RUN: read_value = {8'd0, fail_run};
       default: read_value = 16'd0;
     endcase
   end
@@ -322,7 +344,7 @@
   logic        pad_toggle;
   logic [15:0] pad_choices;
 
-  assign pad_choices = {{(15 - MACROS){1'b0}}, {MACROS{bist_done}} & ~bist_result, bist_pass};
+  assign pad_choices = {{(14 - MACROS){1'b0}}, bottom_lost, {MACROS{bist_done}} & ~bist_result, bist_pass};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
