--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -2026,6 +2026,215 @@
     end
   end
 
+  // Smooth a stored estimate with a new covariance
+  function automatic logic [2047:0] smooth_estimate(input logic [2047:0] stored, input logic [2047:0] fresh,
+                                                    input int k);
+    logic signed [33:0] old_value;
+    logic signed [33:0] new_value;
+    logic signed [33:0] half;
+    logic signed [33:0] value;
+    logic [2047:0] result;
+    half = k == 0 ? 34'sd0 : 34'sd1 <<< (k - 1);
+    for (int i = 0; i < 64; i++) begin
+      old_value = 34'($signed(stored[32 * i +: 32]));
+      new_value = 34'($signed(fresh[32 * i +: 32]));
+      value = old_value + ((new_value - old_value + half) >>> k);
+      if (value > 34'sd2147483647) value = 34'sd2147483647;
+      else if (value < -34'sd2147483648) value = -34'sd2147483648;
+      result[32 * i +: 32] = value[31:0];
+    end
+    return result;
+  endfunction
+
+  // Take S of a group from the loaded case
+  // A case at k = 0 sends S itself, so its covariance beats serve as S.
+  function automatic logic [2047:0] case_covariance(input int group);
+    logic [2047:0] value;
+    for (int word = 0; word < 8; word++) value[256 * word +: 256] = cov_data[8 * group + word][255:0];
+    return value;
+  endfunction
+
+  function automatic void expect_cov_group(input logic [2047:0] value, input bit first);
+    for (int word = 0; word < 8; word++)
+      cov_expect.push_back({2'b00, first && word == 0, word == 7, value[256 * word +: 256]});
+  endfunction
+
+  // Frame residual beats of the loaded case for another N
+  function automatic void push_resid_framed(input int index, input bit user, input bit last);
+    logic [259:0] beat;
+    quiet_outputs = 1'b0;
+    beat = resid_data[index];
+    beat[257] = user;
+    beat[256] = last;
+    resid_queue.push_back(beat);
+  endfunction
+
+  function automatic void push_resid_group(input int group, input bit first);
+    for (int i = 0; i < 24; i++) push_resid_framed(24 * group + i, first && i == 0, i == 23);
+  endfunction
+
+  // Queue six symbols of N = 4 at k = 5, the first after a start
+  function automatic void queue_n4_symbols();
+    logic [2047:0] estimate [2];
+    int group;
+    for (int symbol = 0; symbol < 6; symbol++) begin
+      for (int index = 0; index < 2; index++) begin
+        group = (4 + 2 * symbol + index) % 6;
+        if (symbol == 0) estimate[index] = case_covariance(group);
+        else estimate[index] = smooth_estimate(estimate[index], case_covariance(group), 5);
+        expect_cov_group(estimate[index], index == 0);
+        push_resid_group(group, index == 0);
+      end
+    end
+  endfunction
+
+  // Starts behind a held slot or symbol
+  initial begin
+    logic [31:0] status;
+    logic [2047:0] held_estimate;
+    int target;
+    int errors_before;
+    int user_index;
+    longint user_cycle;
+    wait (test_go);
+    if (test_name == "held_start") begin
+      note("slot of N = 6 held after 9 beats");
+      errors_before = error_count;
+      load_case("k7_full");
+      start_core(6, 1);
+      target = anchor_accepted + 9;
+      push_anchor(0, 9);
+      wait_anchor_accepted(target);
+      wait_status(SLOT_BUSY, SLOT_BUSY, 10, "SLOT_BUSY inside the held slot", status);
+
+      note("start to N = 4 and k = 5 with the slot held");
+      start_request(4, 5, 1'b0);
+      repeat (20) @(posedge pclk);
+      expect_status(STATUS_USED, PENDING | CORE_READY | ARMED | SLOT_BUSY, "with the slot held, expected 0x00D");
+
+      // Alternate the cases so that a lost or extra slot shows in the data
+      note("three slots of N = 4, the first TUSER ending the held slot");
+      load_case("k0_full");
+      expect_matrix(0, slot_matrix_beats);
+      push_anchor(0, slot_beats);
+      load_case("k7_full");
+      expect_matrix(0, slot_matrix_beats);
+      push_anchor(0, slot_beats);
+      load_case("k0_full");
+      expect_matrix(0, slot_matrix_beats);
+      push_anchor(0, slot_beats);
+      wait_drained("three slots of N = 4 after the held slot");
+      wait_status(PENDING | ARMED, ARMED, 40, "PENDING to fall after the slots", status);
+      expect_status(STATUS_USED, CORE_READY | ARMED | ANCHOR_ERR, "after the slots of N = 4, expected 0x106");
+      if (error_count == errors_before) note("held slot passed");
+
+      note("core reset between the cases");
+      assert_core_reset();
+      core_reset_cycle(1'b0);
+      clear_access_error();
+
+      note("six symbols of N = 4 and k = 5 from a start with no symbol held");
+      errors_before = error_count;
+      load_case("k0_full");
+      if (case_n != 4 || case_k != 0) fail("k0_full is not an N = 4, k = 0 case");
+      start_core(4, 5);
+      queue_n4_symbols();
+      wait_drained("six symbols of N = 4");
+      check_idle_status(32'h0);
+
+      note("symbol of N = 6 and k = 1, then 30 beats of the next");
+      start_core(6, 1);
+      for (int group = 0; group < 3; group++) begin
+        expect_cov_group(case_covariance(group), group == 0);
+        push_resid_group(group, group == 0);
+      end
+      held_estimate = smooth_estimate(case_covariance(0), case_covariance(3), 1);
+      expect_cov_group(held_estimate, 1'b1);
+      push_resid_group(3, 1'b1);
+      for (int i = 0; i < 6; i++) push_resid_framed(24 * 4 + i, 1'b0, 1'b0);
+
+      // Write N and k ahead, so that the new symbols come while the held group is still processed
+      apb_write(ADDR_RB_COUNT, 32'd4, 4'hF, 1'b0);
+      apb_write(ADDR_K, 32'd5, 4'hF, 1'b0);
+      while (resid_queue.size() > 0) @(posedge clk);
+
+      note("start to N = 4 and k = 5 with the symbol held");
+      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
+      expect_status(STATUS_USED, PENDING | CORE_READY | ARMED | SYMBOL_BUSY,
+                    "right after the start with the symbol held, expected 0x017");
+
+      // Mark beat 1 of the first new symbol and the held group's last covariance beat
+      user_index = resid_accepted;
+      resid_mark = user_index + 1;
+      cov_mark = cov_received + cov_expect.size();
+      resid_mark_cycle = -1;
+      cov_mark_cycle = cov_expect.size() == 0 ? cycle : -1;
+
+      note("six symbols of N = 4, the first TUSER ending the held symbol");
+      queue_n4_symbols();
+      for (int limit = 0; resid_accepted <= user_index && limit <= IDLE_LIMIT; limit++) @(posedge clk);
+      user_cycle = cycle;
+      wait_drained("held symbol, then six symbols of N = 4");
+
+      if (resid_mark_cycle < 0 || cov_mark_cycle < 0) begin
+        fail("beat 1 of the first new symbol or the held group's last covariance beat was never seen");
+      end else begin
+        if (resid_mark_cycle < cov_mark_cycle)
+          fail($sformatf("beat 1 of the first new symbol taken at cycle %0d, before the held group's last covariance beat at %0d",
+                         resid_mark_cycle, cov_mark_cycle));
+        note($sformatf("new TUSER taken %0d cycles before the held group's last covariance beat, beat 1 %0d cycles after it",
+                       cov_mark_cycle - user_cycle, resid_mark_cycle - cov_mark_cycle));
+      end
+      resid_mark = -1;
+      cov_mark = -1;
+      wait_status(PENDING | ARMED, ARMED, 40, "PENDING to fall after the symbols", status);
+      expect_status(STATUS_USED, CORE_READY | ARMED | RESID_ERR, "after the symbols of N = 4, expected 0x206");
+      if (error_count == errors_before) note("held symbol passed");
+      test_done = 1'b1;
+    end
+  end
+
+  // STATUS and a start across the end of an APB reset, with the core running
+  initial begin
+    real fall_delay;
+    wait (test_go);
+    if (test_name == "apb_reset_status") begin
+      note("start with N = 4 and k = 0, no traffic");
+      start_core(4, 0);
+      apb_check(ADDR_STATUS, CORE_READY | ARMED, 1'b0);
+
+      for (int round = 0; round < 2; round++) begin
+        fall_delay = round == 0 ? 2.9 : 7.4;
+
+        note($sformatf("STATUS read across the end of a 25 ns APB reset, %0.1f ns after a pclk edge", fall_delay));
+        @(posedge pclk);
+        #(fall_delay) presetn = 1'b0;
+        fork
+          apb_check(ADDR_STATUS, CORE_READY | ARMED, 1'b0);
+          #25.0 presetn = 1'b1;
+        join
+        if (apb_wait_states == 0) fail("the STATUS read completed without waiting for the APB reset");
+        repeat (20) @(posedge pclk);
+
+        note("start across the end of a 25 ns APB reset");
+        @(posedge pclk);
+        #(fall_delay) presetn = 1'b0;
+        fork
+          apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
+          #25.0 presetn = 1'b1;
+        join
+        if (apb_wait_states == 0) fail("the start completed without waiting for the APB reset");
+        apb_check(ADDR_STATUS, PENDING | CORE_READY | ARMED, 1'b0);
+        wait_started();
+        apb_check(ADDR_STATUS, CORE_READY | ARMED, 1'b0);
+        apb_check(ADDR_K, 32'h0, 1'b0);
+        apb_check(ADDR_RB_COUNT, RB_COUNT_RESET, 1'b0);
+        repeat (20) @(posedge pclk);
+      end
+      test_done = 1'b1;
+    end
+  end
+
   // Run control
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2045,6 +2254,8 @@
       "one_group": watchdog_us = 10.0;
       "restart": watchdog_us = 36.0;
       "apb_v2": watchdog_us = 30.0;
+      "held_start": watchdog_us = 20.0;
+      "apb_reset_status": watchdog_us = 5.0;
       default: begin
         watchdog_us = 1.0;
         fail({"unknown test ", test_name});
