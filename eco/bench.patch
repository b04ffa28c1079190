diff --git a/model/cvl_model.py b/model/cvl_model.py
index a38c93f..f9fc626 100644
--- a/model/cvl_model.py
+++ b/model/cvl_model.py
@@ -264,7 +264,11 @@ class Chip:
         shift = min(registers.shift & 7, 4)
         return ws, pi, shift
 
-    def datapath_reset(self):
+    def datapath_reset(self, in_fit=False):
+        """With in_fit the reset lands while the last complete average is fitted, which loses its report."""
+        if in_fit:
+            self.reports.pop()
+            self.report_count -= 1
         self.altitude = Altitude()
         self.tracker_ws = None
         self.chain_break()
@@ -338,7 +342,7 @@ class Chip:
         report = [0x56, self.report_count & 0xFF]
         for value in (result["vx"], result["vy"], result["pitch"], result["roll"], altitude, ping.ws):
             report += [(value >> 8) & 0xFF, value & 0xFF]
-        report += [result["status"] & 0xFF, cell]
+        report += [result["status"] & 0xFF, ping.avg_n << 3 | cell]
         self.report_count += 1
-        self.reports.append({"ping": ping.number, "bytes": report, "cell": cell, "fit": result,
-                             "altitude": altitude})
+        self.reports.append({"ping": ping.number, "bytes": report, "cell": cell, "pairs": ping.avg_n,
+                             "fit": result, "altitude": altitude})
diff --git a/tb/tb_turkana_cvl.sv b/tb/tb_turkana_cvl.sv
index fa1a851..a8a08d8 100644
--- a/tb/tb_turkana_cvl.sv
+++ b/tb/tb_turkana_cvl.sv
@@ -131,7 +131,8 @@ module tb_turkana_cvl;
   task automatic load_case(input string name);
     int index;
     string path;
-    path = {"tests/cases/", name, ".hex"};
+    // The ECO's case files are generated beside its patched sources.
+    path = {"build/eco1/src/tests/cases/", name, ".hex"};
     for (int n = 0; n < $size(case_words); n++) case_words[n] = 32'hdead_beef;
     $readmemh(path, case_words);
     if (case_words[0] != 32) begin
@@ -449,6 +450,8 @@ module tb_turkana_cvl;
   int           reports_seen = 0;
   longint       report_cycle [int];
   bit           report_begun = 1'b0;
+  longint       response_end_cycle = -1;
+  bit           report_held [int];    // loaded in the idle byte right after a response
 
   function automatic int packet_length(input byte unsigned first);
     case (first)
@@ -530,8 +533,12 @@ module tb_turkana_cvl;
   end
 
   function automatic void dispatch_packet();
