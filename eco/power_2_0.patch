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
index 56a317f..86f4d38 100644
--- a/rtl/rapla_frm.sv
+++ b/rtl/rapla_frm.sv
@@ -232,51 +232,51 @@ module rapla_frm #(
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
