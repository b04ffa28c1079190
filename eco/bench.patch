diff --git a/model/cvl_model.py b/model/cvl_model.py
index c5403cd..743f8e4 100644
--- a/model/cvl_model.py
+++ b/model/cvl_model.py
@@ -24,6 +24,8 @@ WS_MIN = 1
 WS_MAX = 65251
 PI_MARGIN = 284
 MASK32 = (1 << 32) - 1
+FAIL_RUN_MAX = 255
+BOTTOM_LOST_RUN = 4
 
 
 def to_signed(value, bits):
@@ -252,6 +254,7 @@ class Chip:
         self.first_interval = None
         self.buffer = None
         self.report_count = 0
+        self.fail_run = 0
         self.pings = []
         self.reports = []
 
@@ -267,8 +270,9 @@ class Chip:
     def datapath_reset(self, in_fit=False):
         """With in_fit the reset lands while the last complete average is fitted, which loses its report."""
         if in_fit:
-            self.reports.pop()
+            lost = self.reports.pop()
             self.report_count -= 1
+            self.fail_run = lost["fail_run_before"]
         self.altitude = Altitude()
         self.tracker_ws = None
         self.chain_break()
@@ -279,6 +283,10 @@ class Chip:
     def chip_reset(self, in_fit=False):
         self.datapath_reset(in_fit)
         self.report_count = 0
