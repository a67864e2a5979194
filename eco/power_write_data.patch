--- a/rtl/anchor_store.v
+++ b/rtl/anchor_store.v
@@ -127,8 +127,8 @@
         end
 
     // Register the write
-    // The data register loads every cycle so that s_anchor_tvalid fans out
-    // only to a few control flops.
+    // The data register loads only with a beat that is written, and holds
+    // otherwise, so that its clock can be gated.
     always @(posedge clk)
         if (!reset_n) begin
             write_valid <= 1'b0;
@@ -139,7 +139,8 @@
         end
 
     always @(posedge clk)
-        write_data <= s_anchor_tdata;
+        if (open_slot | slot_beat)
+            write_data <= s_anchor_tdata;
 
     // Steer each SRAM between ingest writes and pass reads
     wire [3:0] write_select;
