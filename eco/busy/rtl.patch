--- a/rtl/anchor_store.v
+++ b/rtl/anchor_store.v
@@ -14,6 +14,7 @@
     input restart,
     input hold_new,
     output busy,
+    output unit_parked,
     output error,
 
     output pass_start,
@@ -200,6 +201,7 @@
 
     assign s_anchor_tready = ready;
     assign busy = state[0];
+    assign unit_parked = opened;
     assign error = error_pulse;
     assign pass_start = pass_start_pulse;
     assign pass_rb_count = slot_rb_count;
--- a/rtl/chest.v
+++ b/rtl/chest.v
@@ -72,6 +72,7 @@
     wire anchor_restart;
     wire anchor_hold_new;
     wire anchor_busy;
+    wire anchor_parked;
     wire anchor_error;
     wire cov_armed;
     wire [8:0] cov_rb_count;
@@ -79,6 +80,7 @@
     wire cov_restart;
     wire cov_hold_new;
     wire cov_busy;
+    wire cov_parked;
     wire cov_error;
 
     // Anchor store to interpolator
@@ -163,8 +165,10 @@
         .cfg_rb_count(cfg_rb_count),
         .start_ack(start_ack),
         .anchor_busy(anchor_busy),
+        .anchor_parked(anchor_parked),
         .anchor_error(anchor_error),
         .cov_busy(cov_busy),
+        .cov_parked(cov_parked),
         .cov_error(cov_error),
         .anchor_armed(anchor_armed),
         .anchor_rb_count(anchor_rb_count),
@@ -196,6 +200,7 @@
         .restart(anchor_restart),
         .hold_new(anchor_hold_new),
         .busy(anchor_busy),
+        .unit_parked(anchor_parked),
         .error(anchor_error),
         .pass_start(pass_start),
         .pass_rb_count(pass_rb_count),
@@ -261,6 +266,7 @@
         .restart(cov_restart),
         .hold_new(cov_hold_new),
         .busy(cov_busy),
+        .parked(cov_parked),
         .error(cov_error)
     );
 
--- a/rtl/core_ctrl.v
+++ b/rtl/core_ctrl.v
@@ -7,8 +7,10 @@
     input [8:0] cfg_rb_count,
     output start_ack,
     input anchor_busy,
+    input anchor_parked,
     input anchor_error,
     input cov_busy,
+    input cov_parked,
     input cov_error,
     output anchor_armed,
     output [8:0] anchor_rb_count,
@@ -195,8 +197,11 @@
             resid_err_reg <= 1'b0;
         end else begin
             core_ready_reg <= 1'b1;
-            slot_busy_reg <= anchor_busy;
-            symbol_busy_reg <= cov_busy;
+            // Count a parked unit as held
+            // The path's busy term leaves a parked unit out so that the start above
+            // adopts, but the unit is held from its TUSER beat on.
+            slot_busy_reg <= anchor_busy | anchor_parked;
+            symbol_busy_reg <= cov_busy | cov_parked;
 
             if (take)
                 anchor_err_reg <= 1'b0;
--- a/rtl/cov_path.v
+++ b/rtl/cov_path.v
@@ -21,6 +21,7 @@
     input restart,
     input hold_new,
     output busy,
+    output parked,
     output error
 );
 
@@ -72,6 +73,7 @@
         .read_data(read_data),
         .group_release(group_release),
         .busy(resid_busy),
+        .unit_parked(parked),
         .error(error)
     );
 
--- a/rtl/resid_buffer.v
+++ b/rtl/resid_buffer.v
@@ -19,6 +19,7 @@
     output [191:0] read_data,
     input group_release,
     output busy,
+    output unit_parked,
     output error
 );
 
@@ -201,6 +202,7 @@
 
     // A first beat taken in the first cycle of hold_new shows as busy from the next cycle on
     assign busy = in_symbol | full[0] | full[1];
+    assign unit_parked = parked;
 
     // A group is full in the cycle in which its last beat is written. The engine starts its
     // reads one cycle later at the earliest, so a buffer never sees a read and a write together.
