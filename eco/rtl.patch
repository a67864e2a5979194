--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -39,6 +39,7 @@
     reg start_lost;
     reg [2:0] cfg_k_reg;
     reg [8:0] cfg_rb_count_reg;
+    reg access_err;
 
     wire status_reset_n;
     wire ack_sync;
@@ -124,6 +125,10 @@
                              (rb_count_word[8:0] != 9'd0) &&
                              !(rb_count_word[8] && (rb_count_word[7:0] != 8'd0));
 
+    // Refuse a K value above 7: a 1 above bit 2 in any byte that pstrb enables
+    wire [31:0] strobed_data = pwdata & {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
+    wire k_bad = |strobed_data[31:3];
+
     // Check a start against the handshake and the core state
     wire pending = start_req_reg | ack_sync;
     wire start_write = write_access & hit_ctrl & pstrb[0] & pwdata[0];
@@ -132,6 +137,7 @@
 
     // Flag refused writes and unknown addresses
     wire write_error = pwrite & ((hit_rb_count & !rb_count_in_range) |
+                                 (hit_k & k_bad) |
                                  (hit_ctrl & pstrb[0] & pwdata[0] & start_refused));
 
     assign pslverr = psel & penable & (!hit_any | write_error);
@@ -143,7 +149,7 @@
             k_reg <= 3'd0;
             rb_count_reg <= 9'd217;
         end else if (write_access) begin
-            if (hit_k && pstrb[0])
+            if (hit_k && pstrb[0] && !k_bad)
                 k_reg <= pwdata[2:0];
             if (hit_rb_count && rb_count_in_range)
                 rb_count_reg <= rb_count_word[8:0];
@@ -172,6 +178,18 @@
             start_lost <= 1'b0;
     end
 
+    // Record an access completed with PSLVERR (ACCESS_ERR), until software
+    // clears it with a STATUS write of bit 10 in byte 1. pslverr needs no
+    // pready term: the APB reset, which is pready's inverse, clears it first.
+    always @(posedge pclk) begin
+        if (!reset_n)
+            access_err <= 1'b0;
+        else if (pslverr)
+            access_err <= 1'b1;
+        else if (write_access && hit_status && pstrb[1] && pwdata[10])
+            access_err <= 1'b0;
+    end
+
     // Hold the configuration for the core
     // These have no reset, so that an APB reset cannot change them under a
     // start that the core is taking. Only an accepted start loads them.
@@ -187,14 +205,14 @@
     assign cfg_rb_count = cfg_rb_count_reg;
 
     // Select the read data
-    wire [31:0] status_word = {22'd0, resid_err_sync, anchor_err_sync, 2'b00,
+    wire [31:0] status_word = {21'd0, access_err, resid_err_sync, anchor_err_sync, 2'b00,
                                start_lost, symbol_busy_sync, slot_busy_sync,
                                armed_sync, core_ready_sync, pending};
 
     assign prdata = hit_k ? {29'd0, k_reg} :
                     hit_rb_count ? {23'd0, rb_count_reg} :
                     hit_status ? status_word :
-                    hit_info ? {16'd0, 8'd1, LANE_COUNT} :
+                    hit_info ? {16'd0, 8'd2, LANE_COUNT} :
                     32'd0;
 
 endmodule
