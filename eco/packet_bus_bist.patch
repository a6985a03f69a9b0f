diff --git a/rtl/pkt_core.sv b/rtl/pkt_core.sv
index a78a85b..fff2be1 100644
--- a/rtl/pkt_core.sv
+++ b/rtl/pkt_core.sv
@@ -30,6 +30,7 @@ module pkt_core #(
   input  logic        line_heartbeat,
   input  logic        line_in_reset_s,
   input  logic        pl3_close_req,
+  input  logic        bist_en,
 
   input  logic        reg_req,
   input  logic        reg_write,
@@ -106,6 +107,10 @@ module pkt_core #(
   logic [STAT_COUNTERS-1:0] stat_clear;
   logic [4:0]  stat_index;
   logic [31:0] stat_value;
+  logic        pl3_close;
+
+  // Close the packet bus from the start of BIST until the pad reset
+  assign pl3_close = pl3_close_req | bist_en;
 
   pb_arbiter u_pb_arbiter (
     .sys_clk       (sys_clk),
@@ -184,7 +189,7 @@ module pkt_core #(
     .word_eop      (word_eop),
     .word_mod      (word_mod),
     .word_err      (word_err),
-    .pl3_close_req (pl3_close_req),
+    .pl3_close_req (pl3_close),
     .pl3_idle      (pl3_idle),
     .pkt_data_o    (pkt_data_o),
     .pkt_val_o     (pkt_val_o),
@@ -269,6 +274,7 @@ module pkt_core #(
     .los_clk               (los_clk),
     .line_in_reset_s       (line_in_reset_s),
     .buffer_empty          (buffer_empty),
+    .bist_en               (bist_en),
     .buffer_level          (buffer_level),
     .desc_level            (desc_level),
     .ev_drop_buf_full      (ev_drop_buf_full),
diff --git a/rtl/rapla_frm.sv b/rtl/rapla_frm.sv
index 7ff06cc..56a317f 100644
--- a/rtl/rapla_frm.sv
+++ b/rtl/rapla_frm.sv
@@ -617,6 +617,7 @@ module rapla_frm #(
     .line_heartbeat        (line_heartbeat),
     .line_in_reset_s       (line_in_reset_s),
     .pl3_close_req         (pl3_close_req),
+    .bist_en               (sys_bist_en),
     .reg_req               (sys_reg_req),
     .reg_write             (sys_reg_write),
     .reg_addr              (sys_reg_addr),
diff --git a/rtl/regs_sys.sv b/rtl/regs_sys.sv
index e92c3c2..ba51750 100644
--- a/rtl/regs_sys.sv
+++ b/rtl/regs_sys.sv
@@ -20,6 +20,7 @@ module regs_sys #(
   input  logic                     los_clk,
   input  logic                     line_in_reset_s,
   input  logic                     buffer_empty,
+  input  logic                     bist_en,
   input  logic [11:0]              buffer_level,
   input  logic [9:0]               desc_level,
 
@@ -105,7 +106,7 @@ module regs_sys #(
     end else begin
       case (reg_addr)
         SYS_CFG: read_value = {30'd0, cfg_fwd_err, cfg_pos_descramble_en};
-        SYS_STATUS: read_value = {29'd0, buffer_empty, line_in_reset_s, los_clk};
+        SYS_STATUS: read_value = {28'd0, bist_en, buffer_empty, line_in_reset_s, los_clk};
         SYS_ALARM: read_value = {28'd0, alarm};
         MIN_LEN: read_value = {18'd0, cfg_min_len};
         MAX_LEN: read_value = {18'd0, cfg_max_len};
