--- a/rtl/anchor_store.v
+++ b/rtl/anchor_store.v
@@ -39,6 +39,7 @@
     reg final_beat;
     reg error_pulse;
     reg pass_start_pulse;
+    reg opened;
 
     reg write_valid;
     reg [9:0] write_index;
@@ -72,20 +73,32 @@
     // Find the beat before the final one
     assign next_is_final = (beat_index == {slot_last_rb, 2'b10});
 
+    // Park a slot that a TUSER beat opened while a start waits
+    // The slot waits in HUNT with opened set, so the path is not busy and adopts, and
+    // the restart resumes it in IN under the new N. As in the residual buffer, the
+    // terms only move state bit 0 and close ready.
+    wire park = open_slot & ~s_anchor_tlast & hold_new & (ingest_state == IN);
+    wire resume = restart & opened;
+    reg [1:0] state_step;
+
+    always @(*) begin
+        state_next = {state_step[1], (state_step[0] & ~park) | resume};
+    end
+
     // Pick next ingest state
     always @(*) begin
-        state_next = ingest_state;
+        state_step = ingest_state;
         if (open_slot)
-            state_next = s_anchor_tlast ? HUNT : IN;
+            state_step = s_anchor_tlast ? HUNT : IN;
         else if (slot_beat) begin
             if (s_anchor_tlast ^ final_beat)
-                state_next = HUNT;
+                state_step = HUNT;
             else if (final_beat)
-                state_next = PASS;
+                state_step = PASS;
         end else if (accept && ingest_state == EXPECT)
-            state_next = HUNT;
+            state_step = HUNT;
         else if (ingest_state == PASS && pass_done)
-            state_next = EXPECT;
+            state_step = EXPECT;
     end
 
     // Update ingest state and ready
@@ -95,9 +108,11 @@
             ready <= 1'b0;
             error_pulse <= 1'b0;
             pass_start_pulse <= 1'b0;
+            opened <= 1'b0;
         end else begin
             state <= state_next;
-            ready <= armed & ((state_next == IN) | (~state_next[0] & ~hold_new));
+            opened <= park | (opened & ~restart);
+            ready <= armed & ((state_step == IN) | (~state_step[0] & ~hold_new)) & ~park;
             error_pulse <= stream_error;
             pass_start_pulse <= slot_complete;
         end
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -50,10 +50,12 @@
     wire anchor_err_sync;
     wire resid_err_sync;
 
-    // Clear the core status while either reset is asserted
+    // Clear the acknowledge while either reset is asserted
     assign status_reset_n = reset_n & core_reset_n;
 
     // Synchronize the acknowledge and the core status
+    // The status synchronizers follow the core reset alone, so that the first access after
+    // an APB reset reads the running core's status.
     sync_cell u_sync_ack (
         .clk(pclk),
         .reset_n(status_reset_n),
@@ -63,42 +65,42 @@
 
     sync_cell u_sync_core_ready (
         .clk(pclk),
-        .reset_n(status_reset_n),
+        .reset_n(core_reset_n),
         .d(core_ready),
         .q(core_ready_sync)
     );
 
     sync_cell u_sync_armed (
         .clk(pclk),
-        .reset_n(status_reset_n),
+        .reset_n(core_reset_n),
         .d(armed),
         .q(armed_sync)
     );
 
     sync_cell u_sync_slot_busy (
         .clk(pclk),
-        .reset_n(status_reset_n),
+        .reset_n(core_reset_n),
         .d(slot_busy),
         .q(slot_busy_sync)
     );
 
     sync_cell u_sync_symbol_busy (
         .clk(pclk),
-        .reset_n(status_reset_n),
+        .reset_n(core_reset_n),
         .d(symbol_busy),
         .q(symbol_busy_sync)
     );
 
     sync_cell u_sync_anchor_err (
         .clk(pclk),
-        .reset_n(status_reset_n),
+        .reset_n(core_reset_n),
         .d(anchor_err),
         .q(anchor_err_sync)
     );
 
     sync_cell u_sync_resid_err (
         .clk(pclk),
-        .reset_n(status_reset_n),
+        .reset_n(core_reset_n),
         .d(resid_err),
         .q(resid_err_sync)
     );
--- a/rtl/resid_buffer.v
+++ b/rtl/resid_buffer.v
@@ -37,6 +37,7 @@
     reg [8:0] tags1;
     reg ready;
     reg error_pulse;
+    reg parked;
 
     reg write_valid;
     reg write_buffer;
@@ -62,20 +63,29 @@
     wire symbol_done = group_done & (group == last_group);
 
     // Next ingest state
-    reg [1:0] state_next;
+    reg [1:0] state_step;
 
     always @(*) begin
-        state_next = state;
+        state_step = state;
         if (restart)
-            state_next = HUNT;
+            state_step = HUNT;
         else if (last_error | expect_error)
-            state_next = HUNT;
+            state_step = HUNT;
         else if (symbol_done)
-            state_next = EXPECT;
+            state_step = EXPECT;
         else if (write_beat)
-            state_next = INSIDE;
+            state_step = INSIDE;
     end
 
+    // Park a symbol that a TUSER beat opened while a start waits
+    // The symbol waits in HUNT with parked set, so the path is not busy and adopts,
+    // and the restart resumes it in INSIDE under the new configuration. The terms
+    // only move state bit 0 and close ready, and the state keeps its three codes,
+    // so that the change can be made on a routed layout with a few cells.
+    wire park = user_error & ~last_error & hold_new & ~restart;
+    wire resume = restart & parked;
+    wire [1:0] state_next = {state_step[1], (state_step[0] & ~park) | resume};
+
     // Buffer occupancy after this cycle
     wire fill_next = fill_buffer ^ group_done;
     reg [1:0] full_next;
@@ -102,8 +112,10 @@
             full <= 2'b00;
             ready <= 1'b0;
             error_pulse <= 1'b0;
+            parked <= 1'b0;
         end else begin
             state <= state_next;
+            parked <= park | (parked & ~restart);
             fill_buffer <= fill_next;
             full <= full_next;
             error_pulse <= beat_error;
@@ -124,7 +136,7 @@
             end
 
             // Stall when the fill buffer is taken, and keep new symbols out while held
-            ready <= armed & ~full_next[fill_next] & ~(hold_new & (state_next != INSIDE));
+            ready <= armed & ~full_next[fill_next] & ~(hold_new & (state_step != INSIDE)) & ~park;
         end
     end
 
