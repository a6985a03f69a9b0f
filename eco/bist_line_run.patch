diff --git a/rtl/mbist_sys.sv b/rtl/mbist_sys.sv
index 2c2fb2e..e341156 100644
--- a/rtl/mbist_sys.sv
+++ b/rtl/mbist_sys.sv
@@ -45,6 +45,7 @@ module mbist_sys (
   logic             start_seen;
   logic             start_last;
   logic             line_done_seen;
+  logic             line_done_cleared;
   logic [2:0]       phase;
   logic [PORTS-1:0] select;
   logic             engine_done;
@@ -67,6 +68,19 @@ module mbist_sys (
     .q     (line_done_seen)
   );
 
+  // Track the line engine's done since the last start
+  // A done that is still high from an earlier run must fall before HOLD may pass, so
+  // that the elastic store's port B waits for a line run started after this start.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_done_cleared <= 1'b0;
+    end else if (!line_done_seen) begin
+      line_done_cleared <= 1'b1;
+    end else if (start_seen != start_last) begin
+      line_done_cleared <= 1'b0;
+    end
+  end
+
   // Map each port to its result bit: es0, es1, pb0..3, df
   assign fail_mask = {select[5] | select[4], select[3:0], select[7:6]};
 
@@ -112,7 +126,7 @@ module mbist_sys (
             end
           end
           HOLD: begin
-            if (line_done_seen) begin
+            if (line_done_seen && line_done_cleared) begin
               state <= LAUNCH;
             end
           end
diff --git a/tb/rapla_frm_tests.svh b/tb/rapla_frm_tests.svh
index c47b6e6..889dd8a 100644
--- a/tb/rapla_frm_tests.svh
+++ b/tb/rapla_frm_tests.svh
@@ -1614,15 +1614,219 @@
       fail($sformatf("%s: TX_ERR_PKTS = %0d, the bus showed %0d", when, data, out_err_pkts));
   endtask
 
+  // BIST figures, from a March C- of 20 cycles a word and 5 more for each port
+  localparam int BS_LINE_FAIL = 3;
+  localparam bit [15:0] BIST_LINE_BITS = (16'h1 << BS_LINE_DONE) | (16'h1 << BS_LINE_FAIL);
+  localparam int MARCH_1024_CYCLES = 20 * 1024 + 5;
+  localparam int MARCH_256_CYCLES = 20 * 256 + 5;
+  localparam int SYS_HOLD_CYCLES = 4 * MARCH_1024_CYCLES + 2 * MARCH_256_CYCLES;
+  localparam int PORT_B_CYCLES = 2 * MARCH_256_CYCLES;
+  localparam int SYS_RUN_CYCLES = SYS_HOLD_CYCLES + PORT_B_CYCLES;
+  localparam int LINE_RUN_CYCLES = 2 * MARCH_256_CYCLES;
+  localparam real LINE_PERIOD_NS = 12.86;
+
+  function real sys_cycles_us(input int cycles);
+    return real'(cycles) * 2.0 * vif.sys_half_ns / 1000.0;
+  endfunction
+
+  function real line_cycles_us(input int cycles);
+    return real'(cycles) * LINE_PERIOD_NS / 1000.0;
+  endfunction
+
+  function real us_since(input realtime since);
+    return ($realtime - since) / 1000.0;
+  endfunction
+
+  task wait_until_us(input realtime since, input real micro);
+    if ($realtime < since + micro * 1000.0)
+      #(since + micro * 1000.0 - $realtime);
+  endtask
+
+  // Load BIST through the TAP and note when
+  task bist_load(input string which, output realtime loaded_at);
+    bit [3:0] captured;
+    tap_ir(IR_BIST, captured);
+    loaded_at = $realtime;
+    $display("%s: BIST loaded, %s", now_us(), which);
+  endtask
+
+  // Read BIST_STATUS every 25 us until a time after the load. Done and system done must
+  // stay low, and with keep_line set the line bits must keep the value given.
+  task bist_watch_waiting(input string which, input realtime loaded_at, input real until_us, input bit keep_line,
+                          input bit [15:0] line_bits);
+    bit [15:0] value;
+    int reads = 0;
+    bit done_seen = 1'b0;
+    bit line_moved = 1'b0;
+    while ($realtime < loaded_at + until_us * 1000.0) begin
+      bist_status_read(value);
+      reads++;
+      if ((value[BS_DONE] || value[BS_SYS_DONE]) && !done_seen) begin
+        done_seen = 1'b1;
+        fail($sformatf("%s: BIST_STATUS %04h %0.1f us after the load, done without a line run since the load", which,
+                       value, us_since(loaded_at)));
+      end
+      if (keep_line && (value & BIST_LINE_BITS) != line_bits && !line_moved) begin
+        line_moved = 1'b1;
+        fail($sformatf("%s: BIST_STATUS %04h %0.1f us after the load, line bits changed from %04h", which, value,
+                       us_since(loaded_at), line_bits));
+      end
+      wait_us(25.0);
+    end
+    $display("%s: BIST_STATUS %04h %0.1f us after the load, the last of %0d reads, %s", now_us(), value,
+             us_since(loaded_at), reads, which);
+  endtask
+
+  // Stop line_clk for longer than the whole system run, with BIST waiting on the earlier
+  // line result, then let both engines finish
+  task bist_without_line_clock(input bit [15:0] earlier);
+    realtime loaded_at;
+    bit [15:0] value;
+    $display("%s: BIST with the line clock stopped for longer than the system run", now_us());
+    vif.line_running = 1'b0;
+    wait_us(1.0);
+    bist_load("line_clk stopped", loaded_at);
+    bist_watch_waiting("BIST with line_clk stopped", loaded_at, sys_cycles_us(SYS_RUN_CYCLES) + 80.0, 1'b1,
+                       earlier & BIST_LINE_BITS);
+    reg_expect(R_SYS_STATUS, (32'h1 << SS_BIST) | (32'h1 << SS_LOS_CLK), (32'h1 << SS_BIST) | (32'h1 << SS_LOS_CLK),
+               "SYS_STATUS while BIST waits for line_clk");
+    vif.line_running = 1'b1;
+    $display("%s: line clock back", now_us());
+    bist_wait_done("BIST once line_clk returned", value);
+    if (value != BIST_PASSED)
+      fail($sformatf("BIST_STATUS %04h after line_clk returned, expected %04h", value, BIST_PASSED));
+    reg_expect(R_SYS_STATUS, (32'h1 << SS_BIST) | (32'h1 << SS_LOS_CLK), 32'h1 << SS_BIST,
+               "SYS_STATUS once the line clock returns");
+  endtask
+
+  // Return line_clk 18 us after the system engine reaches HOLD, where an engine that
+  // passed HOLD early would be marching port B of u_es_ram0. A port B march takes
+  // PORT_B_CYCLES, so a system done sooner than that after the line done means that
+  // the two ports of a store macro were marched at once.
+  task bist_late_line_clock();
+    realtime loaded_at;
+    realtime returned_at;
+    realtime last_read;
+    realtime line_low_at = 0;
+    realtime line_high_at = 0;
+    realtime sys_done_at = 0;
+    real slowest = 0.0;
+    real port_b_us = sys_cycles_us(PORT_B_CYCLES);
+    real limit_us;
+    real gap_us;
+    bit [15:0] value;
+    $display("%s: BIST with the line clock stopped until HOLD", now_us());
+    vif.line_running = 1'b0;
+    wait_us(1.0);
+    bist_load("line_clk stopped", loaded_at);
+    wait_until_us(loaded_at, sys_cycles_us(SYS_HOLD_CYCLES + 1800));
+    bist_status_read(value);
+    if (value[BS_DONE] || value[BS_SYS_DONE])
+      fail($sformatf("BIST_STATUS %04h %0.1f us after the load with line_clk stopped, expected no done", value,
+                     us_since(loaded_at)));
+    vif.line_running = 1'b1;
+    returned_at = $realtime;
+    last_read = returned_at;
+    $display("%s: line clock back %0.1f us after the load, BIST_STATUS %04h", now_us(), us_since(loaded_at), value);
+
+    // follow the line engine's done and the system engine's done
+    limit_us = line_cycles_us(LINE_RUN_CYCLES) + port_b_us + 100.0;
+    value = 16'h0;
+    while (!value[BS_DONE] && us_since(returned_at) < limit_us) begin
+      wait_us(4.0);
+      bist_status_read(value);
+      if (us_since(last_read) > slowest)
+        slowest = us_since(last_read);
+      last_read = $realtime;
+      if (!value[BS_LINE_DONE] && line_low_at == 0)
+        line_low_at = $realtime;
+      if (value[BS_LINE_DONE] && line_low_at > 0 && line_high_at == 0)
+        line_high_at = $realtime;
+      if (value[BS_SYS_DONE] && sys_done_at == 0)
+        sys_done_at = $realtime;
+    end
+    $display("%s: BIST_STATUS %04h, line done low %0.1f and high %0.1f us, system done %0.1f us after the return",
+             now_us(), value, (line_low_at - returned_at) / 1000.0, (line_high_at - returned_at) / 1000.0,
+             (sys_done_at - returned_at) / 1000.0);
+
+    // port B only after the line run, and a pass
+    gap_us = (sys_done_at - line_high_at) / 1000.0;
+    if (line_low_at == 0)
+      fail("late line_clk: the line engine never started");
+    else if (sys_done_at > 0 && line_high_at > 0 && gap_us < port_b_us - slowest)
+      fail($sformatf("late line_clk: system done %0.1f us %s the line done, though port B takes %0.1f us",
+                     (gap_us < 0) ? -gap_us : gap_us, (gap_us < 0) ? "before" : "after", port_b_us));
+    if (!value[BS_DONE])
+      fail($sformatf("late line_clk: BIST not done within %0.1f us", limit_us));
+    if (value != BIST_PASSED)
+      fail($sformatf("late line_clk: BIST_STATUS %04h, expected %04h", value, BIST_PASSED));
+  endtask
+
+  // Load BIST twice before the line engine can see the first, which leaves it waiting
+  // until rst_n
+  task bist_double_load();
+    realtime loaded_at;
+    $display("%s: BIST loaded twice with the line clock stopped", now_us());
+    vif.line_running = 1'b0;
+    wait_us(1.0);
+    bist_load("first of two, line_clk stopped", loaded_at);
+    bist_load("second of two, line_clk stopped", loaded_at);
+    wait_us(2.0);
+    vif.line_running = 1'b1;
+    $display("%s: line clock back", now_us());
+    bist_watch_waiting("double load with line_clk stopped", loaded_at, sys_cycles_us(SYS_RUN_CYCLES) + 80.0, 1'b0,
+                       16'h0);
+    reg_expect(R_SYS_STATUS, (32'h1 << SS_BIST) | (32'h1 << SS_LOS_CLK), 32'h1 << SS_BIST,
+               "SYS_STATUS while the double load waits");
+  endtask
+
+  // Apply rst_n, which ends BIST and reopens the bus, and access the chip right after it
+  task bist_chip_reset(input string when);
+    bit [63:0] shifted;
+    bit [15:0] value;
+    $display("%s: rst_n %s", now_us(), when);
+    enc.mark_may_since(0);
+    vif.rst_n = 1'b0;
+    #(200.0);
+    vif.rst_n = 1'b1;
+    enc.clear_log();
+    bus_counts_clear();
+    fork
+      begin
+        tap_dr(32, 64'h0, shifted);
+        if (shifted[31:0] != IDCODE_VALUE)
+          fail($sformatf("IDCODE right after rst_n %s: %08h", when, shifted[31:0]));
+      end
+      ring_idle(RING_RESET_ONES - RING_LEAD_ONES);
+    join
+    reg_expect(R_CHIP_ID, 32'hFFFF_FFFF, CHIP_ID_VALUE, {"first ring access after rst_n ", when});
+    reg_expect(R_SYS_STATUS, 32'h1 << SS_BIST, 32'h0, {"SYS_STATUS after rst_n ", when});
+    reg_expect(R_STAT_BASE + ST_TX_CUT_PKTS, 32'hFFFF_FFFF, 32'h0, {"TX_CUT_PKTS cleared by rst_n ", when});
+    bist_status_read(value);
+    if (value != 16'h0)
+      fail($sformatf("BIST_STATUS %04h after rst_n %s, expected 0000", value, when));
+  endtask
+
+  // Start the closed-bus watch and load BIST
+  task bist_load_watched(input string which, output realtime loaded_at);
+    bist_requested = 1'b0;
+    bus_watch_on = 1'b1;
+    fork
+      watch_closed_bus();
+    join_none
+    bist_load(which, loaded_at);
+    bist_requested = 1'b1;
+  endtask
+
   task run_bist_close();
     bit [1:0] status;
     bit [31:0] data;
     bit [3:0] captured;
-    bit [63:0] shifted;
     bit [15:0] bist_status;
     realtime done_at;
+    realtime loaded_at;
     longint cuts;
-    watchdog_us = 5000;
+    watchdog_us = 10000;
     power_up(9, 40);
     acquire_clean(9);
     enc.profile = TR_MIXED;
@@ -1675,54 +1879,41 @@
     wait_us(20.0);
     reg_expect(R_SYS_STATUS, 32'h1 << SS_BIST, 32'h1 << SS_BIST, "SYS_STATUS after BIST");
 
-    // a second run without line_clk keeps the line result of the first
-    $display("%s: second BIST with the line clock stopped", now_us());
+    // runs with line_clk stopped wait for a line run of their own
+    bist_without_line_clock(bist_status);
+    bist_late_line_clock();
+    bist_double_load();
+    tx_counts_check("before rst_n", 1);
+    closed_watch_end();
+
+    // rst_n ends the waiting run, and one load then passes
+    bist_chip_reset("while the double load waits");
+    bist_load_watched("once after rst_n", loaded_at);
+    reg_expect(R_SYS_STATUS, 32'h1 << SS_BIST, 32'h1 << SS_BIST, "SYS_STATUS during BIST after rst_n");
+    bist_wait_done("BIST after rst_n", bist_status);
+    $display("%s: one load after rst_n done %0.1f us after the load", now_us(), us_since(loaded_at));
+    if (bist_status != BIST_PASSED)
+      fail($sformatf("BIST_STATUS %04h after one load following rst_n, expected %04h", bist_status, BIST_PASSED));
+
+    // rst_n in HOLD with line_clk stopped, and no engine starts when the clock returns
+    $display("%s: BIST with the line clock stopped, ended by rst_n in HOLD", now_us());
     vif.line_running = 1'b0;
     wait_us(1.0);
-    tap_ir(IR_BIST, captured);
+    bist_load("line_clk stopped", loaded_at);
+    wait_until_us(loaded_at, sys_cycles_us(SYS_HOLD_CYCLES) + 20.0);
     bist_status_read(bist_status);
-    $display("%s: BIST_STATUS %04h at the start of the second BIST", now_us(), bist_status);
-    if (!bist_status[BS_LINE_DONE] || bist_status[BS_SYS_DONE] || bist_status[BS_DONE])
-      fail($sformatf("BIST_STATUS %04h at the start of the second BIST, expected line done and system running",
-                     bist_status));
-    bist_wait_done("second BIST", bist_status);
-    if (bist_status != BIST_PASSED)
-      fail($sformatf("BIST_STATUS %04h after the second BIST, expected %04h from the line result of the first",
-                     bist_status, BIST_PASSED));
-    reg_expect(R_SYS_STATUS, (32'h1 << SS_BIST) | (32'h1 << SS_LOS_CLK), (32'h1 << SS_BIST) | (32'h1 << SS_LOS_CLK),
-               "SYS_STATUS after the second BIST");
-    vif.line_running = 1'b1;
-    wait_us(2.0);
-    reg_expect(R_SYS_STATUS, (32'h1 << SS_BIST) | (32'h1 << SS_LOS_CLK), 32'h1 << SS_BIST,
-               "SYS_STATUS once the line clock returns");
-    tx_counts_check("before rst_n", 1);
+    $display("%s: BIST_STATUS %04h %0.1f us after the load", now_us(), bist_status, us_since(loaded_at));
+    if (bist_status[BS_DONE] || bist_status[BS_SYS_DONE])
+      fail($sformatf("BIST_STATUS %04h before rst_n with line_clk stopped, expected no done", bist_status));
+    tx_counts_check("before rst_n in HOLD", 0);
     closed_watch_end();
-
-    // rst_n reopens the bus, with accesses right after it ends
-    $display("%s: rst_n after BIST", now_us());
     enc.profile = TR_MIXED;
     enc.len_low = 100;
     enc.len_high = 1000;
-    enc.mark_may_since(0);
-    vif.rst_n = 1'b0;
-    #(200.0);
-    vif.rst_n = 1'b1;
-    enc.clear_log();
-    bus_counts_clear();
-    fork
-      begin
-        tap_dr(32, 64'h0, shifted);
-        if (shifted[31:0] != IDCODE_VALUE)
-          fail($sformatf("IDCODE right after rst_n: %08h", shifted[31:0]));
-      end
-      ring_idle(RING_RESET_ONES - RING_LEAD_ONES);
-    join
-    reg_expect(R_CHIP_ID, 32'hFFFF_FFFF, CHIP_ID_VALUE, "first ring access after rst_n");
-    reg_expect(R_SYS_STATUS, 32'h1 << SS_BIST, 32'h0, "SYS_STATUS after rst_n");
-    reg_expect(R_STAT_BASE + ST_TX_CUT_PKTS, 32'hFFFF_FFFF, 32'h0, "TX_CUT_PKTS cleared by rst_n");
-    bist_status_read(bist_status);
-    if (bist_status != 16'h0)
-      fail($sformatf("BIST_STATUS %04h after rst_n, expected 0000", bist_status));
+    bist_chip_reset("in HOLD with line_clk stopped");
+    wait_us(5.0);
+    vif.line_running = 1'b1;
+    $display("%s: line clock back after rst_n", now_us());
     wait_normal(14, 9, done_at);
     wait_frames(1);
     enc.may_active = 1'b0;
@@ -1732,6 +1923,10 @@
     stats_check("after BIST and rst_n", 8, 0, 0, 0);
     if (out_pkts == 0)
       fail("no packet on the bus after rst_n");
+    bist_status_read(bist_status);
+    $display("%s: BIST_STATUS %04h after the traffic", now_us(), bist_status);
+    if (bist_status != 16'h0)
+      fail($sformatf("BIST_STATUS %04h after rst_n in HOLD and the traffic behind it, expected 0000", bist_status));
   endtask
 
   // ------------------------------------------------------------------