+        self.fail_run = 0
+
+    def bottom_lost(self):
+        return self.fail_run >= BOTTOM_LOST_RUN
 
     def ping(self, registers, interval=None, cut=False):
         """One ping: choose its kind, take its window and finish an average if it completes one.
@@ -344,5 +352,11 @@ class Chip:
             report += [(value >> 8) & 0xFF, value & 0xFF]
         report += [result["status"] & 0xFF, ping.avg_n << 3 | cell]
         self.report_count += 1
+        before = self.fail_run
+        if result["status"] & cvl_fit.STATUS_VALID:
+            self.fail_run = 0
+        else:
+            self.fail_run = min(FAIL_RUN_MAX, self.fail_run + 1)
         self.reports.append({"ping": ping.number, "bytes": report, "cell": cell, "pairs": ping.avg_n,
-                             "fit": result, "altitude": altitude})
+                             "fit": result, "altitude": altitude, "fail_run": self.fail_run,
+                             "fail_run_before": before, "bottom_lost": self.bottom_lost()})
diff --git a/tb/tb_turkana_cvl.sv b/tb/tb_turkana_cvl.sv
index d058a8b..ce3987b 100644
--- a/tb/tb_turkana_cvl.sv
+++ b/tb/tb_turkana_cvl.sv
@@ -115,6 +115,7 @@ module tb_turkana_cvl;
   int report_total;
   int exp_report_ping [$];
   byte unsigned exp_report [$][16];
+  int exp_fail_run [$];    // FAIL_RUN after the report, bit 8 bottom lost
   int snapshot_total;
   int snapshot_base [$];
   int probe_total;
@@ -170,6 +171,7 @@ module tb_turkana_cvl;
       exp_report_ping.push_back(int'(case_words[index++]));
       for (int n = 0; n < 16; n++) bytes[n] = case_words[index++][7:0];
       exp_report.push_back(bytes);
+      exp_fail_run.push_back(int'(case_words[index++]));
     end
 
     snapshot_total = int'(case_words[index++]);
@@ -714,6 +716,7 @@ module tb_turkana_cvl;
   localparam byte unsigned R_VX = 8'h10;
   localparam byte unsigned R_CUR_WIN_START = 8'h16;
   localparam byte unsigned R_CUR_INTERVAL = 8'h17;
+  localparam byte unsigned R_FAIL_RUN = 8'h18;
 
   localparam int CMD_DP_RESET = 1;
   localparam int CMD_FEA_RESET = 2;
@@ -737,6 +740,8 @@ module tb_turkana_cvl;
   localparam int ST_FIT_BUSY = 1 << 3;
   localparam int ST_PORTS_OPEN = 3 << 5;
 
+  localparam int SEL_BOTTOM_LOST = 10;
+
   // COMMON STEPS
   int ctrl_mode = 0;    // SYNC_MODE and TRACK bits of the running test
 
@@ -851,6 +856,18 @@ module tb_turkana_cvl;
     if (status !== value) fail($sformatf("%s: status pad is %b, expected %b", where, status, value));
   endtask
 
+  task automatic expect_fail_run(input int k, input string where);
+    int got;
+    read_reg(R_FAIL_RUN, got);
+    if (got != (exp_fail_run[k] & 'hff)) begin
+      fail($sformatf("%s: FAIL_RUN reads 0x%04x after report %0d, model %0d", where, got, k, exp_fail_run[k] & 'hff));
+    end
+  endtask
+
+  function automatic bit bottom_lost(input int k);
+    return exp_fail_run[k][8];
+  endfunction
+
   // Reads of the cell-7 zero-lag bin from the window's last sample on, until it holds
   // the pair's sum. Reads between instants may be answered with an older sum.
   task automatic measure_drain(input int ping);
@@ -1003,6 +1020,7 @@ module tb_turkana_cvl;
         reset_during_report(s);
       end
       expect_err(0, ERR_ALL, $sformatf("bins AVG_N=%0d", written));
+      expect_fail_run(s, $sformatf("bins AVG_N=%0d", written));
       if (s < 2) begin
         write_reg(R_AVG_N, params[P_EXTRA + s + 1]);
         clear_err();
@@ -1045,7 +1063,7 @@ module tb_turkana_cvl;
     else max_bist_cycles = cycle - start;
     expect_reg(R_STATUS, ST_BIST_DONE | ST_BIST_PASS, ST_BIST_BUSY | ST_BIST_DONE | ST_BIST_PASS);
     expect_reg(R_BIST_RESULT, 0);
-    for (int select = 1; select <= 10; select++) begin
+    for (int select = 1; select <= 15; select++) begin
       write_reg(R_STATUS_SEL, select);
       expect_status_pad(select <= 9, $sformatf("STATUS_SEL %0d after a passing run", select));
     end
@@ -1137,7 +1155,7 @@ module tb_turkana_cvl;
     expect_reg(R_TRACK_MIN, 16);
     expect_reg(R_STATUS_SEL, 0);
     expect_reg(R_BIST_RESULT, 0);
-    for (int address = 'h10; address <= 'h17; address++) expect_reg(8'(address), 0);
+    for (int address = 'h10; address <= 'h18; address++) expect_reg(8'(address), 0);
     expect_err(0, ERR_ALL & ~ERR_SLIP, where);
   endtask
 
@@ -1573,7 +1591,7 @@ module tb_turkana_cvl;
     byte unsigned rw_address [9] = '{R_CTRL, R_AVG_N, R_WIN_START, R_INTERVAL, R_SHIFT, R_TX_LEN, R_TR_GUARD,
                                      R_TRACK_MIN, R_STATUS_SEL};
     int rw_mask [9] = '{'h0006, 'h001f, 'hffff, 'hffff, 'h0007, 'h00ff, 'h00ff, 'hffff, 'h000f};
-    byte unsigned unlisted [5] = '{8'h0e, 8'h0f, 8'h18, 8'h80, 8'hff};
+    byte unsigned unlisted [5] = '{8'h0e, 8'h0f, 8'h19, 8'h80, 8'hff};
     byte unsigned test_bytes [$] = '{8'h57, R_COMMAND, 8'h00, 8'(CMD_BIST_START)};
 
     // every register
@@ -1586,7 +1604,7 @@ module tb_turkana_cvl;
       write_reg(rw_address[n], 'h5a3c);
       expect_reg(rw_address[n], 'h5a3c & rw_mask[n]);
     end
-    for (int address = 'h10; address <= 'h17; address++) begin
+    for (int address = 'h10; address <= 'h18; address++) begin
       write_reg(8'(address), 'h1234);
       expect_reg(8'(address), 0);
     end
@@ -1634,6 +1652,11 @@ module tb_turkana_cvl;
     repeat (2000) @(posedge clk);
     if (responses.size() != 0) fail($sformatf("%0d responses to reads that should be dropped", responses.size()));
     expect_err(ERR_RD_OVERRUN, ERR_ALL, "reads during a report");
+    expect_fail_run(0, "first failed fit");
+    for (int k = 1; k < 3; k++) begin
+      wait_report(k);
+      expect_fail_run(k, $sformatf("failed fit %0d", k + 1));
+    end
     run_off("host");
 
     // In test mode the host-in port runs on clk. A BIST start written there
@@ -1646,6 +1669,52 @@ module tb_turkana_cvl;
     test_mode = 1'b0;
 
     test_mode_resets();
+    test_fail_run();
+  endtask
+
+  // The pad resets of the test mode steps fall between the third and fourth
+  // failed fits in a row, so the count starts again from the fourth.
+  task automatic test_fail_run();
+    int first;
+    int last;
+    int selects [8] = '{11, 12, 13, 14, 15, 9, 0, SEL_BOTTOM_LOST};
+    first = params[P_EXTRA];
+    last = first + 3;
+    expect_reg(R_FAIL_RUN, 0);
+    configure();
+    write_reg(R_STATUS_SEL, SEL_BOTTOM_LOST);
+    clear_err();
+    run_on();
+    for (int k = first; k <= last; k++) begin
+      wait_report(k);
+      expect_fail_run(k, $sformatf("failed fit %0d after the pad reset", k - first + 1));
+      expect_status_pad(bottom_lost(k), $sformatf("STATUS_SEL 10 after report %0d", k));
+      expect_err(0, ERR_ALL, $sformatf("report %0d", k));
+    end
+
+    // STATUS_SEL changed while the count is at the threshold
+    foreach (selects[n]) begin
+      write_reg(R_STATUS_SEL, selects[n]);
+      expect_status_pad(selects[n] == SEL_BOTTOM_LOST && bottom_lost(last),
+                        $sformatf("STATUS_SEL %0d at FAIL_RUN %0d", selects[n], exp_fail_run[last] & 'hff));
+    end
+
+    // A write, a stop and a datapath reset keep the count.
+    write_reg(R_FAIL_RUN, 'hffff);
+    expect_fail_run(last, "written");
+    run_off("at the threshold");
+    write_reg(R_COMMAND, CMD_DP_RESET);
+    write_reg(R_WIN_START, params[P_EXTRA + 1]);
+    expect_fail_run(last, "after a datapath reset");
+    expect_status_pad(bottom_lost(last), "after a datapath reset");
+
+    // one valid fit in the window of the echo
+    run_on();
+    wait_report(last + 1);
+    expect_fail_run(last + 1, "valid fit");
+    expect_status_pad(bottom_lost(last + 1), "STATUS_SEL 10 after a valid fit");
+    run_off("after the valid fit");
+    expect_err(0, ERR_ALL, "failed fit run");
   endtask
 
   // START
@@ -1660,7 +1729,7 @@ module tb_turkana_cvl;
       "tracker": return 39;
       "descent": return 27;
       "sync": return 19;
-      "host": return 7;
+      "host": return 28;
       default: return 1;
     endcase
   endfunction
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 360bd30..587df09 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -85,7 +85,7 @@ class Case:
             words += [KIND_CODE[ping.kind], ping.ws, ping.pi, ping.shift | (ping.number in self.restarts) << 8]
         words.append(len(self.chip.reports))
         for report in self.chip.reports:
-            words += [report["ping"]] + report["bytes"]
+            words += [report["ping"]] + report["bytes"] + [report["fail_run"] | report["bottom_lost"] << 8]
         words.append(len(self.snapshots))
         for report_index, bins in self.snapshots:
             words.append(report_index)
@@ -102,7 +102,8 @@ class Case:
         for report in self.chip.reports:
             fit = report["fit"]
             lines.append(f"// report at ping {report['ping']}: cell {report['cell']} pairs {report['pairs']} altitude "
-                         f"{report['altitude']} vx {fit['vx']} vy {fit['vy']} status 0x{fit['status']:02x}")
+                         f"{report['altitude']} vx {fit['vx']} vy {fit['vy']} status 0x{fit['status']:02x} "
+                         f"fail run {report['fail_run']}")
         lines += [f"{word & 0xFFFFFFFF:08x}" for word in self.image()]
         path = folder / f"{self.name}.hex"
         path.write_text("\n".join(lines) + "\n")
@@ -250,12 +251,31 @@ def sync():
 
 
 def host():
-    # Silent water: every word is 0, -1 or -2, which shift 2 rounds to 0, so every bin is
-    # empty and both the phase and the magnitude fit are singular.
-    case = start("host", Scene(seed=81, noise_shift=12, echo_shift=12, bottom=16 + 32, move_x=1),
+    # Silent water in the window at 16: every word is 0, -1 or -2, which shift 2 rounds to 0,
+    # so every bin is empty and both the phase and the magnitude fit are singular. The bottom
+    # echo lies just past that window and inside the one at echo_start.
+    echo_start = 64
+    case = start("host", Scene(seed=81, noise_shift=12, bottom=16 + 264, move_x=1),
                  Registers(win_start=16, interval=300, shift=2, avg_n=0))
+
+    # three failed fits, RUN cleared, then the pad resets of the test mode steps
+    case.pings(4)
+    case.restart("chain_break")
+    case.restart("chip_reset")
+
+    # four failed fits from the reset on; RUN cleared, a datapath reset and a
+    # new window for one valid fit
+    case.extra = [len(case.chip.reports), echo_start]
+    case.pings(5)
+    case.restart("chain_break")
+    case.restart("datapath_reset")
+    case.write(win_start=echo_start)
     case.pings(2)
     case.restart("chain_break")
+
+    runs = [report["fail_run"] for report in case.chip.reports]
+    if runs != [1, 2, 3, 1, 2, 3, 4, 0]:
+        raise ValueError(f"host: FAIL_RUN after each fit is {runs}, the run needs 1, 2, 3, 1, 2, 3, 4, 0")
     return case
 
 
diff --git a/tests/unit/control/fail_run.f b/tests/unit/control/fail_run.f
new file mode 100644
index 0000000..c7c144b
--- /dev/null
+++ b/tests/unit/control/fail_run.f
@@ -0,0 +1,3 @@
+rtl/cvl_pkg.sv
+rtl/cvl_regs.sv
+tests/unit/control/tb_fail_run.sv
diff --git a/tests/unit/control/run_fail_run.sh b/tests/unit/control/run_fail_run.sh
new file mode 100755
index 0000000..7e199f9
--- /dev/null
+++ b/tests/unit/control/run_fail_run.sh
@@ -0,0 +1,11 @@
+#!/bin/sh
+set -e
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+out=$root/build/control_unit/fail_run
+mkdir -p "$out"
+
+cd "$root"
+verilator --binary --timing -j 4 --top-module tb_fail_run -Wno-fatal -Wno-lint -Wno-style \
+  -f tests/unit/control/fail_run.f -Mdir "$out" > "$out.log" 2>&1 || { tail -20 "$out.log"; exit 1; }
+"$out/Vtb_fail_run" | tee "$out.run.log"
+grep -q "FAIL RUN UNIT PASS" "$out.run.log"
diff --git a/tests/unit/control/tb_fail_run.sv b/tests/unit/control/tb_fail_run.sv
new file mode 100644
index 0000000..81bc0ea
--- /dev/null
+++ b/tests/unit/control/tb_fail_run.sv
@@ -0,0 +1,290 @@
+// Unit testbench of the failed-fit run count of the register file and its status pad choice.
+`timescale 1ns / 1ps
+
+module tb_fail_run;
+
+  import cvl_pkg::*;
+
+  localparam real CLK_HALF = 4.34;
+  localparam int FAIL_RUN_MAX = 255;
+  localparam int BOTTOM_LOST_RUN = 4;
+  localparam int SEL_BOTTOM_LOST = 10;
+  localparam int ERR_FIT_FAIL = 1 << 8;
+
+  localparam logic [1:0] KIND_WRITE = 2'd0;
+  localparam logic [1:0] KIND_READ = 2'd1;
+  localparam logic [7:0] ADDR_ERR = 8'h04;
+  localparam logic [7:0] ADDR_STATUS_SEL = 8'h0C;
+  localparam logic [7:0] ADDR_FAIL_RUN = 8'h18;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  always #(CLK_HALF) clk = !clk;
+
+  int errors = 0;
+
+  function automatic void fail(input string text);
+    errors++;
+    if (errors <= 40) $display("[%0t] ERROR %s", $time, text);
+  endfunction
+
+  // DESIGN UNDER TEST
+  logic        cmd_valid = 1'b0;
+  logic [1:0]  cmd_kind = KIND_READ;
+  logic [7:0]  cmd_addr = '0;
+  logic [15:0] cmd_wdata = '0;
+  logic        fit_done = 1'b0;
+  logic [7:0]  fit_status = '0;
+  logic        resp_req;
+  logic        resp_ack = 1'b0;
+  logic [63:0] resp_data;
+  logic        status_pad;
+
+  cvl_regs u_regs (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .cmd_valid       (cmd_valid),
+    .cmd_kind        (cmd_kind),
+    .cmd_addr        (cmd_addr),
+    .cmd_wdata       (cmd_wdata),
+    .cmd_bin         (11'd0),
+    .bad_cmd         (1'b0),
+    .run_en          (),
+    .sync_mode       (),
+    .track_en        (),
+    .avg_n           (),
+    .win_start_cfg   (),
+    .interval_cfg    (),
+    .shift_cfg       (),
+    .tx_len          (),
+    .tr_guard        (),
+    .track_min_start (),
+    .dp_rst_req      (),
+    .fea_rst_req     (),
+    .feb_rst_req     (),
+    .bist_start      (),
+    .bist_busy       (1'b0),
+    .bist_done       (1'b0),
+    .bist_result     ('0),
+    .bist_allow      (1'b1),
+    .fea_open        (1'b1),
+    .feb_open        (1'b1),
+    .slip            (1'b0),
+    .fea_near_full   (1'b0),
+    .feb_near_full   (1'b0),
+    .chain_break     (1'b0),
+    .lane_error      ('0),
+    .avg_active      (1'b0),
+    .fit_busy        (1'b0),
+    .fit_done        (fit_done),
+    .fit_vx          (16'd0),
+    .fit_vy          (16'd0),
+    .fit_pitch       (16'd0),
+    .fit_roll        (16'd0),
+    .fit_status      (fit_status),
+    .altitude        (16'd0),
+    .cur_win_start   (16'd0),
+    .cur_interval    (16'd0),
+    .bottom_cell     (3'd0),
+    .host_rd_req     (),
+    .host_rd_lane    (),
+    .host_rd_addr    (),
+    .host_rd_valid   (1'b0),
+    .host_rd_busy    (1'b0),
+    .host_rd_data    (64'd0),
+    .resp_req        (resp_req),
+    .resp_ack        (resp_ack),
+    .resp_kind       (),
+    .resp_addr       (),
+    .resp_bin        (),
+    .resp_busy       (),
+    .resp_data       (resp_data),
+    .status_pad      (status_pad)
+  );
+
+  // PIN RULE
+  logic status_prev = 1'b0;
+  logic changed_last = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst_n && changed_last && status_pad !== status_prev) fail("status changed in two consecutive cycles");
+    changed_last <= status_pad !== status_prev;
+    status_prev <= status_pad;
+  end
+
+  // COMMANDS
+  task automatic command(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] value);
+    @(negedge clk);
+    cmd_valid = 1'b1;
+    cmd_kind = kind;
+    cmd_addr = address;
+    cmd_wdata = value;
+    @(negedge clk);
+    cmd_valid = 1'b0;
+  endtask
+
+  task automatic write_reg(input logic [7:0] address, input logic [15:0] value);
+    command(KIND_WRITE, address, value);
+  endtask
+
+  task automatic read_reg(input logic [7:0] address, output logic [63:0] value);
+    command(KIND_READ, address, 16'd0);
+    if (resp_req !== 1'b1) fail($sformatf("no response to a read of 0x%02x", address));
+    value = resp_data;
+    resp_ack = 1'b1;
+    @(negedge clk);
+    resp_ack = 1'b0;
+  endtask
+
+  // The status takes other values between fit ends, so a count taken
+  // without fit_done shows.
+  task automatic fit_end(input logic [7:0] status);
+    @(negedge clk);
+    fit_done = 1'b1;
+    fit_status = status;
+    @(negedge clk);
+    fit_done = 1'b0;
+    fit_status = ~status;
+  endtask
+
+  // CHECKS
+  int expected = 0;
+  int selected = 0;
+
+  function automatic void count_fit(input logic [7:0] status);
+    if (status[0]) expected = 0;
+    else if (expected < FAIL_RUN_MAX) expected++;
+  endfunction
+
+  task automatic expect_fail_run(input string where);
+    logic [63:0] value;
+    read_reg(ADDR_FAIL_RUN, value);
+    if (value !== 64'(expected)) fail($sformatf("%s: FAIL_RUN reads 0x%0h, expected %0d", where, value, expected));
+  endtask
+
+  // The pad register follows within three cycles.
+  task automatic expect_pad(input string where);
+    logic wanted;
+    wanted = selected == SEL_BOTTOM_LOST && expected >= BOTTOM_LOST_RUN;
+    repeat (3) @(negedge clk);
+    if (status_pad !== wanted) begin
+      fail($sformatf("%s: status pad %b with STATUS_SEL %0d and FAIL_RUN %0d", where, status_pad, selected, expected));
+    end
+  endtask
+
+  task automatic expect_fit_fail(input bit set, input string where);
+    logic [63:0] value;
+    read_reg(ADDR_ERR, value);
+    if (value[8] !== set) fail($sformatf("%s: ERR.FIT_FAIL is %b", where, value[8]));
+    write_reg(ADDR_ERR, 16'(ERR_FIT_FAIL));
+  endtask
+
+  task automatic select(input int value);
+    write_reg(ADDR_STATUS_SEL, 16'(value));
+    selected = value;
+  endtask
+
+  task automatic fit_and_check(input logic [7:0] status, input string where);
+    fit_end(status);
+    count_fit(status);
+    expect_fail_run(where);
+    expect_pad(where);
+  endtask
+
+  task automatic chip_reset();
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    expected = 0;
+    selected = 0;
+  endtask
+
+  // TESTS
+  initial begin
+    logic [63:0] value;
+    logic [7:0]  status;
+
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    // reset value; a write changes nothing
+    expect_fail_run("after reset");
+    write_reg(ADDR_FAIL_RUN, 16'hFFFF);
+    expect_fail_run("written at 0");
+    select(SEL_BOTTOM_LOST);
+    expect_pad("after reset");
+
+    // up to saturation and past it, with every failing status code in turn
+    for (int n = 1; n <= 300; n++) begin
+      status = 8'((n * 37) << 1);
+      fit_and_check(status, $sformatf("failed fit %0d, status 0x%02x", n, status));
+      if (n <= 5 || n >= 254) expect_fit_fail(1'b1, $sformatf("failed fit %0d", n));
+    end
+
+    // held at 255: a write, and the valid bit without a fit end
+    write_reg(ADDR_FAIL_RUN, 16'h0000);
+    expect_fail_run("written at 255");
+    @(negedge clk);
+    fit_status = 8'h01;
+    repeat (4) @(negedge clk);
+    fit_status = 8'h00;
+    expect_fail_run("valid status without a fit end");
+
+    // every STATUS_SEL value at the threshold and above
+    for (int choice = 0; choice < 16; choice++) begin
+      select(choice);
+      expect_pad($sformatf("STATUS_SEL %0d at 255", choice));
+    end
+    select(SEL_BOTTOM_LOST);
+
+    // a valid fit clears the count whatever the other status bits
+    fit_and_check(8'hFF, "valid fit with every flag");
+    expect_fit_fail(1'b0, "valid fit");
+    fit_and_check(8'h01, "second valid fit");
+
+    // fit ends in consecutive cycles, then the threshold from below
+    @(negedge clk);
+    fit_done = 1'b1;
+    fit_status = 8'h02;
+    @(negedge clk);
+    fit_status = 8'h04;
+    @(negedge clk);
+    fit_done = 1'b0;
+    count_fit(8'h02);
+    count_fit(8'h04);
+    expect_fail_run("two fit ends in consecutive cycles");
+    for (int n = 3; n <= 5; n++) fit_and_check(8'h00, $sformatf("failed fit %0d after a valid one", n));
+    fit_and_check(8'hC1, "valid fit above the threshold");
+    for (int n = 1; n <= 4; n++) fit_and_check(8'h0C, $sformatf("failed fit %0d, second run", n));
+
+    // the chip reset at saturation
+    for (int n = 5; n <= 260; n++) begin
+      fit_end(8'h02);
+      count_fit(8'h02);
+    end
+    expect_fail_run("saturated again");
+    expect_pad("saturated again");
+    chip_reset();
+    expect_fail_run("after a reset at 255");
+    read_reg(ADDR_STATUS_SEL, value);
+    if (value !== 64'd0) fail($sformatf("STATUS_SEL reads %0d after a reset", value));
+    expect_pad("after a reset at 255");
+    select(SEL_BOTTOM_LOST);
+    for (int n = 1; n <= 4; n++) fit_and_check(8'h08, $sformatf("failed fit %0d after the reset", n));
+
+    if (errors == 0) $display("FAIL RUN UNIT PASS");
+    else $display("FAIL RUN UNIT FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #1ms;
+    fail("watchdog");
+    $display("FAIL RUN UNIT FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
