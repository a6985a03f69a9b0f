diff --git a/rtl/desc_fifo.sv b/rtl/desc_fifo.sv
index 40628f3..94ebd4c 100644
--- a/rtl/desc_fifo.sv
+++ b/rtl/desc_fifo.sv
@@ -3,6 +3,7 @@
 module desc_fifo (
   input  logic        sys_clk,
   input  logic        sys_rst_n,
+  input  logic        scan_en,
 
   input  logic        df_push,
   input  logic [15:0] df_desc,
@@ -42,6 +43,8 @@ module desc_fifo (
   logic [1:0]  buffer_write_select;
   logic [1:0]  buffer_read_select;
   logic [15:0] buffer_desc [3];
+  logic [2:0]  buffer_load;
+  logic [2:0]  buffer_clk;
 
   // Write through the bit mask
   // Descriptor 2n goes to bits [31:16] of entry n and descriptor 2n+1 to [15:0].
@@ -107,17 +110,33 @@ module desc_fifo (
   // Capture the fetched half behind the macro
   assign fetched_desc = fetch_half ? df_dout[15:0] : df_dout[31:16];
 
+  // Clock each head entry only when it takes a fetched descriptor
+  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
+    assign buffer_load[entry] = fetch_pending && (buffer_write_select == 2'(entry));
+
+    clock_gate u_clock_gate (
+      .clk     (sys_clk),
+      .en      (buffer_load[entry]),
+      .scan_en (scan_en),
+      .gclk    (buffer_clk[entry])
+    );
+
+    always_ff @(posedge buffer_clk[entry] or negedge sys_rst_n) begin
+      if (!sys_rst_n) begin
+        buffer_desc[entry] <= '0;
+      end else begin
+        buffer_desc[entry] <= fetched_desc;
+      end
+    end
+  end
+
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
-      buffer_desc[0] <= '0;
-      buffer_desc[1] <= '0;
-      buffer_desc[2] <= '0;
       buffer_write_select <= '0;
       buffer_read_select <= '0;
       buffer_count <= '0;
     end else begin
       if (fetch_pending) begin
-        buffer_desc[buffer_write_select] <= fetched_desc;
         buffer_write_select <= (buffer_write_select == 2'd2) ? 2'd0 : buffer_write_select + 2'd1;
       end
       if (pop_accept) begin
diff --git a/rtl/frm_align.sv b/rtl/frm_align.sv
index b44061f..aa4f875 100644
--- a/rtl/frm_align.sv
+++ b/rtl/frm_align.sv
@@ -3,6 +3,7 @@
 module frm_align (
   input  logic        line_clk,
   input  logic        line_rst_n,
+  input  logic        scan_en,
   input  logic [31:0] line_word,
   input  logic [4:0]  cfg_lof_frames,
   input  logic [4:0]  cfg_los_log2,
@@ -54,6 +55,10 @@ module frm_align (
   logic [13:0] frame_timer;
   logic [4:0]  state_frames;
   logic        oof_previous;
+  logic        offset_load;
+  logic        offset_clk;
+  logic        zero_load;
+  logic        zero_clk;
 
   // Keep two words of history
   always_ff @(posedge line_clk or negedge line_rst_n) begin
@@ -117,7 +122,6 @@ module frm_align (
   always_ff @(posedge line_clk or negedge line_rst_n) begin
     if (!line_rst_n) begin
       state             <= HUNT;
-      bit_offset        <= '0;
       column            <= '0;
       row               <= '0;
       error_count       <= '0;
@@ -137,7 +141,6 @@ module frm_align (
         HUNT: begin
           if (match_any) begin
             state             <= PRESYNC;
-            bit_offset        <= match_offset;
             column            <= 11'd13;
             row               <= 4'd0;
             last_pattern_good <= 1'b1;
@@ -167,6 +170,24 @@ module frm_align (
     end
   end
 
+  // Take the offset of a hunt match on its own gated clock
+  assign offset_load = (state == HUNT) && match_any;
+
+  clock_gate u_offset_gate (
+    .clk     (line_clk),
+    .en      (offset_load),
+    .scan_en (scan_en),
+    .gclk    (offset_clk)
+  );
+
+  always_ff @(posedge offset_clk or negedge line_rst_n) begin
+    if (!line_rst_n) begin
+      bit_offset <= '0;
+    end else begin
+      bit_offset <= match_offset;
+    end
+  end
+
   // Register the aligned word and its position
   always_ff @(posedge line_clk or negedge line_rst_n) begin
     if (!line_rst_n) begin
@@ -192,16 +213,31 @@ module frm_align (
     end
   end
 
+  // The count stops at 2^31 and rests at zero between runs, so its clock runs
+  // only in a run below the stop and on the word that ends a run.
+  assign zero_load = zero_word ? !zero_count[31] : (zero_count != '0);
+
+  clock_gate u_zero_gate (
+    .clk     (line_clk),
+    .en      (zero_load),
+    .scan_en (scan_en),
+    .gclk    (zero_clk)
+  );
+
+  always_ff @(posedge zero_clk or negedge line_rst_n) begin
+    if (!line_rst_n) begin
+      zero_count <= '0;
+    end else if (!zero_word) begin
+      zero_count <= '0;
+    end else begin
+      zero_count <= zero_count + 32'd1;
+    end
+  end
+
   always_ff @(posedge line_clk or negedge line_rst_n) begin
     if (!line_rst_n) begin
-      zero_count    <= '0;
       los_condition <= 1'b0;
     end else begin
-      if (!zero_word) begin
-        zero_count <= '0;
-      end else if (!zero_count[31]) begin
-        zero_count <= zero_count + 32'd1;
-      end
       los_condition <= |(zero_count & los_mask);
     end
   end
diff --git a/rtl/line_core.sv b/rtl/line_core.sv
index 00b7999..fdee568 100644
--- a/rtl/line_core.sv
+++ b/rtl/line_core.sv
@@ -72,6 +72,7 @@ module line_core (
   frm_align u_frm_align (
     .line_clk       (line_clk),
     .line_rst_n     (line_rst_n),
+    .scan_en        (scan_en),
     .line_word      (line_word),
     .cfg_lof_frames (cfg_lof_frames),
     .cfg_los_log2   (cfg_los_log2),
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
index fff2be1..edf6c2d 100644
--- a/rtl/pkt_core.sv
+++ b/rtl/pkt_core.sv
@@ -143,6 +143,7 @@ module pkt_core #(
   desc_fifo u_desc_fifo (
     .sys_clk    (sys_clk),
     .sys_rst_n  (sys_rst_n),
+    .scan_en    (scan_en),
     .df_push    (df_push),
     .df_desc    (df_desc),
     .df_full    (df_full),
@@ -164,6 +165,7 @@ module pkt_core #(
   pkt_read u_pkt_read (
     .sys_clk      (sys_clk),
     .sys_rst_n    (sys_rst_n),
+    .scan_en      (scan_en),
     .head_valid   (head_valid),
     .head_desc    (head_desc),
     .pop          (pop),
@@ -262,6 +264,7 @@ module pkt_core #(
   ) u_regs_sys (
     .sys_clk               (sys_clk),
     .sys_rst_n             (sys_rst_n),
+    .scan_en               (scan_en),
     .reg_req               (reg_req),
     .reg_write             (reg_write),
     .reg_addr              (reg_addr),
diff --git a/rtl/pkt_read.sv b/rtl/pkt_read.sv
index 4137cb8..7d44578 100644
--- a/rtl/pkt_read.sv
+++ b/rtl/pkt_read.sv
@@ -3,6 +3,7 @@
 module pkt_read (
   input  logic        sys_clk,
   input  logic        sys_rst_n,
+  input  logic        scan_en,
 
   input  logic        head_valid,
   input  logic [15:0] head_desc,
@@ -64,6 +65,8 @@ module pkt_read (
   logic        slot_write_select;
   logic        slot_read_select;
   logic        slot_pop;
+  logic [1:0]  slot_load;
+  logic [1:0]  slot_clk;
   logic [63:0] head_data;
   word_tag_t   head_tag;
   logic [2:0]  reserved;
@@ -74,6 +77,8 @@ module pkt_read (
   logic        hold_eop;
   logic [1:0]  hold_mod;
   logic        hold_err;
+  logic        hold_load;
+  logic        hold_clk;
 
   // Decode the head descriptor
   // Only ceil(N/8) words hold packet bytes. A last word that holds FCS bytes
@@ -162,20 +167,35 @@ module pkt_read (
     end
   end
 
-  // Keep two words of prefetch
+  // Keep two words of prefetch, each slot on its own gated clock
+  assign slot_load = {ready_valid & slot_write_select, ready_valid & ~slot_write_select};
+
+  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
+    clock_gate u_clock_gate (
+      .clk     (sys_clk),
+      .en      (slot_load[slot]),
+      .scan_en (scan_en),
+      .gclk    (slot_clk[slot])
+    );
+
+    always_ff @(posedge slot_clk[slot] or negedge sys_rst_n) begin
+      if (!sys_rst_n) begin
+        slot_data[slot] <= '0;
+        slot_tag[slot] <= '0;
+      end else begin
+        slot_data[slot] <= read_data;
+        slot_tag[slot] <= ready_tag;
+      end
+    end
+  end
+
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
-      slot_data[0] <= '0;
-      slot_data[1] <= '0;
-      slot_tag[0] <= '0;
-      slot_tag[1] <= '0;
       slot_write_select <= 1'b0;
       slot_read_select <= 1'b0;
       slot_count <= '0;
     end else begin
       if (ready_valid) begin
-        slot_data[slot_write_select] <= read_data;
-        slot_tag[slot_write_select] <= ready_tag;
         slot_write_select <= ~slot_write_select;
       end
       if (slot_pop) begin
@@ -191,17 +211,33 @@ module pkt_read (
   // Hold the second half of a word
   // Taking the low half aside frees its slot a cycle early, which keeps a
   // spare read in the prefetch so that a lost bank cycle is not seen.
+  // slot_pop is only high while no half is held.
+  assign hold_load = slot_pop & ~head_tag.single;
+
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       hold_valid <= 1'b0;
+    end else if (hold_valid) begin
+      hold_valid <= 1'b0;
+    end else if (hold_load) begin
+      hold_valid <= 1'b1;
+    end
+  end
+
+  clock_gate u_hold_gate (
+    .clk     (sys_clk),
+    .en      (hold_load),
+    .scan_en (scan_en),
+    .gclk    (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk or negedge sys_rst_n) begin
+    if (!sys_rst_n) begin
       hold_data <= '0;
       hold_eop <= 1'b0;
       hold_mod <= '0;
       hold_err <= 1'b0;
-    end else if (hold_valid) begin
-      hold_valid <= 1'b0;
-    end else if (slot_pop & ~head_tag.single) begin
-      hold_valid <= 1'b1;
+    end else begin
       hold_data <= head_data[31:0];
       hold_eop <= head_tag.eop;
       hold_mod <= head_tag.mod;
diff --git a/rtl/pkt_write.sv b/rtl/pkt_write.sv
index 4ab1880..ee9c68c 100644
--- a/rtl/pkt_write.sv
+++ b/rtl/pkt_write.sv
@@ -3,6 +3,7 @@
 module pkt_write (
   input  logic        sys_clk,
   input  logic        sys_rst_n,
+  input  logic        scan_en,
 
   input  logic        word_valid,
   input  logic [1:0]  word_count,
@@ -106,8 +107,29 @@ module pkt_write (
   logic [1:0]  frame_count;
   logic [1:0]  runt_count;
 
+  logic        limit_load;
+  logic        limit_clk;
+  logic        half_load;
+  logic        half_clk;
+  logic        free_load;
+  logic        free_clk;
+  logic        port_load;
+  logic        port_clk;
+  logic        store_clk;
+
   // Clamp the length limits
-  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
+  // A limit always holds a clamped value, so while both settings equal their
+  // limits the load would change nothing, and the clock stops.
+  assign limit_load = (cfg_min_len != min_limit) || (cfg_max_len != max_limit);
+
+  clock_gate u_limit_gate (
+    .clk     (sys_clk),
+    .en      (limit_load),
+    .scan_en (scan_en),
+    .gclk    (limit_clk)
+  );
+
+  always_ff @(posedge limit_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       min_limit <= 14'd8;
       max_limit <= 14'd5888;
@@ -161,16 +183,12 @@ module pkt_write (
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       half_valid <= 1'b0;
-      half_data <= '0;
       length <= '0;
     end else if (word_valid) begin
       if (word_end) begin
         half_valid <= 1'b0;
       end else if (word_count == 2'd1) begin
         half_valid <= ~half_valid;
-        if (!half_valid) begin
-          half_data <= word_first;
-        end
       end
       if (word_end | word_head_start) begin
         length <= {12'd0, word_head_count};
@@ -180,6 +198,24 @@ module pkt_write (
     end
   end
 
+  // Keep the first word of a pair on its own gated clock
+  assign half_load = word_valid && !word_end && (word_count == 2'd1) && !half_valid;
+
+  clock_gate u_half_gate (
+    .clk     (sys_clk),
+    .en      (half_load),
+    .scan_en (scan_en),
+    .gclk    (half_clk)
+  );
+
+  always_ff @(posedge half_clk or negedge sys_rst_n) begin
+    if (!sys_rst_n) begin
+      half_data <= '0;
+    end else begin
+      half_data <= word_first;
+    end
+  end
+
   // Register the paired words and length checks
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
@@ -211,8 +247,18 @@ module pkt_write (
 
   // Track buffer room from the reader's free pointer
   // The limit is the free pointer plus 2048 words; the registered copy only
-  // lags the reader, so room is never overstated.
-  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
+  // lags the reader, so room is never overstated. Both copies change only when
+  // the reader frees words.
+  assign free_load = (pb_free_ptr ^ 12'h800) != free_limit;
+
+  clock_gate u_free_gate (
+    .clk     (sys_clk),
+    .en      (free_load),
+    .scan_en (scan_en),
+    .gclk    (free_clk)
+  );
+
+  always_ff @(posedge free_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       free_limit <= 12'h800;
       free_limit_less <= 12'h7FF;
@@ -264,14 +310,12 @@ module pkt_write (
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       write_pointer <= '0;
-      pb_wr_ptr <= '0;
       room_lost <= 1'b0;
     end else if (stage_valid) begin
       if (stage_end) begin
         room_lost <= 1'b0;
         if (store) begin
           write_pointer <= write_pointer_done;
-          pb_wr_ptr <= write_pointer_done;
         end else begin
           write_pointer <= pb_wr_ptr;
         end
@@ -282,31 +326,41 @@ module pkt_write (
     end
   end
 
+  // Commit a stored frame's end pointer and descriptor
+  clock_gate u_store_gate (
+    .clk     (sys_clk),
+    .en      (store),
+    .scan_en (scan_en),
+    .gclk    (store_clk)
+  );
+
+  always_ff @(posedge store_clk or negedge sys_rst_n) begin
+    if (!sys_rst_n) begin
+      pb_wr_ptr <= '0;
+      descriptor_fields <= '0;
+    end else begin
+      pb_wr_ptr <= write_pointer_done;
+      descriptor_fields <= {fcs_bad, stored_length};
+    end
+  end
+
   // Stage the second write of a frame end
   // Two writes come only at a frame end, and the cycle after it has at most
   // one, so a single staging entry is enough.
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       pbw_en <= 1'b0;
-      pbw_addr <= '0;
-      pbw_data <= '0;
       staged_valid <= 1'b0;
       staged_address <= '0;
       staged_data <= '0;
     end else begin
       if (staged_valid) begin
         pbw_en <= 1'b1;
-        pbw_addr <= staged_address;
-        pbw_data <= staged_data;
         staged_valid <= write_first;
         staged_address <= write_pointer[10:0];
         staged_data <= stage_first_data;
       end else begin
         pbw_en <= write_first;
-        if (write_first) begin
-          pbw_addr <= write_pointer[10:0];
-          pbw_data <= stage_first_data;
-        end
         staged_valid <= write_second;
         staged_address <= write_pointer_one[10:0];
         staged_data <= {stage_second_data, 40'h0};
@@ -314,16 +368,35 @@ module pkt_write (
     end
   end
 
+  // Clock the write port's address and data only for a write
+  assign port_load = staged_valid | write_first;
+
+  clock_gate u_port_gate (
+    .clk     (sys_clk),
+    .en      (port_load),
+    .scan_en (scan_en),
+    .gclk    (port_clk)
+  );
+
+  always_ff @(posedge port_clk or negedge sys_rst_n) begin
+    if (!sys_rst_n) begin
+      pbw_addr <= '0;
+      pbw_data <= '0;
+    end else if (staged_valid) begin
+      pbw_addr <= staged_address;
+      pbw_data <= staged_data;
+    end else begin
+      pbw_addr <= write_pointer[10:0];
+      pbw_data <= stage_first_data;
+    end
+  end
+
   // Push the descriptor
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
       df_push <= 1'b0;
-      descriptor_fields <= '0;
     end else begin
       df_push <= store;
-      if (store) begin
-        descriptor_fields <= {fcs_bad, stored_length};
-      end
     end
   end
 
diff --git a/rtl/pos_core.sv b/rtl/pos_core.sv
index bc35a42..658ef4e 100644
--- a/rtl/pos_core.sv
+++ b/rtl/pos_core.sv
@@ -3,6 +3,7 @@
 module pos_core (
   input  logic        sys_clk,
   input  logic        sys_rst_n,
+  input  logic        scan_en,
 
   input  logic        es_valid,
   input  logic [31:0] es_word,
@@ -120,6 +121,7 @@ module pos_core (
   pkt_write u_pkt_write (
     .sys_clk           (sys_clk),
     .sys_rst_n         (sys_rst_n),
+    .scan_en           (scan_en),
     .word_valid        (word_valid),
     .word_count        (word_count),
     .word_first        (word_first),
diff --git a/rtl/rapla_frm.sv b/rtl/rapla_frm.sv
index 56a317f..96ab6c0 100644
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
@@ -560,6 +565,7 @@ module rapla_frm #(
   pos_core u_pos_core (
     .sys_clk               (sys_clk_core),
     .sys_rst_n             (sys_rst_n),
+    .scan_en               (scan_en),
     .es_valid              (es_valid),
     .es_word               (es_word),
     .es_flush              (es_flush),
@@ -790,6 +796,7 @@ module rapla_frm #(
   mbist_line u_mbist_line (
     .clk           (line_clk_core),
     .rst_n         (line_pad_rst_n),
+    .scan_en       (scan_en),
     .start_toggle  (bist_start),
     .es_bist_en    (es_bist_en),
     .es_bist_men   (es_bist_men),
@@ -803,11 +810,22 @@ module rapla_frm #(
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
