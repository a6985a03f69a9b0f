diff --git a/rtl/mbist_line.sv b/rtl/mbist_line.sv
index 716d0b1..5bc5d9e 100644
--- a/rtl/mbist_line.sv
+++ b/rtl/mbist_line.sv
@@ -3,6 +3,7 @@
 module mbist_line (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        start_toggle,
 
   output logic        es_bist_en,
@@ -28,9 +29,13 @@ module mbist_line (
   logic            start_seen;
   logic            start_last;
   logic            phase;
+  logic            engine_active;
   logic            engine_done;
   logic            engine_fail;
   logic [31:0]     read_data;
+  logic            sequence_active;
+  logic            sequence_clk;
+  logic            engine_clk;
 
   sync_bit u_sync_bist_start (
     .clk   (clk),
@@ -39,10 +44,20 @@ module mbist_line (
     .q     (start_seen)
   );
 
+  // Clock the sequencer from a start until it is idle again
+  assign sequence_active = (start_seen != start_last) || (state != IDLE);
+
+  clock_gate u_sequence_gate (
+    .clk     (clk),
+    .en      (sequence_active),
+    .scan_en (scan_en),
+    .gclk    (sequence_clk)
+  );
+
   // Test the two elastic store macros in turn
   // Port A stays on its BIST pins until the next chip reset, so that functional
   // writes cannot disturb the system-side test of the same macros.
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge sequence_clk or negedge rst_n) begin
     if (!rst_n) begin
       state      <= IDLE;
       start_last <= 1'b0;
@@ -52,47 +67,49 @@ module mbist_line (
       fail       <= '0;
     end else begin
       start_last <= start_seen;
+
+      // Without a start the gate runs the sequencer only in LAUNCH and WAIT
       if (start_seen != start_last) begin
         state      <= LAUNCH;
         phase      <= 1'b0;
         es_bist_en <= 1'b1;
         done       <= 1'b0;
         fail       <= '0;
-      end else begin
-        case (state)
-          LAUNCH: begin
-            state <= WAIT;
-          end
-          WAIT: begin
-            if (engine_done) begin
-              fail[phase] <= engine_fail;
-              if (phase) begin
-                state <= IDLE;
-                done  <= 1'b1;
-              end else begin
-                phase <= 1'b1;
-                state <= LAUNCH;
-              end
-            end
-          end
-          default: begin
-          end
-        endcase
+      end else if (state == LAUNCH) begin
+        state <= WAIT;
+      end else if (engine_done) begin
+        fail[phase] <= engine_fail;
+        if (phase) begin
+          state <= IDLE;
+          done  <= 1'b1;
+        end else begin
+          phase <= 1'b1;
+          state <= LAUNCH;
+        end
       end
     end
   end
 
   assign read_data = phase ? es1_bist_dout : es0_bist_dout;
 
+  // Clock the March engine only while it runs
+  clock_gate u_engine_gate (
+    .clk     (clk),
+    .en      (engine_active),
+    .scan_en (scan_en),
+    .gclk    (engine_clk)
+  );
+
   mbist_march #(
     .ADDR_BITS (8),
     .PORTS     (2)
   ) u_march (
-    .clk         (clk),
+    .clk         (engine_clk),
     .rst_n       (rst_n),
     .start       (state == LAUNCH),
     .last_addr   (8'd255),
     .port_select ({phase, !phase}),
+    .active      (engine_active),
     .done        (engine_done),
     .fail        (engine_fail),
     .men         (es_bist_men),
diff --git a/rtl/mbist_march.sv b/rtl/mbist_march.sv
index b9d6746..e90f0e1 100644
--- a/rtl/mbist_march.sv
+++ b/rtl/mbist_march.sv
@@ -9,6 +9,7 @@ module mbist_march #(
   input  logic                 start,
   input  logic [ADDR_BITS-1:0] last_addr,
   input  logic [PORTS-1:0]     port_select,
+  output logic                 active,
   output logic                 done,
   output logic                 fail,
 
@@ -50,6 +51,12 @@ module mbist_march #(
   assign address_end = descending ? (address == '0) : (address == last_addr);
   assign element_end = address_end && (single_op || second_op);
 
+  // Flag the cycles in which any register of the engine can change
+  // Outside them the address, element and background hold, so the port flops
+  // and the compare pipeline already hold what they would load. The parent
+  // gates clk with this flag.
+  assign active = start || running || (drain != 2'd0);
+
   // Step through addresses, elements and backgrounds
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/mbist_sys.sv b/rtl/mbist_sys.sv
index e341156..aa6e3f6 100644
--- a/rtl/mbist_sys.sv
+++ b/rtl/mbist_sys.sv
@@ -6,6 +6,9 @@ module mbist_sys (
   input  logic        start_toggle,
   input  logic        line_done,
 
+  input  logic        engine_clk,
+  output logic        engine_active,
+
   output logic        bist_en,
   output logic        bist_wen,
   output logic        bist_ren,
@@ -150,15 +153,21 @@ module mbist_sys (
     read_data |= es1_b_bist_dout & {32{select[7]}};
   end
 
+  // Run the March engine on engine_clk
+  // The top level gates it with the engine's active flag, so that this module and
+  // mbist_march elaborate without the kit's gate cell, as the mutant proofs read
+  // them. The sequencer stays on clk, since an output that follows start_last at
+  // once would differ in the first step of the proof of the start detector.
   mbist_march #(
     .ADDR_BITS (10),
     .PORTS     (PORTS)
   ) u_march (
-    .clk         (clk),
+    .clk         (engine_clk),
     .rst_n       (rst_n),
     .start       (state == LAUNCH),
     .last_addr   ((phase < 3'd4) ? 10'd1023 : 10'd255),
     .port_select (select),
+    .active      (engine_active),
     .done        (engine_done),
     .fail        (engine_fail),
     .men         (engine_men),
diff --git a/rtl/pad_out.sv b/rtl/pad_out.sv
index 17ba1a9..bc0881a 100644
--- a/rtl/pad_out.sv
+++ b/rtl/pad_out.sv
@@ -12,3 +12,19 @@ module pad_out (
   );
 
 endmodule
+
+// Output pad of the packet bus, data, controls and the forwarded clock
+
+module pad_out_bus (
+  input  wire core,
+  output wire pad
+);
+
+  // Drive the 10 pF board load with the 16 mA driver, which spends less of its own
+  // energy on each edge than the 30 mA one; the supply pins are left to the pad ring
+  sg13g2_IOPadOut16mA u_cell (
+    .pad (pad),
+    .c2p (core)
+  );
+
+endmodule
diff --git a/rtl/pkt_core.sv b/rtl/pkt_core.sv
index fff2be1..1689582 100644
--- a/rtl/pkt_core.sv
+++ b/rtl/pkt_core.sv
@@ -262,6 +262,7 @@ module pkt_core #(
   ) u_regs_sys (
     .sys_clk               (sys_clk),
     .sys_rst_n             (sys_rst_n),
+    .scan_en               (scan_en),
     .reg_req               (reg_req),
     .reg_write             (reg_write),
     .reg_addr              (reg_addr),
diff --git a/rtl/rapla_frm.sv b/rtl/rapla_frm.sv
index 56a317f..2004938 100644
--- a/rtl/rapla_frm.sv
+++ b/rtl/rapla_frm.sv
@@ -179,6 +179,8 @@ module rapla_frm #(
   logic [31:0] es_b_bist_dout [2];
   logic        sys_bist_done;
   logic [6:0]  sys_bist_fail;
+  logic        sys_bist_engine_active;
+  logic        sys_bist_engine_clk;
 
   // South edge, east to west
   pad_in u_pad_line_clk (.pad (line_clk), .core (line_clk_core));
@@ -232,51 +234,51 @@ module rapla_frm #(
   (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
 
   // North edge, west to east
-  pad_out u_pad_pkt_data_31 (.core (pkt_data_core[31]), .pad (pkt_data[31]));
-  pad_out u_pad_pkt_data_30 (.core (pkt_data_core[30]), .pad (pkt_data[30]));
-  pad_out u_pad_pkt_data_29 (.core (pkt_data_core[29]), .pad (pkt_data[29]));
-  pad_out u_pad_pkt_data_28 (.core (pkt_data_core[28]), .pad (pkt_data[28]));
-  pad_out u_pad_pkt_data_27 (.core (pkt_data_core[27]), .pad (pkt_data[27]));
-  pad_out u_pad_pkt_data_26 (.core (pkt_data_core[26]), .pad (pkt_data[26]));
-  pad_out u_pad_pkt_data_25 (.core (pkt_data_core[25]), .pad (pkt_data[25]));
-  pad_out u_pad_pkt_data_24 (.core (pkt_data_core[24]), .pad (pkt_data[24]));
-  pad_out u_pad_pkt_data_23 (.core (pkt_data_core[23]), .pad (pkt_data[23]));
-  pad_out u_pad_pkt_data_22 (.core (pkt_data_core[22]), .pad (pkt_data[22]));
-  pad_out u_pad_pkt_data_21 (.core (pkt_data_core[21]), .pad (pkt_data[21]));
-  pad_out u_pad_pkt_data_20 (.core (pkt_data_core[20]), .pad (pkt_data[20]));
-  pad_out u_pad_pkt_data_19 (.core (pkt_data_core[19]), .pad (pkt_data[19]));
-  pad_out u_pad_pkt_data_18 (.core (pkt_data_core[18]), .pad (pkt_data[18]));
-  pad_out u_pad_pkt_data_17 (.core (pkt_data_core[17]), .pad (pkt_data[17]));
-  pad_out u_pad_pkt_data_16 (.core (pkt_data_core[16]), .pad (pkt_data[16]));
-  pad_out u_pad_pkt_data_15 (.core (pkt_data_core[15]), .pad (pkt_data[15]));
-  pad_out u_pad_pkt_data_14 (.core (pkt_data_core[14]), .pad (pkt_data[14]));
-  pad_out u_pad_pkt_data_13 (.core (pkt_data_core[13]), .pad (pkt_data[13]));
-  pad_out u_pad_pkt_data_12 (.core (pkt_data_core[12]), .pad (pkt_data[12]));
+  pad_out_bus u_pad_pkt_data_31 (.core (pkt_data_core[31]), .pad (pkt_data[31]));
+  pad_out_bus u_pad_pkt_data_30 (.core (pkt_data_core[30]), .pad (pkt_data[30]));
+  pad_out_bus u_pad_pkt_data_29 (.core (pkt_data_core[29]), .pad (pkt_data[29]));
+  pad_out_bus u_pad_pkt_data_28 (.core (pkt_data_core[28]), .pad (pkt_data[28]));
+  pad_out_bus u_pad_pkt_data_27 (.core (pkt_data_core[27]), .pad (pkt_data[27]));
+  pad_out_bus u_pad_pkt_data_26 (.core (pkt_data_core[26]), .pad (pkt_data[26]));
+  pad_out_bus u_pad_pkt_data_25 (.core (pkt_data_core[25]), .pad (pkt_data[25]));
+  pad_out_bus u_pad_pkt_data_24 (.core (pkt_data_core[24]), .pad (pkt_data[24]));
+  pad_out_bus u_pad_pkt_data_23 (.core (pkt_data_core[23]), .pad (pkt_data[23]));
+  pad_out_bus u_pad_pkt_data_22 (.core (pkt_data_core[22]), .pad (pkt_data[22]));
+  pad_out_bus u_pad_pkt_data_21 (.core (pkt_data_core[21]), .pad (pkt_data[21]));
+  pad_out_bus u_pad_pkt_data_20 (.core (pkt_data_core[20]), .pad (pkt_data[20]));
+  pad_out_bus u_pad_pkt_data_19 (.core (pkt_data_core[19]), .pad (pkt_data[19]));
+  pad_out_bus u_pad_pkt_data_18 (.core (pkt_data_core[18]), .pad (pkt_data[18]));
+  pad_out_bus u_pad_pkt_data_17 (.core (pkt_data_core[17]), .pad (pkt_data[17]));
+  pad_out_bus u_pad_pkt_data_16 (.core (pkt_data_core[16]), .pad (pkt_data[16]));
+  pad_out_bus u_pad_pkt_data_15 (.core (pkt_data_core[15]), .pad (pkt_data[15]));
+  pad_out_bus u_pad_pkt_data_14 (.core (pkt_data_core[14]), .pad (pkt_data[14]));
+  pad_out_bus u_pad_pkt_data_13 (.core (pkt_data_core[13]), .pad (pkt_data[13]));
+  pad_out_bus u_pad_pkt_data_12 (.core (pkt_data_core[12]), .pad (pkt_data[12]));
   (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
   (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
   (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
   (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
 
   // East edge, north to south
-  pad_out u_pad_pkt_data_11 (.core (pkt_data_core[11]), .pad (pkt_data[11]));
-  pad_out u_pad_pkt_data_10 (.core (pkt_data_core[10]), .pad (pkt_data[10]));
-  pad_out u_pad_pkt_data_9 (.core (pkt_data_core[9]), .pad (pkt_data[9]));
-  pad_out u_pad_pkt_data_8 (.core (pkt_data_core[8]), .pad (pkt_data[8]));
-  pad_out u_pad_pkt_data_7 (.core (pkt_data_core[7]), .pad (pkt_data[7]));
-  pad_out u_pad_pkt_data_6 (.core (pkt_data_core[6]), .pad (pkt_data[6]));
-  pad_out u_pad_pkt_data_5 (.core (pkt_data_core[5]), .pad (pkt_data[5]));
-  pad_out u_pad_pkt_data_4 (.core (pkt_data_core[4]), .pad (pkt_data[4]));
-  pad_out u_pad_pkt_data_3 (.core (pkt_data_core[3]), .pad (pkt_data[3]));
-  pad_out u_pad_pkt_data_2 (.core (pkt_data_core[2]), .pad (pkt_data[2]));
-  pad_out u_pad_pkt_data_1 (.core (pkt_data_core[1]), .pad (pkt_data[1]));
-  pad_out u_pad_pkt_data_0 (.core (pkt_data_core[0]), .pad (pkt_data[0]));
-  pad_out u_pad_pkt_val (.core (pkt_val_core), .pad (pkt_val));
-  pad_out u_pad_pkt_sop (.core (pkt_sop_core), .pad (pkt_sop));
-  pad_out u_pad_pkt_eop (.core (pkt_eop_core), .pad (pkt_eop));
-  pad_out u_pad_pkt_mod_1 (.core (pkt_mod_core[1]), .pad (pkt_mod[1]));
-  pad_out u_pad_pkt_mod_0 (.core (pkt_mod_core[0]), .pad (pkt_mod[0]));
-  pad_out u_pad_pkt_err (.core (pkt_err_core), .pad (pkt_err));
-  pad_out u_pad_pkt_clk (.core (pkt_clk_core), .pad (pkt_clk));
+  pad_out_bus u_pad_pkt_data_11 (.core (pkt_data_core[11]), .pad (pkt_data[11]));
+  pad_out_bus u_pad_pkt_data_10 (.core (pkt_data_core[10]), .pad (pkt_data[10]));
+  pad_out_bus u_pad_pkt_data_9 (.core (pkt_data_core[9]), .pad (pkt_data[9]));
+  pad_out_bus u_pad_pkt_data_8 (.core (pkt_data_core[8]), .pad (pkt_data[8]));
+  pad_out_bus u_pad_pkt_data_7 (.core (pkt_data_core[7]), .pad (pkt_data[7]));
+  pad_out_bus u_pad_pkt_data_6 (.core (pkt_data_core[6]), .pad (pkt_data[6]));
+  pad_out_bus u_pad_pkt_data_5 (.core (pkt_data_core[5]), .pad (pkt_data[5]));
+  pad_out_bus u_pad_pkt_data_4 (.core (pkt_data_core[4]), .pad (pkt_data[4]));
+  pad_out_bus u_pad_pkt_data_3 (.core (pkt_data_core[3]), .pad (pkt_data[3]));
+  pad_out_bus u_pad_pkt_data_2 (.core (pkt_data_core[2]), .pad (pkt_data[2]));
+  pad_out_bus u_pad_pkt_data_1 (.core (pkt_data_core[1]), .pad (pkt_data[1]));
+  pad_out_bus u_pad_pkt_data_0 (.core (pkt_data_core[0]), .pad (pkt_data[0]));
+  pad_out_bus u_pad_pkt_val (.core (pkt_val_core), .pad (pkt_val));
+  pad_out_bus u_pad_pkt_sop (.core (pkt_sop_core), .pad (pkt_sop));
+  pad_out_bus u_pad_pkt_eop (.core (pkt_eop_core), .pad (pkt_eop));
+  pad_out_bus u_pad_pkt_mod_1 (.core (pkt_mod_core[1]), .pad (pkt_mod[1]));
+  pad_out_bus u_pad_pkt_mod_0 (.core (pkt_mod_core[0]), .pad (pkt_mod[0]));
+  pad_out_bus u_pad_pkt_err (.core (pkt_err_core), .pad (pkt_err));
+  pad_out_bus u_pad_pkt_clk (.core (pkt_clk_core), .pad (pkt_clk));
   pad_in u_pad_sys_clk (.pad (sys_clk), .core (sys_clk_core));
   (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
   (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
@@ -394,6 +396,7 @@ module rapla_frm #(
   ring_if u_ring_if (
     .ring_clk          (ring_clk_core),
     .ring_rst_n        (ring_rst_n),
+    .scan_en           (scan_en),
     .ring_in           (ring_in_core),
     .ring_out          (ring_out_core),
     .line_ready        (line_ready),
@@ -420,6 +423,7 @@ module rapla_frm #(
     .clk          (line_clk_core),
     .rst_n        (line_pad_rst_n),
     .domain_rst_n (line_rst_n),
+    .scan_en      (scan_en),
     .req          (line_req),
     .bus_write    (line_write),
     .bus_commit   (line_commit),
@@ -438,6 +442,7 @@ module rapla_frm #(
     .clk          (sys_clk_core),
     .rst_n        (sys_pad_rst_n),
     .domain_rst_n (sys_rst_n),
+    .scan_en      (scan_en),
     .req          (sys_req),
     .bus_write    (sys_write),
     .bus_commit   (sys_commit),
@@ -790,6 +795,7 @@ module rapla_frm #(
   mbist_line u_mbist_line (
     .clk           (line_clk_core),
     .rst_n         (line_pad_rst_n),
+    .scan_en       (scan_en),
     .start_toggle  (bist_start),
     .es_bist_en    (es_bist_en),
     .es_bist_men   (es_bist_men),
@@ -803,11 +809,22 @@ module rapla_frm #(
     .fail          (line_bist_fail)
   );
 
+  // Gate the system engine's March engine on its own flag
+  // The gate stands here, outside mbist_sys, for the reason given there.
+  clock_gate u_sys_bist_engine_gate (
+    .clk     (sys_clk_core),
+    .en      (sys_bist_engine_active),
+    .scan_en (scan_en),
+    .gclk    (sys_bist_engine_clk)
+  );
+
   mbist_sys u_mbist_sys (
     .clk             (sys_clk_core),
     .rst_n           (sys_pad_rst_n),
     .start_toggle    (bist_start),
     .line_done       (line_bist_done),
+    .engine_clk      (sys_bist_engine_clk),
+    .engine_active   (sys_bist_engine_active),
     .bist_en         (sys_bist_en),
     .bist_wen        (sys_bist_wen),
     .bist_ren        (sys_bist_ren),
diff --git a/rtl/reg_target.sv b/rtl/reg_target.sv
index d433e0e..b1885c5 100644
--- a/rtl/reg_target.sv
+++ b/rtl/reg_target.sv
@@ -4,6 +4,7 @@ module reg_target (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        domain_rst_n,
+  input  logic        scan_en,
 
   input  logic        req,
   input  logic        bus_write,
@@ -28,6 +29,8 @@ module reg_target (
 
   target_state_t state;
   logic          req_seen;
+  logic          busy;
+  logic          target_clk;
 
   sync_bit u_sync_request (
     .clk   (clk),
@@ -36,8 +39,19 @@ module reg_target (
     .q     (req_seen)
   );
 
+  // Clock the target only from a new request until it is answered
+  assign busy = (req_seen != ack) || (state != IDLE);
+
+  clock_gate u_clock_gate (
+    .clk     (clk),
+    .en      (busy),
+    .scan_en (scan_en),
+    .gclk    (target_clk)
+  );
+
   // Serve reads, stage writes and commit them on the second request
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The gate lets IDLE through only with a new request.
+  always_ff @(posedge target_clk or negedge rst_n) begin
     if (!rst_n) begin
       state     <= IDLE;
       ack       <= 1'b0;
@@ -53,21 +67,19 @@ module reg_target (
       end else begin
         case (state)
           IDLE: begin
-            if (req_seen != ack) begin
-              if (bus_commit) begin
-                reg_req   <= 1'b1;
-                reg_write <= 1'b1;
-                state     <= ACCESS;
-              end else if (bus_write) begin
-                reg_addr  <= bus_addr;
-                reg_wdata <= bus_wdata;
-                ack       <= req_seen;
-              end else begin
-                reg_req   <= 1'b1;
-                reg_write <= 1'b0;
-                reg_addr  <= bus_addr;
-                state     <= ACCESS;
-              end
+            if (bus_commit) begin
+              reg_req   <= 1'b1;
+              reg_write <= 1'b1;
+              state     <= ACCESS;
+            end else if (bus_write) begin
+              reg_addr  <= bus_addr;
+              reg_wdata <= bus_wdata;
+              ack       <= req_seen;
+            end else begin
+              reg_req   <= 1'b1;
+              reg_write <= 1'b0;
+              reg_addr  <= bus_addr;
+              state     <= ACCESS;
             end
           end
           ACCESS: begin
diff --git a/rtl/regs_line.sv b/rtl/regs_line.sv
index 0e8d814..dc3005b 100644
--- a/rtl/regs_line.sv
+++ b/rtl/regs_line.sv
@@ -54,16 +54,32 @@ module regs_line (
   logic        b2_increment;
   logic        b3_increment;
   logic [31:0] counter [COUNTERS];
+  logic        cfg_load;
+  logic        cfg_clk;
+  logic        alarm_clear_load;
+  logic        alarm_clear_clk;
+  logic        counter_clear_load;
+  logic        counter_clear_clk;
+  logic        read_clk;
 
   assign write_strobe = reg_req && reg_write;
 
   // Hold the configuration
-  always_ff @(posedge line_clk or negedge line_rst_n) begin
+  assign cfg_load = write_strobe && (reg_addr == ADDR_LINE_CFG);
+
+  clock_gate u_cfg_gate (
+    .clk     (line_clk),
+    .en      (cfg_load),
+    .scan_en (scan_en),
+    .gclk    (cfg_clk)
+  );
+
+  always_ff @(posedge cfg_clk or negedge line_rst_n) begin
     if (!line_rst_n) begin
       cfg_descramble_en <= 1'b1;
       cfg_lof_frames    <= 5'd24;
       cfg_los_log2      <= 5'd8;
-    end else if (write_strobe && reg_addr == ADDR_LINE_CFG) begin
+    end else begin
       cfg_descramble_en <= reg_wdata[0];
       cfg_lof_frames    <= reg_wdata[12:8];
       cfg_los_log2      <= reg_wdata[20:16];
@@ -81,12 +97,37 @@ module regs_line (
                       ais, lop, los, lof, oof};
 
   // Register the clear masks first, so that the address decode stays off the counter paths
-  always_ff @(posedge line_clk or negedge line_rst_n) begin
+  // Each mask is clocked on its write and on the cycle after it, which returns
+  // the mask to zero.
+  assign alarm_clear_load = (write_strobe && reg_addr == ADDR_LINE_ALARM) || (alarm_clear != '0);
+  assign counter_clear_load = (write_strobe && reg_addr == ADDR_CNT_CLEAR) || (counter_clear != '0);
+
+  clock_gate u_alarm_clear_gate (
+    .clk     (line_clk),
+    .en      (alarm_clear_load),
+    .scan_en (scan_en),
+    .gclk    (alarm_clear_clk)
+  );
+
+  clock_gate u_counter_clear_gate (
+    .clk     (line_clk),
+    .en      (counter_clear_load),
+    .scan_en (scan_en),
+    .gclk    (counter_clear_clk)
+  );
+
+  always_ff @(posedge alarm_clear_clk or negedge line_rst_n) begin
+    if (!line_rst_n) begin
+      alarm_clear <= '0;
+    end else begin
+      alarm_clear <= (write_strobe && reg_addr == ADDR_LINE_ALARM) ? reg_wdata[11:0] : 12'd0;
+    end
+  end
+
+  always_ff @(posedge counter_clear_clk or negedge line_rst_n) begin
     if (!line_rst_n) begin
-      alarm_clear   <= '0;
       counter_clear <= '0;
     end else begin
-      alarm_clear   <= (write_strobe && reg_addr == ADDR_LINE_ALARM) ? reg_wdata[11:0] : 12'd0;
       counter_clear <= (write_strobe && reg_addr == ADDR_CNT_CLEAR) ? reg_wdata[7:0] : 8'd0;
     end
   end
@@ -182,10 +223,17 @@ module regs_line (
   );
 
   // Return read data one cycle after the request
-  always_ff @(posedge line_clk or negedge line_rst_n) begin
+  clock_gate u_read_gate (
+    .clk     (line_clk),
+    .en      (reg_req),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  always_ff @(posedge read_clk or negedge line_rst_n) begin
     if (!line_rst_n) begin
       reg_rdata <= '0;
-    end else if (reg_req) begin
+    end else begin
       case (reg_addr)
         ADDR_LINE_CFG:    reg_rdata <= {11'd0, cfg_los_log2, 3'd0, cfg_lof_frames, 7'd0, cfg_descramble_en};
         ADDR_LINE_STATUS: reg_rdata <= status_word;
diff --git a/rtl/regs_sys.sv b/rtl/regs_sys.sv
index ba51750..1e9fd79 100644
--- a/rtl/regs_sys.sv
+++ b/rtl/regs_sys.sv
@@ -5,6 +5,7 @@ module regs_sys #(
 ) (
   input  logic                     sys_clk,
   input  logic                     sys_rst_n,
+  input  logic                     scan_en,
 
   input  logic                     reg_req,
   input  logic                     reg_write,
@@ -48,28 +49,68 @@ module regs_sys #(
   logic [3:0]  alarm_set;
   logic [3:0]  alarm_clear;
   logic [31:0] read_value;
+  logic        cfg_load;
+  logic        cfg_clk;
+  logic        min_len_load;
+  logic        min_len_clk;
+  logic        max_len_load;
+  logic        max_len_clk;
+  logic        clear_load;
+  logic        clear_clk;
+  logic        read_clk;
 
   assign write_strobe = reg_req & reg_write;
   assign read_strobe = reg_req & ~reg_write;
 
-  // Write configuration
-  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
+  // Write configuration, each register on its own gated clock
+  assign cfg_load = write_strobe && (reg_addr == SYS_CFG);
+  assign min_len_load = write_strobe && (reg_addr == MIN_LEN);
+  assign max_len_load = write_strobe && (reg_addr == MAX_LEN);
+
+  clock_gate u_cfg_gate (
+    .clk     (sys_clk),
+    .en      (cfg_load),
+    .scan_en (scan_en),
+    .gclk    (cfg_clk)
+  );
+
+  clock_gate u_min_len_gate (
+    .clk     (sys_clk),
+    .en      (min_len_load),
+    .scan_en (scan_en),
+    .gclk    (min_len_clk)
+  );
+
+  clock_gate u_max_len_gate (
+    .clk     (sys_clk),
+    .en      (max_len_load),
+    .scan_en (scan_en),
+    .gclk    (max_len_clk)
+  );
+
+  always_ff @(posedge cfg_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       cfg_pos_descramble_en <= 1'b1;
       cfg_fwd_err <= 1'b0;
+    end else begin
+      cfg_pos_descramble_en <= reg_wdata[0];
+      cfg_fwd_err <= reg_wdata[1];
+    end
+  end
+
+  always_ff @(posedge min_len_clk or negedge sys_rst_n) begin
+    if (!sys_rst_n) begin
       cfg_min_len <= 14'd8;
+    end else begin
+      cfg_min_len <= reg_wdata[13:0];
+    end
+  end
+
+  always_ff @(posedge max_len_clk or negedge sys_rst_n) begin
+    if (!sys_rst_n) begin
       cfg_max_len <= 14'd5888;
-    end else if (write_strobe) begin
-      if (reg_addr == SYS_CFG) begin
-        cfg_pos_descramble_en <= reg_wdata[0];
-        cfg_fwd_err <= reg_wdata[1];
-      end
-      if (reg_addr == MIN_LEN) begin
-        cfg_min_len <= reg_wdata[13:0];
-      end
-      if (reg_addr == MAX_LEN) begin
-        cfg_max_len <= reg_wdata[13:0];
-      end
+    end else begin
+      cfg_max_len <= reg_wdata[13:0];
     end
   end
 
@@ -86,7 +127,18 @@ module regs_sys #(
   end
 
   // Pulse counter clears for one cycle
-  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
+  // The clock runs on the write and on the cycle after it, which returns the
+  // pulse to zero.
+  assign clear_load = (write_strobe && reg_addr == STAT_CLEAR) || (stat_clear != '0);
+
+  clock_gate u_clear_gate (
+    .clk     (sys_clk),
+    .en      (clear_load),
+    .scan_en (scan_en),
+    .gclk    (clear_clk)
+  );
+
+  always_ff @(posedge clear_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       stat_clear <= '0;
     end else if (write_strobe && reg_addr == STAT_CLEAR) begin
@@ -116,10 +168,17 @@ module regs_sys #(
     end
   end
 
-  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
+  clock_gate u_read_gate (
+    .clk     (sys_clk),
+    .en      (read_strobe),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  always_ff @(posedge read_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       reg_rdata <= '0;
-    end else if (read_strobe) begin
+    end else begin
       reg_rdata <= read_value;
     end
   end
diff --git a/rtl/ring_channel.sv b/rtl/ring_channel.sv
index 236f11a..d567464 100644
--- a/rtl/ring_channel.sv
+++ b/rtl/ring_channel.sv
@@ -3,6 +3,7 @@
 module ring_channel (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        launch,
   input  logic        launch_write,
@@ -32,6 +33,8 @@ module ring_channel (
   logic           ack_seen;
   logic           answered;
   logic           done;
+  logic           busy;
+  logic           channel_clk;
 
   sync_bit u_sync_ack (
     .clk   (clk),
@@ -43,10 +46,21 @@ module ring_channel (
   // The domain has answered every request sent so far
   assign answered = (ack_seen == req);
 
+  // Clock the channel only from a launch until it is idle again
+  assign busy = launch || (state != IDLE);
+
+  clock_gate u_clock_gate (
+    .clk     (clk),
+    .en      (busy),
+    .scan_en (scan_en),
+    .gclk    (channel_clk)
+  );
+
   // Run one access and its deadline
   // A write is only staged by its first request. The commit request follows only
   // when the first was answered in time, so a write that timed out never commits.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The gate lets IDLE through only with a launch.
+  always_ff @(posedge channel_clk or negedge rst_n) begin
     if (!rst_n) begin
       state      <= IDLE;
       req        <= 1'b0;
@@ -58,15 +72,13 @@ module ring_channel (
     end else begin
       case (state)
         IDLE: begin
-          if (launch) begin
-            state      <= WAIT;
-            req        <= ~req;
-            done       <= 1'b0;
-            bus_write  <= launch_write;
-            bus_commit <= 1'b0;
-            bus_addr   <= launch_addr;
-            bus_wdata  <= launch_wdata;
-          end
+          state      <= WAIT;
+          req        <= ~req;
+          done       <= 1'b0;
+          bus_write  <= launch_write;
+          bus_commit <= 1'b0;
+          bus_addr   <= launch_addr;
+          bus_wdata  <= launch_wdata;
         end
         WAIT: begin
           if (answered) begin
diff --git a/rtl/ring_if.sv b/rtl/ring_if.sv
index 4f45137..6c2cb41 100644
--- a/rtl/ring_if.sv
+++ b/rtl/ring_if.sv
@@ -3,6 +3,7 @@
 module ring_if (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
+  input  logic        scan_en,
   input  logic        ring_in,
   output logic        ring_out,
 
@@ -120,6 +121,18 @@ module ring_if (
   logic        read_start;
   logic        write_start;
 
+  logic        request_load;
+  logic        request_clk;
+  logic        decode_load;
+  logic        decode_clk;
+  logic        read_local;
+  logic        read_domain;
+  logic        data_window;
+  logic        data_load;
+  logic        data_clk;
+  logic        scratch_load;
+  logic        scratch_clk;
+
   // Sample the ring and delay it by four more stages
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -200,10 +213,19 @@ module ring_if (
   assign hop_received = {pipe[2:0], in_bit};
   assign request_now  = {request, in_bit};
 
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+  assign request_load = in_frame && (position <= POS_ADDR_END);
+
+  clock_gate u_request_gate (
+    .clk     (ring_clk),
+    .en      (request_load),
+    .scan_en (scan_en),
+    .gclk    (request_clk)
+  );
+
+  always_ff @(posedge request_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       request <= '0;
-    end else if (in_frame && (position <= POS_ADDR_END)) begin
+    end else begin
       request <= request_now[10:0];
     end
   end
@@ -234,13 +256,32 @@ module ring_if (
                         sys_channel_ready && !sys_in_reset) ||
                        (write_start && (domain == DOMAIN_SYS) && domain_ready_now);
 
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+  // Keep the command and address of an access for the rest of its frame
+  assign decode_load = at_addr_end && execute;
+
+  clock_gate u_decode_gate (
+    .clk     (ring_clk),
+    .en      (decode_load),
+    .scan_en (scan_en),
+    .gclk    (decode_clk)
+  );
+
+  always_ff @(posedge decode_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      hop_shift  <= 4'b0000;
-      execute    <= 1'b0;
       is_write   <= 1'b0;
       domain     <= '0;
       local_addr <= '0;
+    end else begin
+      is_write   <= request_now[10];
+      domain     <= request_now[9:8];
+      local_addr <= request_now[7:0];
+    end
+  end
+
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      hop_shift  <= 4'b0000;
+      execute    <= 1'b0;
       failed     <= 1'b0;
       insert     <= 1'b0;
       status     <= STATUS_DONE;
@@ -260,10 +301,7 @@ module ring_if (
       end
 
       // Classify the access and start reads at once
-      if (at_addr_end && execute) begin
-        is_write   <= request_now[10];
-        domain     <= request_now[9:8];
-        local_addr <= request_now[7:0];
+      if (decode_load) begin
         if (request_now[11] || (request_now[9:8] == 2'd3)) begin
           failed <= 1'b1;
         end else if (!request_now[10] && (request_now[9:8] != DOMAIN_RING)) begin
@@ -313,17 +351,29 @@ module ring_if (
   assign sys_deadline  = (at_read_load || at_status) && execute && (domain == DOMAIN_SYS);
 
   // Shift write data in and read data out
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+  assign read_local  = at_read_load && execute && !is_write && !failed && (domain == DOMAIN_RING);
+  assign read_domain = at_read_load && execute && !is_write && !failed && domain_complete;
+  assign data_window = in_frame && (position >= POS_DATA_BEG) && (position <= POS_DATA_END);
+  assign data_load   = read_local || read_domain || insert || data_window;
+
+  clock_gate u_data_gate (
+    .clk     (ring_clk),
+    .en      (data_load),
+    .scan_en (scan_en),
+    .gclk    (data_clk)
+  );
+
+  always_ff @(posedge data_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       data <= '0;
     end else begin
-      if (at_read_load && execute && !is_write && !failed && (domain == DOMAIN_RING)) begin
+      if (read_local) begin
         data <= local_rdata;
-      end else if (at_read_load && execute && !is_write && !failed && domain_complete) begin
+      end else if (read_domain) begin
         data <= domain_rdata;
       end else if (insert) begin
         data <= {data[30:0], 1'b0};
-      end else if (in_frame && (position >= POS_DATA_BEG) && (position <= POS_DATA_END)) begin
+      end else begin
         data <= {data[30:0], in_bit};
       end
     end
@@ -339,17 +389,29 @@ module ring_if (
     endcase
   end
 
+  assign scratch_load = write_start && (domain == DOMAIN_RING) && (local_addr == 8'h01);
+
+  clock_gate u_scratch_gate (
+    .clk     (ring_clk),
+    .en      (scratch_load),
+    .scan_en (scan_en),
+    .gclk    (scratch_clk)
+  );
+
+  always_ff @(posedge scratch_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      scratch <= '0;
+    end else begin
+      scratch <= data;
+    end
+  end
+
+  // Hold each soft reset request until the domain is seen in reset
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      scratch           <= '0;
       line_soft_request <= 1'b0;
       sys_soft_request  <= 1'b0;
     end else begin
-      if (write_start && (domain == DOMAIN_RING) && (local_addr == 8'h01)) begin
-        scratch <= data;
-      end
-
-      // Hold each soft reset request until the domain is seen in reset
       if (write_start && (domain == DOMAIN_RING) && (local_addr == 8'h02) && data[0]) begin
         line_soft_request <= 1'b1;
       end else if (line_in_reset) begin
@@ -385,6 +447,7 @@ module ring_if (
   ring_channel u_line_channel (
     .clk          (ring_clk),
     .rst_n        (ring_rst_n),
+    .scan_en      (scan_en),
     .launch       (line_launch),
     .launch_write (write_start),
     .launch_addr  (write_start ? local_addr : request_now[7:0]),
@@ -404,6 +467,7 @@ module ring_if (
   ring_channel u_sys_channel (
     .clk          (ring_clk),
     .rst_n        (ring_rst_n),
+    .scan_en      (scan_en),
     .launch       (sys_launch),
     .launch_write (write_start),
     .launch_addr  (write_start ? local_addr : request_now[7:0]),
