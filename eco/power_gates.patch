--- a/rtl/anchor_store.v
+++ b/rtl/anchor_store.v
@@ -2,6 +2,7 @@
 module anchor_store (
     input clk,
     input reset_n,
+    input scan_en,
 
     input [255:0] s_anchor_tdata,
     input s_anchor_tvalid,
@@ -149,6 +150,7 @@
 
     sram_256x256 u_a0 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(write_select[0] | rd_ce[0]),
         .we(write_select[0]),
         .addr(write_valid ? write_rb : rd_addr[7:0]),
@@ -158,6 +160,7 @@
 
     sram_256x256 u_a1 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(write_select[1] | rd_ce[1]),
         .we(write_select[1]),
         .addr(write_valid ? write_rb : rd_addr[15:8]),
@@ -167,6 +170,7 @@
 
     sram_256x256 u_a2 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(write_select[2] | rd_ce[2]),
         .we(write_select[2]),
         .addr(write_valid ? write_rb : rd_addr[23:16]),
@@ -176,6 +180,7 @@
 
     sram_256x256 u_a3 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(write_select[3] | rd_ce[3]),
         .we(write_select[3]),
         .addr(write_valid ? write_rb : rd_addr[31:24]),
--- a/rtl/chest.v
+++ b/rtl/chest.v
@@ -186,6 +186,7 @@
     anchor_store u_anchor (
         .clk(clk),
         .reset_n(core_reset_n),
+        .scan_en(scan_en),
         .s_anchor_tdata(s_anchor_tdata),
         .s_anchor_tvalid(s_anchor_tvalid),
         .s_anchor_tlast(s_anchor_tlast),
--- a/rtl/cov_path.v
+++ b/rtl/cov_path.v
@@ -55,6 +55,7 @@
     resid_buffer u_resid (
         .clk(clk),
         .reset_n(reset_n),
+        .scan_en(scan_en),
         .s_resid_tdata(s_resid_tdata),
         .s_resid_tvalid(s_resid_tvalid),
         .s_resid_tlast(s_resid_tlast),
--- a/rtl/resid_buffer.v
+++ b/rtl/resid_buffer.v
@@ -2,6 +2,7 @@
 module resid_buffer (
     input clk,
     input reset_n,
+    input scan_en,
     input [255:0] s_resid_tdata,
     input s_resid_tvalid,
     input s_resid_tlast,
@@ -164,6 +165,7 @@
 
     sram_64x256 u_r0 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(write0 | read0),
         .we(write0),
         .addr(address0),
@@ -173,6 +175,7 @@
 
     sram_64x256 u_r1 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(write1 | read1),
         .we(write1),
         .addr(address1),
--- a/rtl/smoother.v
+++ b/rtl/smoother.v
@@ -292,6 +292,7 @@
 
     sram_256x256 u_s0 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(select[0]),
         .we(write_pending),
         .addr(address),
@@ -301,6 +302,7 @@
 
     sram_256x256 u_s1 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(select[1]),
         .we(write_pending),
         .addr(address),
@@ -310,6 +312,7 @@
 
     sram_256x256 u_s2 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(select[2]),
         .we(write_pending),
         .addr(address),
@@ -319,6 +322,7 @@
 
     sram_256x256 u_s3 (
         .clk(clk),
+        .scan_en(scan_en),
         .ce(select[3]),
         .we(write_pending),
         .addr(address),
--- a/rtl/sram_256x256.v
+++ b/rtl/sram_256x256.v
@@ -1,6 +1,7 @@
 // 256x256 single-port SRAM wrapper
 module sram_256x256 (
     input clk,
+    input scan_en,
     input ce,
     input we,
     input [7:0] addr,
@@ -8,12 +9,24 @@
     output [255:0] rdata
 );
 
+    // Clock the macro only in the cycles in which it reads or writes, and in
+    // every cycle of scan shift. The gate's latch samples ce at the same edge
+    // at which the macro does.
+    wire macro_clk;
+
+    clock_gate u_clock_gate (
+        .clk(clk),
+        .enable(ce),
+        .scan_en(scan_en),
+        .gclk(macro_clk)
+    );
+
     fakeram7_256x256 u_macro (
         .rd_out(rdata),
         .addr_in(addr),
         .we_in(we),
         .wd_in(wdata),
-        .clk(clk),
+        .clk(macro_clk),
         .ce_in(ce)
     );
 
--- a/rtl/sram_64x256.v
+++ b/rtl/sram_64x256.v
@@ -1,6 +1,7 @@
 // 64x256 single-port SRAM wrapper
 module sram_64x256 (
     input clk,
+    input scan_en,
     input ce,
     input we,
     input [5:0] addr,
@@ -8,12 +9,24 @@
     output [255:0] rdata
 );
 
+    // Clock the macro only in the cycles in which it reads or writes, and in
+    // every cycle of scan shift. The gate's latch samples ce at the same edge
+    // at which the macro does.
+    wire macro_clk;
+
+    clock_gate u_clock_gate (
+        .clk(clk),
+        .enable(ce),
+        .scan_en(scan_en),
+        .gclk(macro_clk)
+    );
+
     fakeram7_64x256 u_macro (
         .rd_out(rdata),
         .addr_in(addr),
         .we_in(we),
         .wd_in(wdata),
-        .clk(clk),
+        .clk(macro_clk),
         .ce_in(ce)
     );
 