-    if (packet[0] == 8'h56) check_report();
-    else if (packet[0] == 8'h72 || packet[0] == 8'h62) responses.push_back(packet);
+    if (packet[0] == 8'h56) begin
+      check_report();
+    end else if (packet[0] == 8'h72 || packet[0] == 8'h62) begin
+      responses.push_back(packet);
+      response_end_cycle = cycle;
+    end
   endfunction
 
   // ERR.FIT_FAIL is expected once the model gives a report without the valid bit.
@@ -545,6 +552,7 @@ module tb_turkana_cvl;
     k = reports_seen;
     reports_seen++;
     report_cycle[k] = packet_cycle;
+    report_held[k] = response_end_cycle >= 0 && packet_cycle == response_end_cycle + 8;
     if (k >= report_total) begin
       fail($sformatf("report %0d not expected", k));
       return;
@@ -709,6 +717,7 @@ module tb_turkana_cvl;
   localparam int ST_BIST_BUSY = 1 << 0;
   localparam int ST_BIST_DONE = 1 << 1;
   localparam int ST_BIST_PASS = 1 << 2;
+  localparam int ST_FIT_BUSY = 1 << 3;
   localparam int ST_PORTS_OPEN = 3 << 5;
 
   // COMMON STEPS
@@ -724,11 +733,11 @@ module tb_turkana_cvl;
     repeat (16) @(posedge hin_clk);
   endtask
 
-  task automatic configure();
+  task automatic configure(input bit keep_avg_n = 1'b0);
     write_reg(R_WIN_START, params[P_WS]);
     write_reg(R_INTERVAL, params[P_INTERVAL]);
     write_reg(R_SHIFT, params[P_SHIFT]);
-    write_reg(R_AVG_N, params[P_AVG_N]);
+    if (!keep_avg_n) write_reg(R_AVG_N, params[P_AVG_N]);
     write_reg(R_TRACK_MIN, params[P_TRACK_MIN]);
     write_reg(R_CTRL, ctrl_mode);
   endtask
@@ -799,6 +808,15 @@ module tb_turkana_cvl;
     hin_park--;
   endtask
 
+  // Returns early in the third instant after the window of a complete average,
+  // while its fit runs. Fits start about 600 cycles after the window end and
+  // none in the cases ends within 5,000.
+  localparam int FIT_INSTANTS = 3;
+
+  task automatic wait_in_fit(input int ping);
+    wait_instant(ping, exp_ws[ping] + 255 + FIT_INSTANTS);
+  endtask
+
   task automatic wait_bist_done(input string where);
     int value;
     int polls;
@@ -911,20 +929,25 @@ module tb_turkana_cvl;
 
   // TEST: BINS
   task automatic test_bins();
-    int first_ping;
     configure();
-    first_ping = 0;
     for (int s = 0; s < 3; s++) begin
-      int pairs;
-      pairs = params[P_EXTRA + s];
-      write_reg(R_AVG_N, pairs);
+      int written;
+      written = params[P_EXTRA + s];
+      write_reg(R_AVG_N, written);
       clear_err();
       run_on();
-      wait_report(s);
-      run_off($sformatf("bins N=%0d", pairs));
-      expect_err(0, ERR_ALL, $sformatf("bins N=%0d", pairs));
+      if (s < 2) begin
+        wait_report(s);
+        run_off($sformatf("bins AVG_N=%0d", written));
+      end else begin
+        // RUN cleared in the fit, which still ends in a report
+        wait_in_fit(exp_report_ping[s]);
+        run_off($sformatf("bins AVG_N=%0d, in the fit", written));
+        expect_reg(R_STATUS, ST_FIT_BUSY, ST_FIT_BUSY);
+        wait_report(s);
+      end
+      expect_err(0, ERR_ALL, $sformatf("bins AVG_N=%0d", written));
       check_bins(s);
-      first_ping += pairs + 1;
     end
   endtask
 
@@ -1110,7 +1133,7 @@ module tb_turkana_cvl;
     chip_reset();
     expect_reg(R_ID, 'hc7a1);
     expect_reset_values("after a pad reset");
-    configure();
+    configure(1'b1);
     clear_err();
     run_on();
     wait_report(0);
@@ -1134,7 +1157,13 @@ module tb_turkana_cvl;
     repeat (3 * 768) @(posedge clk);
     expect_err(ERR_CHAIN_BREAK, ERR_ALL & ~ERR_SLIP, "port A reset");
     wait_report(2);
-    run_off("after the port resets");
+
+    // datapath reset in the fit of the next average, which is never reported
+    wait_in_fit(params[P_EXTRA + 1]);
+    expect_reg(R_STATUS, ST_FIT_BUSY, ST_FIT_BUSY);
+    write_reg(R_COMMAND, CMD_DP_RESET);
+    run_off("after a datapath reset in a fit");
+    expect_reg(R_STATUS, 0, ST_FIT_BUSY);
 
     // port A reset at each word position
     for (int s = 0; s < 2; s++) begin
@@ -1163,7 +1192,7 @@ module tb_turkana_cvl;
     // all soft resets together
     clear_err();
     run_on();
-    wait_instant(13, at);
+    wait_instant(14, at);
     repeat (MID_INSTANT_CYCLES + 59) @(posedge clk);
     write_reg(R_COMMAND, CMD_DP_RESET | CMD_FEA_RESET | CMD_FEB_RESET);
     expect_reg(R_ID, 'hc7a1);
@@ -1196,7 +1225,7 @@ module tb_turkana_cvl;
       chip_reset(offset);
     end
     repeat (3 * 768) @(posedge clk);
-    configure();
+    configure(1'b1);
     clear_err();
     run_on();
     wait_report(5);
@@ -1205,8 +1234,19 @@ module tb_turkana_cvl;
   endtask
 
   // TEST: TRACKER
+  // Every fit that runs all its iterations takes the same number of cycles to
+  // within a few, and the earlier reports of the tracker run give it. A bin
+  // read sent this many cycles before the report is due is answered while
+  // the fit ends. The report was held for leads of 45 to 85 cycles.
+  localparam int HOLD_LEAD_CYCLES = 65;
+
   task automatic test_tracker();
     int value;
+    int held;
+    int ping;
+    int state;
+    logic [31:0] i_part;
+    logic [31:0] q_part;
     ctrl_mode = 4;
     configure();
     clear_err();
@@ -1220,6 +1260,21 @@ module tb_turkana_cvl;
     wait_bist_done("tracker");
     expect_reg(R_BIST_RESULT, 0);
 
+    // report held behind a bin read response, AVG_N changed and restored
+    // while it waits
+    held = params[P_EXTRA];
+    ping = exp_report_ping[held];
+    wait_in_fit(ping);
+    write_reg(R_AVG_N, params[P_EXTRA + 1]);
+    hin_park++;
+    while (cycle < window_end_cycle[ping] + max_fit_cycles - HOLD_LEAD_CYCLES) @(posedge clk);
+    hin_park--;
+    read_bin(0, 0, state, i_part, q_part);
+    wait_report(held);
+    write_reg(R_AVG_N, params[P_AVG_N]);
+    if (report_held[held]) $display("[%0t] report %0d held behind a response", $time, held);
+    else fail($sformatf("report %0d not held behind a response", held));
+
     // shift alone, then interval alone
     wait_ping(8);
     write_reg(R_SHIFT, 3);
@@ -1260,6 +1315,8 @@ module tb_turkana_cvl;
         held_ws = ws;
         held_pi = pi;
       end
+      // AVG_N written in the middle of an average
+      if (ping == params[P_EXTRA]) write_reg(R_AVG_N, params[P_EXTRA + 1]);
     end
     wait_ping(ping_total - 1);
     expect_err(0, ERR_ALL, "descent");
@@ -1506,7 +1563,7 @@ module tb_turkana_cvl;
       "workload": return 11;
       "bins": return 59;
       "bist": return 11;
-      "resets": return 43;
+      "resets": return 45;
       "tracker": return 43;
       "descent": return 27;
       "sync": return 19;
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 9d35ba0..e763553 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -45,11 +45,11 @@ class Case:
             self.registers = self.registers.copy(**changes)
         return ping
 
-    def restart(self, how):
+    def restart(self, how, **options):
         """A stop, reset or BIST run: the next ping does not start by the interval of the last."""
         if self.chip.pings:
             self.restarts.add(self.chip.pings[-1].number)
-        getattr(self.chip, how)()
+        getattr(self.chip, how)(**options)
 
     def write(self, **changes):
         self.registers = self.registers.copy(**changes)
@@ -101,7 +101,7 @@ class Case:
         lines = [f"// Generated by tests/cases/gen_cases.py for the bench run {self.name}; do not edit."]
         for report in self.chip.reports:
             fit = report["fit"]
-            lines.append(f"// report at ping {report['ping']}: cell {report['cell']} altitude "
+            lines.append(f"// report at ping {report['ping']}: cell {report['cell']} pairs {report['pairs']} altitude "
                          f"{report['altitude']} vx {fit['vx']} vy {fit['vy']} status 0x{fit['status']:02x}")
         lines += [f"{word & 0xFFFFFFFF:08x}" for word in self.image()]
         path = folder / f"{self.name}.hex"
@@ -127,10 +127,14 @@ def workload():
 
 
 def bins():
+    # AVG_N is five bits wide, so 32 reads back as 0 and gives one pair. 17 is
+    # taken as 16. RUN is cleared in the last fit.
+    written = [32, 2, 17]
     case = start("bins", Scene(seed=21, noise_shift=0, bottom=16 + 224, move_x=0, move_y=1),
-                 Registers(win_start=16, interval=300, shift=4, avg_n=1), extra=[1, 2, 16])
-    for pairs in (1, 2, 16):
-        case.write(avg_n=pairs)
+                 Registers(win_start=16, interval=300, shift=4, avg_n=1), extra=written)
+    for value in written:
+        case.write(avg_n=value)
+        pairs = max(1, min(16, value & 31))
         case.pings(pairs + 1)
         case.snapshot()
         case.restart("chain_break")
@@ -150,12 +154,14 @@ def bist():
 
 def resets():
     case = start("resets", Scene(seed=41, noise_shift=3, bottom=16 + 160, move_y=-1),
-                 Registers(win_start=16, interval=300, shift=2, avg_n=1), extra=[100])
+                 Registers(win_start=16, interval=300, shift=2, avg_n=2), extra=[100])
 
-    # pad reset in the window of a first pair, then the cell-7 bins
+    # pad reset in the window of a first pair, then the cell-7 bins; AVG_N
+    # keeps its reset value from here on
     case.ping()
     case.ping(cut=True)
     case.restart("chip_reset")
+    case.write(avg_n=1)
     case.pings(2)
     case.snapshot()
 
@@ -165,11 +171,13 @@ def resets():
     case.pings(2)
     case.snapshot()
 
-    # port B then port A reset in a window
+    # port B then port A reset in a window, then a datapath reset in the fit
+    # of the next average
     case.ping(cut=True)
     case.ping(cut=True)
-    case.pings(2)
-    case.restart("chain_break")
+    case.pings(3)
+    case.extra.append(case.chip.pings[-1].number)
+    case.restart("datapath_reset", in_fit=True)
 
     # port A reset at every word position, skew 0 and 8
     case.pings(2)
@@ -189,8 +197,11 @@ def resets():
 
 
 def tracker():
+    # Report 3 is held behind a bin read response while AVG_N reads 5. The
+    # value is written back before the next ping starts, so it never takes
+    # effect.
     case = start("tracker", Scene(seed=51, noise_shift=4, bottom=64 + 192, move_x=1, move_y=-1),
-                 Registers(win_start=64, interval=300, shift=2, avg_n=1, track=1, track_min=16))
+                 Registers(win_start=64, interval=300, shift=2, avg_n=1, track=1, track_min=16), extra=[3, 5])
 
     # bottom in cell 6 after power-up, then after a datapath reset with BIST
     case.pings(5)
@@ -207,9 +218,14 @@ def tracker():
 
 
 def descent():
+    # AVG_N 3 is written after ping 4, the first pair of an average of 2, starts
+    mid_ping = 4
     case = start("descent", Scene(seed=61, noise_shift=4, bottom=96 + 112, descent=192, move_x=-1),
-                 Registers(win_start=96, interval=300, shift=2, avg_n=2, track=1, track_min=16))
-    case.pings(9)
+                 Registers(win_start=96, interval=300, shift=2, avg_n=2, track=1, track_min=16),
+                 extra=[mid_ping, 3])
+    case.pings(mid_ping)
+    case.ping(avg_n=3)
+    case.pings(8 - mid_ping)
     case.ping(cut=True)
     return case
 
@@ -233,7 +249,7 @@ def host():
     # Silent water: every word is 0, -1 or -2, which shift 2 rounds to 0, so every bin is
     # empty and both the phase and the magnitude fit are singular.
     case = start("host", Scene(seed=81, noise_shift=12, echo_shift=12, bottom=16 + 32, move_x=1),
-                 Registers(win_start=16, interval=300, shift=2, avg_n=1))
+                 Registers(win_start=16, interval=300, shift=2, avg_n=0))
     case.pings(2)
     case.restart("chain_break")
     return case
