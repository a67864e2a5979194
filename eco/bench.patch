--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -25,7 +25,8 @@
   localparam logic [31:0] START_LOST = 32'h020;
   localparam logic [31:0] ANCHOR_ERR = 32'h100;
   localparam logic [31:0] RESID_ERR = 32'h200;
-  localparam logic [31:0] STATUS_USED = 32'h33F;
+  localparam logic [31:0] ACCESS_ERR = 32'h400;
+  localparam logic [31:0] STATUS_USED = 32'h73F;
 
   localparam int RB_COUNT_RESET = 217;
   localparam real PCLK_PERIOD_NS = 10.0;
@@ -1044,7 +1045,7 @@
     // Lane count from INFO
     apb_access(1'b0, ADDR_INFO, 32'h0, 4'h0, value, error);
     lanes = int'(value[7:0]);
-    if (error !== 1'b0 || value[31:16] != 16'h0 || value[15:8] != 8'd1 || lanes < 1 || lanes > 36)
+    if (error !== 1'b0 || value[31:16] != 16'h0 || value[15:8] != 8'd2 || lanes < 1 || lanes > 36)
       fail($sformatf("INFO reads 0x%08h (PSLVERR %b)", value, error));
     note($sformatf("out of reset, INFO 0x%08h, %0d covariance lanes", value, lanes));
   endtask
@@ -1267,10 +1268,12 @@
       apb_check(ADDR_RB_COUNT, RB_COUNT_RESET, 1'b0);
       apb_check(ADDR_STATUS, CORE_READY, 1'b0);
 
-      note("K keeps bits 2:0 and honours pstrb");
+      note("K refuses bits above 2 and honours pstrb");
       apb_write(ADDR_K, 32'h5, 4'hF, 1'b0);
       apb_check(ADDR_K, 32'h5, 1'b0);
-      apb_write(ADDR_K, 32'hFFFF_FFFA, 4'hF, 1'b0);
+      apb_write(ADDR_K, 32'hFFFF_FFFA, 4'hF, 1'b1);
+      apb_check(ADDR_K, 32'h5, 1'b0);
+      apb_write(ADDR_K, 32'h2, 4'hF, 1'b0);
       apb_check(ADDR_K, 32'h2, 1'b0);
       apb_write(ADDR_K, 32'h7, 4'h0, 1'b0);
       apb_check(ADDR_K, 32'h2, 1'b0);
@@ -1307,7 +1310,7 @@
       apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0);
       apb_check(ADDR_STATUS, CORE_READY, 1'b0);
       apb_write(ADDR_INFO, 32'h0, 4'hF, 1'b0);
-      apb_check(ADDR_INFO, {16'h0, 8'd1, 8'(lanes)}, 1'b0);
+      apb_check(ADDR_INFO, {16'h0, 8'd2, 8'(lanes)}, 1'b0);
       apb_write(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
       apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, 1'b0);
       apb_check(ADDR_CTRL, 32'h0, 1'b0);
@@ -1331,7 +1334,7 @@
       end
       apb_check(ADDR_K, 32'h6, 1'b0);
       apb_check(ADDR_RB_COUNT, 32'h23, 1'b0);
-      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY | ACCESS_ERR, 1'b0);
 
       note("start during a core reset");
       assert_core_reset();
@@ -1847,6 +1850,182 @@
     end
   end
 
+  // Clear ACCESS_ERR and read it back
+  task automatic clear_access_error();
+    apb_write(ADDR_STATUS, ACCESS_ERR, 4'h2, 1'b0);
+    expect_status(ACCESS_ERR, 32'h0, "still shows ACCESS_ERR after its clear");
+  endtask
+
+  // The STATUS read right after a refused access sees ACCESS_ERR
+  task automatic check_access_error(input string what);
+    expect_status(ACCESS_ERR, ACCESS_ERR, {"lacks ACCESS_ERR right after ", what});
+  endtask
+
+  // Registers of interface version 2: ACCESS_ERR, K refusal and INFO
+  initial begin
+    logic [31:0] status;
+    logic [31:0] refused_counts [3];
+    logic [2:0] k_now;
+    logic [2:0] k_new;
+    logic [3:0] strobe;
+    int byte_index;
+    int target;
+    wait (test_go);
+    if (test_name == "apb_v2") begin
+      note("ACCESS_ERR and INFO out of reset");
+      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
+      apb_check(ADDR_INFO, {16'h0, 8'd2, 8'(lanes)}, 1'b0);
+      apb_write(ADDR_INFO, 32'hFFFF_FFFF, 4'hF, 1'b0);
+      apb_check(ADDR_INFO, {16'h0, 8'd2, 8'(lanes)}, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
+
+      note("K takes every value from 0 to 7");
+      for (int value = 0; value < 8; value++) begin
+        apb_write(ADDR_K, 32'(value), 4'hF, 1'b0);
+        apb_check(ADDR_K, 32'(value), 1'b0);
+      end
+      for (int value = 7; value >= 0; value--) begin
+        apb_write(ADDR_K, 32'(value), 4'h1, 1'b0);
+        apb_check(ADDR_K, 32'(value), 1'b0);
+      end
+      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
+
+      // Odd bits are refused with their byte's strobe alone, even bits with all four
+      note("K with a 1 in each bit above bit 2, with and without its byte's strobe");
+      k_now = 3'd0;
+      for (int b = 3; b < 32; b++) begin
+        byte_index = b / 8;
+
+        // Ignored without its byte's strobe
+        k_new = k_now + 3'd3;
+        strobe = 4'hF & ~(4'h1 << byte_index);
+        apb_write(ADDR_K, (32'h1 << b) | 32'(k_new), strobe, 1'b0);
+        if (byte_index != 0) k_now = k_new;
+        apb_check(ADDR_K, 32'(k_now), 1'b0);
+        apb_check(ADDR_STATUS, CORE_READY, 1'b0);
+
+        // Refused with it
+        k_new = k_now + 3'd5;
+        strobe = b % 2 == 0 ? 4'hF : 4'h1 << byte_index;
+        apb_write(ADDR_K, (32'h1 << b) | 32'(k_new), strobe, 1'b1);
+        check_access_error($sformatf("a K write of bit %0d with pstrb %b", b, strobe));
+        apb_check(ADDR_K, 32'(k_now), 1'b0);
+        clear_access_error();
+      end
+
+      note("ACCESS_ERR clears only on a STATUS write with pstrb[1] and bit 10");
+      apb_check(unmapped_addresses[0], 32'h0, 1'b1);
+      check_access_error("an unknown address read");
+      apb_write(ADDR_INFO, 32'hFFFF_FFFF, 4'hF, 1'b0);
+      apb_write(ADDR_CTRL, ~32'h1, 4'hF, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY | ACCESS_ERR, 1'b0);
+      apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hD, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY | ACCESS_ERR, 1'b0);
+      apb_write(ADDR_STATUS, ~ACCESS_ERR, 4'hF, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY | ACCESS_ERR, 1'b0);
+      apb_write(ADDR_STATUS, ~ACCESS_ERR, 4'h2, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY | ACCESS_ERR, 1'b0);
+      apb_write(ADDR_STATUS, ACCESS_ERR, 4'h0, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY | ACCESS_ERR, 1'b0);
+      apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
+      apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0);
+      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
+
+      note("ACCESS_ERR from refused RB_COUNT writes");
+      refused_counts = '{32'd0, 32'd257, 32'd511};
+      foreach (refused_counts[i]) begin
+        apb_write(ADDR_RB_COUNT, refused_counts[i], 4'hF, 1'b1);
+        check_access_error($sformatf("a refused RB_COUNT write of %0d", refused_counts[i]));
+        apb_check(ADDR_RB_COUNT, RB_COUNT_RESET, 1'b0);
+        clear_access_error();
+      end
+
+      // The writes carry the clear's data and strobe, which an unknown address must not act on
+      note("ACCESS_ERR from reads and writes of unknown addresses");
+      foreach (unmapped_addresses[i]) begin
+        apb_write(unmapped_addresses[i], ACCESS_ERR, 4'h2, 1'b1);
+        check_access_error($sformatf("a write to 0x%03h", unmapped_addresses[i]));
+        clear_access_error();
+        apb_check(unmapped_addresses[i], 32'h0, 1'b1);
+        check_access_error($sformatf("a read of 0x%03h", unmapped_addresses[i]));
+        clear_access_error();
+      end
+
+      // The refused K write must leave the start with the case's k
+      note("ACCESS_ERR from a refused K write and from a start refused while PENDING");
+      load_case("short");
+      start_core(case_n, case_k);
+      target = anchor_accepted + slot_beats / 2;
+      push_anchor(0, slot_beats / 2);
+      wait_anchor_accepted(target);
+      wait_status(SLOT_BUSY, SLOT_BUSY, 10, "SLOT_BUSY inside a slot", status);
+      apb_write(ADDR_K, 32'h8 | 32'(7 - case_k), 4'h1, 1'b1);
+      check_access_error("a refused K write");
+      clear_access_error();
+      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
+      expect_status(PENDING | ACCESS_ERR, PENDING, "lacks PENDING or shows ACCESS_ERR right after an accepted start");
+      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b1);
+      expect_status(PENDING | ACCESS_ERR, PENDING | ACCESS_ERR,
+                    "lacks PENDING or ACCESS_ERR right after a start refused while PENDING");
+      clear_access_error();
+      apb_check(ADDR_K, case_k, 1'b0);
+
+      // Finish the slot, then run the case under the new start
+      expect_matrix(0, slot_matrix_beats);
+      push_anchor(slot_beats / 2, slot_beats - slot_beats / 2);
+      wait_drained("slot across a start");
+      wait_started();
+      stream_case();
+
+      note("ACCESS_ERR kept through a core reset alone");
+      apb_write(ADDR_RB_COUNT, 32'd0, 4'hF, 1'b1);
+      check_access_error("a refused RB_COUNT write");
+      assert_core_reset();
+      repeat (3) @(posedge clk);
+      flush_streams();
+      wait_status(CORE_READY | ARMED, 32'h0, 10, "the core reset", status);
+      if ((status & ACCESS_ERR) == 0) fail($sformatf("STATUS 0x%03h: ACCESS_ERR fell in a core reset", status));
+
+      // The clear acts, and a start is refused, while the core is in reset
+      clear_access_error();
+      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b1);
+      check_access_error("a start refused with CORE_READY at 0");
+
+      // Read as rst_n rises, then in the access right after CORE_READY is seen
+      release_core_reset();
+      expect_status(ACCESS_ERR, ACCESS_ERR, "lacks ACCESS_ERR as the core reset ends");
+      wait_status(CORE_READY, CORE_READY, 20, "CORE_READY after the core reset", status);
+      if ((status & ACCESS_ERR) == 0) fail($sformatf("STATUS 0x%03h: ACCESS_ERR fell after a core reset", status));
+      apb_check(ADDR_STATUS, CORE_READY | ACCESS_ERR, 1'b0);
+
+      note("ACCESS_ERR cleared by an APB reset, then set in the first cycle after it");
+      @(posedge pclk);
+      #2.1 presetn = 1'b0;
+      repeat (4) @(posedge pclk);
+      #3.6 presetn = 1'b1;
+      read_status(status);
+      if (apb_wait_states == 0) fail("a STATUS read during an APB reset completed without waiting");
+      if ((status & ACCESS_ERR) != 0) fail($sformatf("STATUS 0x%03h: ACCESS_ERR survived an APB reset", status));
+      apb_write(unmapped_addresses[1], 32'h0, 4'hF, 1'b1);
+      check_access_error("an unknown address write in the first cycle after an APB reset");
+
+      // The read waits out the reset, then completes with PSLVERR and must set ACCESS_ERR
+      note("unknown address read across the end of an APB reset");
+      @(posedge pclk);
+      #4.7 presetn = 1'b0;
+      repeat (3) @(posedge pclk);
+      #1.9 presetn = 1'b1;
+      apb_check(unmapped_addresses[2], 32'h0, 1'b1);
+      if (apb_wait_states == 0) fail("an unknown address read during an APB reset completed without waiting");
+      check_access_error("an unknown address read across the end of an APB reset");
+      clear_access_error();
+      wait_status(CORE_READY, CORE_READY, 20, "CORE_READY after the APB reset", status);
+      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
+      test_done = 1'b1;
+    end
+  end
+
   // Run control
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1865,6 +2044,7 @@
       "apb": watchdog_us = 50.0;
       "one_group": watchdog_us = 10.0;
       "restart": watchdog_us = 36.0;
+      "apb_v2": watchdog_us = 30.0;
       default: begin
         watchdog_us = 1.0;
         fail({"unknown test ", test_name});
