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
diff --git a/rtl/rapla_frm.sv b/rtl/rapla_frm.sv
index 56a317f..af24867 100644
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
@@ -790,6 +792,7 @@ module rapla_frm #(
   mbist_line u_mbist_line (
     .clk           (line_clk_core),
     .rst_n         (line_pad_rst_n),
+    .scan_en       (scan_en),
     .start_toggle  (bist_start),
     .es_bist_en    (es_bist_en),
     .es_bist_men   (es_bist_men),
@@ -803,11 +806,22 @@ module rapla_frm #(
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
