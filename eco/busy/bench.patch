--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -2089,6 +2089,8 @@
   endfunction
 
   // Starts behind a held slot or symbol
+  bit held_cases_done = 1'b0;
+
   initial begin
     logic [31:0] status;
     logic [2047:0] held_estimate;
@@ -2190,7 +2192,7 @@
       wait_status(PENDING | ARMED, ARMED, 40, "PENDING to fall after the symbols", status);
       expect_status(STATUS_USED, CORE_READY | ARMED | RESID_ERR, "after the symbols of N = 4, expected 0x206");
       if (error_count == errors_before) note("held symbol passed");
-      test_done = 1'b1;
+      held_cases_done = 1'b1;
     end
   end
 
@@ -2235,6 +2237,245 @@
     end
   end
 
+  // Busy status across an adoption
+  localparam int SWEEP_PHASES = 40;
+  localparam int SWEEP_LEAD = 4;
+
+  bit sweep_symbols = 1'b0;
+  bit sweep_recording = 1'b0;
+  bit sweep_reading = 1'b0;
+  realtime sweep_read_time [$];
+  logic [31:0] sweep_read_value [$];
+  realtime sweep_user_time = 0.0;
+  realtime sweep_last_time [$];
+  real sweep_offsets [$];
+  int sweep_reads_checked = 0;
+
+  // Record every STATUS read as the port returns it
+  always @(negedge pclk) begin
+    if (sweep_reading && psel && penable && pready === 1'b1 && !pwrite && paddr == ADDR_STATUS) begin
+      sweep_read_time.push_back($realtime);
+      sweep_read_value.push_back(prdata);
+    end
+  end
+
+  // Record the last TUSER beat taken and every TLAST beat sent on the swept path
+  always @(posedge clk) begin
+    if (sweep_recording) begin
+      if (sweep_symbols ? s_resid_tvalid && s_resid_tready === 1'b1 && s_resid_tuser
+                        : s_anchor_tvalid && s_anchor_tready === 1'b1 && s_anchor_tuser)
+        sweep_user_time = $realtime;
+      if (sweep_symbols ? m_cov_tvalid === 1'b1 && m_cov_tready && m_cov_tlast === 1'b1
+                        : m_matrix_tvalid === 1'b1 && m_matrix_tready && m_matrix_tlast === 1'b1)
+        sweep_last_time.push_back($realtime);
+    end
+  end
+
+  function automatic void sweep_begin(input bit symbols);
+    sweep_symbols = symbols;
+    sweep_read_time.delete();
+    sweep_read_value.delete();
+    sweep_last_time.delete();
+    sweep_user_time = 0.0;
+    sweep_recording = 1'b1;
+  endfunction
+
+  // Queue group 0 and six beats of group 1 of the symbol to be held
+  function automatic void push_held_symbol();
+    expect_cov_group(smooth_estimate(case_covariance(0), case_covariance(3), 1), 1'b1);
+    push_resid_group(3, 1'b1);
+    for (int i = 0; i < 6; i++) push_resid_framed(24 * 4 + i, 1'b0, 1'b0);
+  endfunction
+
+  // Read STATUS back to back while the new unit goes in and comes out
+  // The new unit's first beat is queued the given number of clk cycles after
+  // the first read's sample, and the reads go on past its last output beat.
+  task automatic sweep_new_unit(input int delay_cycles);
+    logic [31:0] status;
+    realtime end_time;
+    sweep_reading = 1'b1;
+    fork
+      begin
+        while (sweep_reading) read_status(status);
+      end
+      begin
+        wait (sweep_read_time.size() > 0);
+        repeat (delay_cycles) @(negedge clk);
+        if (sweep_symbols) begin
+          expect_cov_group(case_covariance(4), 1'b1);
+          push_resid_group(4, 1'b1);
+          expect_cov_group(case_covariance(5), 1'b0);
+          push_resid_group(5, 1'b0);
+        end else begin
+          expect_matrix(0, slot_matrix_beats);
+          push_anchor(0, slot_beats);
+        end
+        wait_outputs(0, 0, "the new unit of the sweep");
+        end_time = sweep_last_time.size() > 0 ? sweep_last_time[$] : $realtime;
+        while (sweep_read_time[$] < end_time) @(negedge pclk);
+        sweep_reading = 1'b0;
+      end
+    join
+  endtask
+
+  // Judge the STATUS reads of one phase
+  // Every read sampled before the new unit's last output beat must show the
+  // busy bit, those before the TUSER beat included, because the held unit
+  // keeps it set up to that beat. A read returns the level that its
+  // synchronizer took 15 ns earlier, and the unit ends only a few clk cycles
+  // before its last output beat, so no judged read can see the end. Later
+  // reads are not judged.
+  function automatic void sweep_check(input string what, input int phase, input logic [31:0] busy_bit,
+                                      input string bit_name, input realtime reference);
+    realtime end_time;
+    real offset;
+    int checked;
+    if (sweep_read_time.size() == 0 || sweep_last_time.size() == 0) begin
+      fail($sformatf("%s phase %0d: no STATUS read or no output beat recorded", what, phase));
+      return;
+    end
+    end_time = sweep_last_time[$];
+    if (sweep_read_time[0] >= sweep_user_time || sweep_read_time[$] < end_time)
+      fail($sformatf("%s phase %0d: the reads from %0.3f to %0.3f ns do not span the TUSER beat at %0.3f ns and the last output beat at %0.3f ns",
+                     what, phase, sweep_read_time[0], sweep_read_time[$], sweep_user_time, end_time));
+
+    // Check the reads for gaps and for the busy bit
+    checked = 0;
+    for (int i = 0; i < sweep_read_time.size(); i++) begin
+      if (i > 0 && sweep_read_time[i] - sweep_read_time[i - 1] > 2.0 * PCLK_PERIOD_NS + 0.001)
+        fail($sformatf("%s phase %0d: STATUS reads at %0.3f and %0.3f ns are not back to back", what, phase,
+                       sweep_read_time[i - 1], sweep_read_time[i]));
+      if (sweep_read_time[i] < end_time) begin
+        checked++;
+        if ((sweep_read_value[i] & busy_bit) == 0)
+          fail($sformatf("%s phase %0d: STATUS read 0x%03h at %0.3f ns lacks %s, %0.3f ns after the TUSER beat and %0.3f ns before the last output beat",
+                         what, phase, sweep_read_value[i], sweep_read_time[i], bit_name,
+                         sweep_read_time[i] - sweep_user_time, end_time - sweep_read_time[i]));
+      end
+    end
+    sweep_reads_checked += checked;
+
+    // Place the reference event against the 20 ns grid of the reads
+    offset = reference - sweep_read_time[0];
+    offset = offset - 2.0 * PCLK_PERIOD_NS * $floor(offset / (2.0 * PCLK_PERIOD_NS));
+    sweep_offsets.push_back(offset);
+    note($sformatf("%s phase %0d: TUSER beat at %0.3f ns, %0d reads with %s up to the last output beat at %0.3f ns, offset %0.3f ns",
+                   what, phase, sweep_user_time, checked, bit_name, end_time, offset));
+  endfunction
+
+  // Require the phases to cover the read grid
+  // The fault window is two clk cycles wide, so no gap between the offsets
+  // of neighbouring phases may reach two clk periods.
+  function automatic void sweep_cover(input string what);
+    real widest;
+    if (sweep_offsets.size() < 2) begin
+      fail($sformatf("%s: only %0d phases judged", what, sweep_offsets.size()));
+      return;
+    end
+    sweep_offsets.sort();
+    widest = sweep_offsets[0] + 2.0 * PCLK_PERIOD_NS - sweep_offsets[$];
+    for (int i = 1; i < sweep_offsets.size(); i++)
+      if (sweep_offsets[i] - sweep_offsets[i - 1] > widest) widest = sweep_offsets[i] - sweep_offsets[i - 1];
+    if (widest >= 2.0 * clk_period_ns)
+      fail($sformatf("%s: the phases leave a gap of %0.3f ns in the 20 ns read grid", what, widest));
+    note($sformatf("%s: %0d phases, %0d reads judged, widest gap between phase offsets %0.3f ns", what,
+                   sweep_offsets.size(), sweep_reads_checked, widest));
+    sweep_offsets.delete();
+    sweep_reads_checked = 0;
+  endfunction
+
+  // Hold a slot of N = 6 and end it with a slot of N = 4
+  task automatic sweep_slot(input int phase);
+    int target;
+    start_core(6, 1);
+    sweep_begin(1'b0);
+    target = anchor_accepted + 9;
+    push_anchor(0, 9);
+    wait_anchor_accepted(target);
+    start_request(4, 5, 1'b0);
+    sweep_new_unit(SWEEP_LEAD + phase);
+    sweep_check("slot", phase, SLOT_BUSY, "SLOT_BUSY", sweep_user_time);
+    sweep_recording = 1'b0;
+    check_idle_status(ANCHOR_ERR);
+  endtask
+
+  // Hold a symbol of N = 6 and end it with a symbol of N = 4
+  // With queued set, the held group is still processed when the new TUSER
+  // beat comes, so the phase moves the held beats and the start follows at a
+  // fixed pclk edge. Otherwise the held group is out first and the phase
+  // moves the new TUSER beat.
+  task automatic sweep_symbol(input int phase, input bit queued);
+    int target;
+    int start_edges;
+    string what;
+    what = queued ? "queued symbol" : "symbol";
+    start_core(6, 1);
+    for (int group = 0; group < 3; group++) begin
+      expect_cov_group(case_covariance(group), group == 0);
+      push_resid_group(group, group == 0);
+    end
+    wait_outputs(0, 0, "the symbol of N = 6 ahead of the sweep");
+    sweep_begin(1'b1);
+
+    if (queued) begin
+      // Write N and k ahead and start on a pclk edge after the held beats are in
+      apb_write(ADDR_RB_COUNT, 32'd4, 4'hF, 1'b0);
+      apb_write(ADDR_K, 32'd5, 4'hF, 1'b0);
+      start_edges = int'($ceil((SWEEP_LEAD + SWEEP_PHASES + 32) * clk_period_ns / PCLK_PERIOD_NS));
+      @(posedge pclk);
+      fork
+        begin
+          repeat (SWEEP_LEAD + phase) @(negedge clk);
+          push_held_symbol();
+        end
+        repeat (start_edges) @(posedge pclk);
+      join
+      if (resid_queue.size() > 0) fail($sformatf("%s phase %0d: held beats still unsent at the start", what, phase));
+      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
+      sweep_new_unit(0);
+    end else begin
+      target = resid_accepted + 30;
+      push_held_symbol();
+      for (int limit = 0; resid_accepted < target && limit <= IDLE_LIMIT; limit++) @(posedge clk);
+      if (resid_accepted < target) fail($sformatf("%s phase %0d: held beats still unsent", what, phase));
+      start_request(4, 5, 1'b0);
+      wait_outputs(0, 0, "the held group");
+      sweep_new_unit(SWEEP_LEAD + phase);
+    end
+
+    // Confirm the order of the TUSER beat and the held group's output
+    if (sweep_last_time.size() != 3)
+      fail($sformatf("%s phase %0d: %0d covariance groups recorded, expected 3", what, phase, sweep_last_time.size()));
+    else if (queued != (sweep_user_time < sweep_last_time[0]))
+      fail($sformatf("%s phase %0d: TUSER beat at %0.3f ns and the held group's last covariance beat at %0.3f ns in the wrong order",
+                     what, phase, sweep_user_time, sweep_last_time[0]));
+    else
+      sweep_check(what, phase, SYMBOL_BUSY, "SYMBOL_BUSY", queued ? sweep_last_time[0] : sweep_user_time);
+    sweep_recording = 1'b0;
+    check_idle_status(RESID_ERR);
+  endtask
+
+  // Read STATUS back to back across the TUSER beat that ends a held unit
+  initial begin
+    wait (test_go);
+    if (test_name == "held_start" || test_name == "busy_status") begin
+      if (test_name == "held_start") wait (held_cases_done);
+      load_case("k0_full");
+      note($sformatf("slot sweep: %0d phases, a held slot of N = 6 ended by a slot of N = 4", SWEEP_PHASES));
+      for (int phase = 0; phase < SWEEP_PHASES; phase++) sweep_slot(phase);
+      sweep_cover("slot sweep");
+
+      note($sformatf("symbol sweep: %0d phases, the held group out before the new TUSER beat", SWEEP_PHASES));
+      for (int phase = 0; phase < SWEEP_PHASES; phase++) sweep_symbol(phase, 1'b0);
+      sweep_cover("symbol sweep");
+
+      note($sformatf("queued symbol sweep: %0d phases, the held group still processed at the new TUSER beat", SWEEP_PHASES));
+      for (int phase = 0; phase < SWEEP_PHASES; phase++) sweep_symbol(phase, 1'b1);
+      sweep_cover("queued symbol sweep");
+      test_done = 1'b1;
+    end
+  end
+
   // Run control
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2254,7 +2495,8 @@
       "one_group": watchdog_us = 10.0;
       "restart": watchdog_us = 36.0;
       "apb_v2": watchdog_us = 30.0;
-      "held_start": watchdog_us = 20.0;
+      "held_start": watchdog_us = 360.0;
+      "busy_status": watchdog_us = 360.0;
       "apb_reset_status": watchdog_us = 5.0;
       default: begin
         watchdog_us = 1.0;
