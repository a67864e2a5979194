--- a/rtl/anchor_store.v
+++ b/rtl/anchor_store.v
@@ -39,6 +39,7 @@
     reg final_beat;
     reg error_pulse;
     reg pass_start_pulse;
+    reg opened;
 
     reg write_valid;
     reg [9:0] write_index;
@@ -50,13 +51,14 @@
     wire slot_beat;
     wire slot_complete;
     wire stream_error;
+    wire open_held;
     wire next_is_final;
 
     // Apply restart ahead of the beat in the same cycle
     // A slot opened in the first cycle of hold_new, while ready still
     // showed the earlier decision, stays open and takes the new RB count.
     // Its first two beats never depend on N, so nothing is lost.
-    assign ingest_state = (restart & ~state[0]) ? HUNT : state;
+    assign ingest_state = (restart & ~state[0]) ? (opened ? IN : HUNT) : state;
 
     // Classify the accepted beat
     assign accept = s_anchor_tvalid & ready;
@@ -72,11 +74,15 @@
     // Find the beat before the final one
     assign next_is_final = (beat_index == {slot_last_rb, 2'b10});
 
+    // A first beat that ends a held slot opens the next one, which waits out of IN, and so
+    // not busy, until the path has adopted and then takes its further beats under the new N.
+    assign open_held = open_slot & ~s_anchor_tlast & hold_new & (ingest_state == IN);
+
     // Pick next ingest state
     always @(*) begin
         state_next = ingest_state;
         if (open_slot)
-            state_next = s_anchor_tlast ? HUNT : IN;
+            state_next = (s_anchor_tlast | open_held) ? HUNT : IN;
         else if (slot_beat) begin
             if (s_anchor_tlast ^ final_beat)
                 state_next = HUNT;
@@ -95,8 +101,10 @@
             ready <= 1'b0;
             error_pulse <= 1'b0;
             pass_start_pulse <= 1'b0;
+            opened <= 1'b0;
         end else begin
             state <= state_next;
+            opened <= open_held | (opened & ~restart);
             ready <= armed & ((state_next == IN) | (~state_next[0] & ~hold_new));
             error_pulse <= stream_error;
             pass_start_pulse <= slot_complete;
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
@@ -25,6 +25,7 @@
     localparam HUNT = 2'd0;
     localparam INSIDE = 2'd1;
     localparam EXPECT = 2'd2;
+    localparam OPENED = 2'd3;
 
     reg [1:0] state;
     reg [4:0] beat;
@@ -64,14 +65,18 @@
     // Next ingest state
     reg [1:0] state_next;
 
+    // A first beat that ends a held symbol waits in OPENED, which is not busy, until the
+    // path has adopted, so that the new symbol runs under the new configuration.
     always @(*) begin
         state_next = state;
         if (restart)
-            state_next = HUNT;
+            state_next = (state == OPENED) ? INSIDE : HUNT;
         else if (last_error | expect_error)
             state_next = HUNT;
         else if (symbol_done)
             state_next = EXPECT;
+        else if (user_error & hold_new)
+            state_next = OPENED;
         else if (write_beat)
             state_next = INSIDE;
     end
