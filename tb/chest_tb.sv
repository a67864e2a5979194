// Tubesnout-CHEST top-level testbench
`timescale 1ns / 1ps

module chest_tb;

  // Case storage
  localparam int ANCHOR_MAX = 4096;
  localparam int RESID_MAX = 16384;
  localparam int MATRIX_MAX = 65536;
  localparam int COV_MAX = 8192;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_K = 12'h004;
  localparam logic [11:0] ADDR_RB_COUNT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INFO = 12'h010;

  // STATUS bits
  localparam logic [31:0] PENDING = 32'h001;
  localparam logic [31:0] CORE_READY = 32'h002;
  localparam logic [31:0] ARMED = 32'h004;
  localparam logic [31:0] SLOT_BUSY = 32'h008;
  localparam logic [31:0] SYMBOL_BUSY = 32'h010;
  localparam logic [31:0] START_LOST = 32'h020;
  localparam logic [31:0] ANCHOR_ERR = 32'h100;
  localparam logic [31:0] RESID_ERR = 32'h200;
  localparam logic [31:0] STATUS_USED = 32'h33F;

  localparam int RB_COUNT_RESET = 217;
  localparam real PCLK_PERIOD_NS = 10.0;

  // Longest stretch without any stream transfer while work is outstanding
  localparam int IDLE_LIMIT = 20000;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real clk_period_ns = 0.8138;

  // Streams
  logic [255:0] s_anchor_tdata = '0;
  logic s_anchor_tvalid = 1'b0;
  logic s_anchor_tlast = 1'b0;
  logic s_anchor_tuser = 1'b0;
  wire s_anchor_tready;
  logic [255:0] s_resid_tdata = '0;
  logic s_resid_tvalid = 1'b0;
  logic s_resid_tlast = 1'b0;
  logic s_resid_tuser = 1'b0;
  wire s_resid_tready;
  wire [127:0] m_matrix_tdata;
  wire m_matrix_tvalid;
  wire m_matrix_tlast;
  wire m_matrix_tuser;
  logic m_matrix_tready = 1'b1;
  wire [255:0] m_cov_tdata;
  wire m_cov_tvalid;
  wire m_cov_tlast;
  wire m_cov_tuser;
  logic m_cov_tready = 1'b1;

  // APB
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  // Scan inputs held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  chest dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_anchor_tdata(s_anchor_tdata),
    .s_anchor_tvalid(s_anchor_tvalid),
    .s_anchor_tlast(s_anchor_tlast),
    .s_anchor_tuser(s_anchor_tuser),
    .s_anchor_tready(s_anchor_tready),
    .s_resid_tdata(s_resid_tdata),
    .s_resid_tvalid(s_resid_tvalid),
    .s_resid_tlast(s_resid_tlast),
    .s_resid_tuser(s_resid_tuser),
    .s_resid_tready(s_resid_tready),
    .m_matrix_tdata(m_matrix_tdata),
    .m_matrix_tvalid(m_matrix_tvalid),
    .m_matrix_tlast(m_matrix_tlast),
    .m_matrix_tuser(m_matrix_tuser),
    .m_matrix_tready(m_matrix_tready),
    .m_cov_tdata(m_cov_tdata),
    .m_cov_tvalid(m_cov_tvalid),
    .m_cov_tlast(m_cov_tlast),
    .m_cov_tuser(m_cov_tuser),
    .m_cov_tready(m_cov_tready),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  int max_errors = 1;
  int error_count = 0;
  real watchdog_us = 0.0;
  logic [31:0] main_random = 32'h1;
  int lanes = 0;

  // Case contents
  logic [31:0] case_config [6];
  logic [259:0] anchor_data [ANCHOR_MAX];
  logic [259:0] resid_data [RESID_MAX];
  logic [131:0] matrix_data [MATRIX_MAX];
  logic [259:0] cov_data [COV_MAX];
  string case_name = "";
  int case_n = 0;
  int case_k = 0;
  int anchor_count = 0;
  int resid_count = 0;
  int matrix_count = 0;
  int cov_count = 0;
  int slot_beats = 0;
  int slot_matrix_beats = 0;
  int symbol_beats = 0;
  int symbol_cov_beats = 0;
  int group_total = 0;

  // Stream queues and counters
  logic [259:0] anchor_queue [$];
  logic [259:0] resid_queue [$];
  logic [131:0] matrix_expect [$];
  logic [259:0] cov_expect [$];
  int anchor_accepted = 0;
  int resid_accepted = 0;
  int matrix_received = 0;
  int cov_received = 0;
  int flush_request = 0;
  int anchor_flush_done = 0;
  int resid_flush_done = 0;

  // Reset windows
  bit quiet_inputs = 1'b0;
  bit quiet_outputs = 1'b0;
  int rst_fall_count = 0;
  int rst_fall_seen = 0;
  int edges_after_fall = 0;
  int pclk_since_presetn = 0;

  // Traffic shaping
  bit shaping = 1'b0;
  logic [31:0] shape_random = 32'h1;
  int shape_density [4] = '{100, 100, 100, 100};
  int shape_left [4] = '{0, 0, 0, 0};
  bit go_anchor = 1'b1;
  bit go_resid = 1'b1;
  bit go_matrix = 1'b1;
  bit go_cov = 1'b1;
  bit ready_hold = 1'b0;
  bit matrix_hold = 1'b0;
  bit cov_hold = 1'b0;

  // Forced m_matrix_tready stalls at chosen beats of a slot
  int stall_beat [$];
  int stall_length [$];
  int stall_cursor = 0;
  int stall_left = 0;
  int matrix_slot_beat = 0;

  // Figures
  longint cycle = 0;
  longint first_anchor_cycle = -1;
  longint slot_end_cycle = -1;
  longint first_resid_cycle = -1;
  longint symbol_end_cycle = -1;
  int figure_groups = 0;
  int cov_groups_seen = 0;

  // Cycle of a chosen input or output beat, to check the order of two streams
  int anchor_mark = -1;
  int resid_mark = -1;
  int matrix_mark = -1;
  int cov_mark = -1;
  longint anchor_mark_cycle = -1;
  longint resid_mark_cycle = -1;
  longint matrix_mark_cycle = -1;
  longint cov_mark_cycle = -1;

  // APB bookkeeping
  realtime apb_end_time = -1.0;
  int apb_wait_states = 0;
  logic [11:0] unmapped_addresses [8] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h006};

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    main_random = xorshift(main_random);
    return int'(main_random % limit);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  // End the run once the error limit is reached
  always @(error_count) begin
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $error("%0d error(s) in test %s", error_count, test_name);
      $finish;
    end
  end

  function automatic void note(input string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // Clocks, clk held low while paused
  bit clk_paused = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      if (!clk_paused || clk) clk = ~clk;
    end
  end

  // Start pclk off the clk grid so the two clocks drift against each other
  initial begin
    #3.217;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) pclk_since_presetn <= 0;
    else if (pclk_since_presetn < 1000) pclk_since_presetn <= pclk_since_presetn + 1;
  end

  // PREADY stays low from the third pclk edge after presetn falls to the fourth after it rises
  int presetn_fall_count = 0;
  int presetn_fall_seen = 0;
  int pclk_edges_after_fall = 0;
  int pclk_edges_after_rise = 0;

  always @(negedge presetn) presetn_fall_count++;

  always @(posedge pclk) begin
    if (presetn_fall_count != presetn_fall_seen) begin
      presetn_fall_seen = presetn_fall_count;
      pclk_edges_after_fall = 1;
      pclk_edges_after_rise = 0;
    end else if (!presetn) begin
      pclk_edges_after_fall++;
    end else if (pclk_edges_after_fall > 0) begin
      pclk_edges_after_fall = 0;
      pclk_edges_after_rise = 1;
    end else if (pclk_edges_after_rise > 0) begin
      pclk_edges_after_rise = pclk_edges_after_rise < 4 ? pclk_edges_after_rise + 1 : 0;
    end
    if ((pclk_edges_after_fall >= 3 || pclk_edges_after_rise > 0) && pready !== 1'b0)
      fail("PREADY high while the APB logic is in reset");
  end

  // Traffic shaping per stream
  always @(posedge clk) begin
    bit [3:0] go;
    for (int i = 0; i < 4; i++) begin
      if (!shaping) begin
        go[i] = 1'b1;
      end else begin
        if (shape_left[i] <= 0) begin
          shape_random = xorshift(shape_random);
          if (shape_random[2:0] == 3'd0) begin
            shape_density[i] = 0;
            shape_left[i] = 200 + int'(shape_random[26:16]);
          end else begin
            case (shape_random[5:3] % 5)
              0: shape_density[i] = 100;
              1: shape_density[i] = 80;
              2: shape_density[i] = 50;
              3: shape_density[i] = 25;
              default: shape_density[i] = 10;
            endcase
            shape_left[i] = 50 + int'(shape_random[25:16]);
          end
        end
        shape_left[i]--;
        shape_random = xorshift(shape_random);
        go[i] = int'(shape_random % 100) < shape_density[i];
      end
    end
    go_anchor <= go[0];
    go_resid <= go[1];
    go_matrix <= go[2];
    go_cov <= go[3];
  end

  // Input drivers decide on the rising edge and drive on the falling one
  logic [257:0] anchor_next = '0;
  logic [257:0] resid_next = '0;
  bit anchor_next_valid = 1'b0;
  bit resid_next_valid = 1'b0;
  bit matrix_next_ready = 1'b1;
  bit cov_next_ready = 1'b1;

  always @(negedge clk) begin
    s_anchor_tvalid = anchor_next_valid;
    {s_anchor_tuser, s_anchor_tlast, s_anchor_tdata} = anchor_next;
    s_resid_tvalid = resid_next_valid;
    {s_resid_tuser, s_resid_tlast, s_resid_tdata} = resid_next;
    m_matrix_tready = matrix_next_ready;
    m_cov_tready = cov_next_ready;
  end

  // Anchor driver
  always @(posedge clk) begin
    if (s_anchor_tvalid && s_anchor_tready === 1'b1) begin
      if (anchor_accepted == anchor_mark) anchor_mark_cycle = cycle;
      anchor_accepted++;
      if (s_anchor_tuser && first_anchor_cycle < 0) first_anchor_cycle = cycle;
      if (anchor_queue.size() > 0) void'(anchor_queue.pop_front());
    end
    if (anchor_flush_done != flush_request) begin
      anchor_queue.delete();
      anchor_flush_done = flush_request;
      anchor_next_valid = 1'b0;
    end else if (!s_anchor_tvalid || s_anchor_tready === 1'b1) begin
      anchor_next_valid = anchor_queue.size() > 0 && go_anchor;
      if (anchor_next_valid) anchor_next = anchor_queue[0][257:0];
    end
  end

  // Residual driver
  always @(posedge clk) begin
    if (s_resid_tvalid && s_resid_tready === 1'b1) begin
      if (resid_accepted == resid_mark) resid_mark_cycle = cycle;
      resid_accepted++;
      if (s_resid_tuser && first_resid_cycle < 0) first_resid_cycle = cycle;
      if (resid_queue.size() > 0) void'(resid_queue.pop_front());
    end
    if (resid_flush_done != flush_request) begin
      resid_queue.delete();
      resid_flush_done = flush_request;
      resid_next_valid = 1'b0;
    end else if (!s_resid_tvalid || s_resid_tready === 1'b1) begin
      resid_next_valid = resid_queue.size() > 0 && go_resid;
      if (resid_next_valid) resid_next = resid_queue[0][257:0];
    end
  end

  // Handshake outputs change only at a rising edge of their own clock
  // A change in the same time step as the edge is recorded before or after
  // the edge itself, so each check looks back from the following edge.
  realtime clk_rise_time = 0.0;
  realtime pclk_rise_time = 0.0;
  realtime stream_change_time = 0.0;
  realtime pready_change_time = 0.0;

  // Wait on the changes in a loop, because the simulator may evaluate an
  // always block of this form as logic, where the time is not that of the change.
  initial forever begin
    @(s_anchor_tready or s_resid_tready or m_matrix_tvalid or m_cov_tvalid);
    stream_change_time = $realtime;
  end

  initial forever begin
    @(pready);
    pready_change_time = $realtime;
  end

  always @(clk) begin
    if (stream_change_time > clk_rise_time && stream_change_time != $realtime) begin
      fail($sformatf("a stream TVALID or TREADY changed at %0.3f ns, between clk edges", stream_change_time));
      stream_change_time = 0.0;
    end
    if (clk) clk_rise_time = $realtime;
  end

  always @(pclk) begin
    if (pready_change_time > pclk_rise_time && pready_change_time != $realtime) begin
      fail($sformatf("PREADY changed at %0.3f ns, between pclk edges", pready_change_time));
      pready_change_time = 0.0;
    end
    if (pclk) pclk_rise_time = $realtime;
  end

  // Reset window after rst_n falls
  realtime rst_fall_time = 0.0;

  always @(negedge rst_n) begin
    rst_fall_count++;
    rst_fall_time = $realtime;
  end

  always @(posedge clk) begin
    if (rst_fall_count != rst_fall_seen) begin
      rst_fall_seen = rst_fall_count;
      edges_after_fall = 0;
    end
    if (edges_after_fall >= 0) edges_after_fall++;

    // From the third edge on, nothing moves until a start and new input
    if (edges_after_fall == 3) begin
      quiet_inputs = 1'b1;
      quiet_outputs = 1'b1;
      edges_after_fall = -1;
    end

    if (quiet_inputs && s_anchor_tready !== 1'b0) fail("s_anchor_tready high while the core is reset or not started");
    if (quiet_inputs && s_resid_tready !== 1'b0) fail("s_resid_tready high while the core is reset or not started");
    if (quiet_outputs && m_matrix_tvalid !== 1'b0) fail("m_matrix_tvalid high after a core reset with no new start and input");
    if (quiet_outputs && m_cov_tvalid !== 1'b0) fail("m_cov_tvalid high after a core reset with no new start and input");
  end

  // Judge the outputs only once the first reset has acted
  // A netlist starts from random or all-ones state, so the stream outputs can
  // show a beat in the first edges after the rst_n pin falls.
  bit outputs_live = 1'b0;
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n && reset_edges < 3) reset_edges++;
    if (reset_edges == 3) outputs_live = 1'b1;
  end

  // Matrix monitor
  logic [131:0] matrix_held = '0;
  bit matrix_stalled = 1'b0;

  always @(posedge clk) begin
    logic [131:0] beat;
    logic [131:0] expected;
    bit stall_now;
    beat = {2'b00, m_matrix_tuser, m_matrix_tlast, m_matrix_tdata};

    // Check the hold rule while stalled
    if (matrix_stalled && rst_n && outputs_live) begin
      if (m_matrix_tvalid !== 1'b1) fail("m_matrix_tvalid dropped before its beat was taken");
      else if (beat !== matrix_held) fail($sformatf("m_matrix beat changed while stalled: %h to %h", matrix_held, beat));
    end
    matrix_stalled = rst_n && m_matrix_tvalid === 1'b1 && m_matrix_tready === 1'b0;
    matrix_held = beat;

    // Compare a taken beat
    if (outputs_live && m_matrix_tvalid === 1'b1 && m_matrix_tready) begin
      if (matrix_expect.size() == 0) begin
        fail($sformatf("unexpected matrix beat %h", beat));
      end else begin
        expected = matrix_expect.pop_front();
        if (beat !== expected)
          fail($sformatf("matrix beat %0d (slot beat %0d) is %h, expected %h",
                         matrix_received, matrix_slot_beat, beat, expected));
        if (expected[128]) begin
          matrix_slot_beat = 0;
          stall_cursor = 0;
          if (slot_end_cycle < 0) slot_end_cycle = cycle;
        end else begin
          matrix_slot_beat++;
        end
      end
      matrix_received++;
      if (matrix_received == matrix_mark) matrix_mark_cycle = cycle;
    end

    // Choose the next TREADY
    stall_now = 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      stall_now = 1'b1;
    end else if (stall_cursor < stall_beat.size() && matrix_slot_beat == stall_beat[stall_cursor]) begin
      stall_left = stall_length[stall_cursor] - 1;
      stall_cursor++;
      stall_now = 1'b1;
    end
    matrix_next_ready = go_matrix && !stall_now && !ready_hold && !matrix_hold;
  end

  // Covariance monitor
  logic [259:0] cov_held = '0;
  bit cov_stalled = 1'b0;

  always @(posedge clk) begin
    logic [259:0] beat;
    logic [259:0] expected;
    beat = {2'b00, m_cov_tuser, m_cov_tlast, m_cov_tdata};

    // Check the hold rule while stalled
    if (cov_stalled && rst_n && outputs_live) begin
      if (m_cov_tvalid !== 1'b1) fail("m_cov_tvalid dropped before its beat was taken");
      else if (beat !== cov_held) fail($sformatf("m_cov beat changed while stalled: %h to %h", cov_held, beat));
    end
    cov_stalled = rst_n && m_cov_tvalid === 1'b1 && m_cov_tready === 1'b0;
    cov_held = beat;

    // Compare a taken beat
    if (outputs_live && m_cov_tvalid === 1'b1 && m_cov_tready) begin
      if (cov_expect.size() == 0) begin
        fail($sformatf("unexpected covariance beat %h", beat));
      end else begin
        expected = cov_expect.pop_front();
        if (beat !== expected)
          fail($sformatf("covariance beat %0d (group %0d, word %0d) is %h, expected %h",
                         cov_received, cov_received / 8, cov_received % 8, beat, expected));
        if (expected[256]) begin
          cov_groups_seen++;
          if (cov_groups_seen == figure_groups && symbol_end_cycle < 0) symbol_end_cycle = cycle;
        end
      end
      cov_received++;
      if (cov_received == cov_mark) cov_mark_cycle = cycle;
    end

    cov_next_ready = go_cov && !ready_hold && !cov_hold;
  end

  // Full-rate check of the accumulate run
  longint fill_start [$];
  longint fill_end [$];
  longint group_out [$];
  int fill_beats = 0;
  int fill_gaps = 0;
  int intervals_checked = 0;
  int intervals_met = 0;
  int cov_held_cycles = 0;

  function automatic longint group_cycles();
    int passes;
    passes = (36 + lanes - 1) / lanes;
    return 24 * passes;
  endfunction

  always @(posedge clk) begin
    bit taken;
    bit due;
    int group;
    longint interval;
    if (test_name == "accumulate" && outputs_live) begin
      taken = s_resid_tvalid && s_resid_tready === 1'b1;

      // Expect a residual beat inside a group and right after the first group
      // Both buffers are empty after the start, so the second group must follow
      // the first without a gap.
      due = fill_beats > 0 || (fill_end.size() == 1 && fill_start.size() == 1 && resid_accepted < resid_count &&
                               cycle == fill_end[0] + 1);
      if (due && !taken) begin
        fill_gaps++;
        fail($sformatf("no residual beat taken on cycle %0d, beat %0d of group %0d (TVALID %b, TREADY %b)", cycle,
                       fill_beats, fill_end.size(), s_resid_tvalid, s_resid_tready));
      end

      // Record the fill
      if (taken) begin
        if (fill_beats == 0) fill_start.push_back(cycle);
        fill_beats++;
        if (s_resid_tlast) begin
          fill_end.push_back(cycle);
          fill_beats = 0;
        end
      end

      // Time each group's last covariance beat against the group before
      if (m_cov_tvalid === 1'b1 && m_cov_tready !== 1'b1) cov_held_cycles++;
      if (m_cov_tvalid === 1'b1 && m_cov_tready === 1'b1 && m_cov_tlast === 1'b1) begin
        group = group_out.size();
        group_out.push_back(cycle);
        if (group >= fill_end.size()) begin
          fail($sformatf("covariance of group %0d came out before its last residual beat", group));
        end else if (group == 0) begin
          note($sformatf("group 0: residuals on cycles %0d to %0d, covariance done on cycle %0d", fill_start[0],
                         fill_end[0], cycle));
        end else begin
          interval = cycle - group_out[group - 1];
          note($sformatf("group %0d: residuals on cycles %0d to %0d, covariance done on cycle %0d, %0d after group %0d",
                         group, fill_start[group], fill_end[group], cycle, interval, group - 1));

          // Hold the interval only where the group waited for the lanes
          if (fill_end[group] <= fill_end[group - 1] + group_cycles()) begin
            intervals_checked++;
            if (cov_held_cycles > 0)
              fail($sformatf("m_cov_tready held the output for %0d cycles, so the group interval can't be judged",
                             cov_held_cycles));
            else if (interval != group_cycles())
              fail($sformatf("group %0d finished %0d cycles after group %0d, expected %0d (24 x ceil(36 / %0d))", group,
                             interval, group - 1, group_cycles(), lanes));
            else
              intervals_met++;
          end
        end
      end
    end
  end

  // Require every group of the case to have been timed
  function automatic void check_full_rate();
    int groups;
    groups = cov_count / 8;
    if (fill_end.size() != groups || group_out.size() != groups || intervals_checked != groups - 1) begin
      fail($sformatf("full-rate check timed %0d fills, %0d outputs and %0d intervals of %0d groups", fill_end.size(),
                     group_out.size(), intervals_checked, groups));
      return;
    end
    note($sformatf("full rate: %0d groups, %0d fill gaps, %0d of %0d intervals at %0d cycles", groups, fill_gaps,
                   intervals_met, intervals_checked, group_cycles()));
  endfunction

  // APB master, driven 1 ns after a pclk edge and sampled on the falling edge
  typedef enum int {APB_RAW, APB_WRITE, APB_CHECK, APB_STATUS, APB_POLL} apb_operation_t;
  apb_operation_t apb_operation = APB_RAW;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [3:0] apb_request_strobe = '0;
  logic [31:0] apb_request_mask = '0;
  bit apb_request_error = 1'b0;
  int apb_request_reads = 0;
  string apb_request_what = "";
  logic [31:0] apb_result_data = '0;
  logic apb_result_error = 1'b0;
  int apb_requests = 0;
  int apb_completions = 0;

  task automatic apb_transfer();
    int waits;
    int settled;

    // Chain straight on from an access that ended at this edge
    if ($realtime != apb_end_time) begin
      @(posedge pclk);
      #1;
    end
    settled = pclk_since_presetn;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_request_write;
    paddr = apb_request_address;
    pwdata = apb_request_write ? apb_request_data : 32'h0;
    pstrb = apb_request_write ? apb_request_strobe : 4'h0;
    @(posedge pclk);
    #1 penable = 1'b1;

    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB access to 0x%03h got no PREADY", apb_request_address));
        break;
      end
      @(posedge pclk);
    end
    apb_result_data = prdata;
    apb_result_error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    apb_end_time = $realtime;
    apb_wait_states = waits;
    if (waits > 0 && settled > 8)
      fail($sformatf("APB access to 0x%03h took %0d wait states outside an APB reset", apb_request_address, waits));
    if (apb_result_error === 1'bx || (!apb_request_write && ^apb_result_data === 1'bx))
      fail($sformatf("APB access to 0x%03h returned unknown bits", apb_request_address));
  endtask

  task automatic apb_status_read();
    apb_request_write = 1'b0;
    apb_request_address = ADDR_STATUS;
    apb_transfer();
    if (apb_result_error !== 1'b0) fail("STATUS read gave PSLVERR");
    if ((apb_result_data & ~STATUS_USED) != 0) fail($sformatf("STATUS 0x%08h has unused bits set", apb_result_data));
  endtask

  initial begin
    bit matched;
    forever begin
      wait (apb_requests != apb_completions);
      case (apb_operation)
        APB_WRITE: begin
          apb_transfer();
          if (apb_result_error !== apb_request_error)
            fail($sformatf("write of 0x%08h (pstrb %b) to 0x%03h gave PSLVERR %b, expected %b", apb_request_data,
                           apb_request_strobe, apb_request_address, apb_result_error, apb_request_error));
        end
        APB_CHECK: begin
          apb_transfer();
          if (apb_result_error !== apb_request_error)
            fail($sformatf("read of 0x%03h gave PSLVERR %b, expected %b", apb_request_address, apb_result_error,
                           apb_request_error));
          if (apb_result_data !== apb_request_data)
            fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", apb_request_address, apb_result_data,
                           apb_request_data));
        end
        APB_STATUS: apb_status_read();
        APB_POLL: begin
          matched = 1'b0;
          for (int i = 0; i < apb_request_reads && !matched; i++) begin
            apb_status_read();
            matched = (apb_result_data & apb_request_mask) == apb_request_data;
          end
          if (!matched) fail($sformatf("STATUS stuck at 0x%03h waiting for %s", apb_result_data, apb_request_what));
        end
        default: apb_transfer();
      endcase
      apb_completions++;
    end
  end

  task automatic apb_run(input apb_operation_t operation, input bit write, input logic [11:0] address,
                         input logic [31:0] data, input logic [3:0] strobe, input bit expect_error);
    apb_operation = operation;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_request_error = expect_error;
    apb_requests++;
    wait (apb_completions == apb_requests);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    apb_run(APB_RAW, write, address, data, strobe, 1'b0);
    read_data = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit expect_error);
    apb_run(APB_WRITE, 1'b1, address, data, strobe, expect_error);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    apb_run(APB_CHECK, 1'b0, address, expected, 4'h0, expect_error);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_run(APB_STATUS, 1'b0, ADDR_STATUS, 32'h0, 4'h0, 1'b0);
    status = apb_result_data;
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_reads,
                             input string what, output logic [31:0] status);
    apb_request_mask = mask;
    apb_request_reads = max_reads;
    apb_request_what = what;
    apb_run(APB_POLL, 1'b0, ADDR_STATUS, value, 4'h0, 1'b0);
    status = apb_result_data;
  endtask

  // Case loader
  function automatic void read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_config[i]) case_config[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "config.hex"}, case_config);
    foreach (case_config[i])
      if (case_config[i] === 32'hFFFF_FFFF || ^case_config[i] === 1'bx) begin
        fail($sformatf("case %s: config.hex is missing or short", name));
        return;
      end

    case_n = int'(case_config[0]);
    case_k = int'(case_config[1]);
    anchor_count = int'(case_config[2]);
    resid_count = int'(case_config[3]);
    matrix_count = int'(case_config[4]);
    cov_count = int'(case_config[5]);
    slot_beats = 4 * case_n;
    slot_matrix_beats = 96 * case_n;
    group_total = (case_n + 1) / 2;
    symbol_beats = 24 * (case_n / 2) + 12 * (case_n % 2);
    symbol_cov_beats = 8 * group_total;

    // Check the counts against the stream framing
    if (case_n < 1 || case_n > 256 || case_k > 7 || anchor_count >= ANCHOR_MAX || resid_count >= RESID_MAX ||
        matrix_count >= MATRIX_MAX || cov_count >= COV_MAX || anchor_count % slot_beats != 0 ||
        matrix_count != 24 * anchor_count || resid_count % symbol_beats != 0 ||
        cov_count != symbol_cov_beats * (resid_count / symbol_beats)) begin
      fail($sformatf("case %s: config.hex holds inconsistent counts", name));
      return;
    end

    // Mark the entries around each end so a short or long file shows
    anchor_data[anchor_count] = {1'b1, 259'h0};
    resid_data[resid_count] = {1'b1, 259'h0};
    matrix_data[matrix_count] = {1'b1, 131'h0};
    cov_data[cov_count] = {1'b1, 259'h0};
    if (anchor_count > 0) anchor_data[anchor_count - 1] = {1'b1, 259'h0};
    if (resid_count > 0) resid_data[resid_count - 1] = {1'b1, 259'h0};
    if (matrix_count > 0) matrix_data[matrix_count - 1] = {1'b1, 131'h0};
    if (cov_count > 0) cov_data[cov_count - 1] = {1'b1, 259'h0};

    $readmemh({folder, "anchor_in.hex"}, anchor_data);
    $readmemh({folder, "resid_in.hex"}, resid_data);
    $readmemh({folder, "matrix_out.hex"}, matrix_data);
    $readmemh({folder, "cov_out.hex"}, cov_data);

    if ((anchor_count > 0 && anchor_data[anchor_count - 1][259] !== 1'b0) || anchor_data[anchor_count][259] !== 1'b1)
      fail($sformatf("case %s: anchor_in.hex does not hold %0d beats", name, anchor_count));
    if ((resid_count > 0 && resid_data[resid_count - 1][259] !== 1'b0) || resid_data[resid_count][259] !== 1'b1)
      fail($sformatf("case %s: resid_in.hex does not hold %0d beats", name, resid_count));
    if ((matrix_count > 0 && matrix_data[matrix_count - 1][131] !== 1'b0) || matrix_data[matrix_count][131] !== 1'b1)
      fail($sformatf("case %s: matrix_out.hex does not hold %0d beats", name, matrix_count));
    if ((cov_count > 0 && cov_data[cov_count - 1][259] !== 1'b0) || cov_data[cov_count][259] !== 1'b1)
      fail($sformatf("case %s: cov_out.hex does not hold %0d beats", name, cov_count));

    note($sformatf("case %s: N=%0d k=%0d, %0d anchor, %0d residual, %0d matrix, %0d covariance beats",
                   name, case_n, case_k, anchor_count, resid_count, matrix_count, cov_count));
  endfunction

  // Queue helpers
  function automatic void push_anchor(input int first, input int count);
    quiet_outputs = 1'b0;
    for (int i = first; i < first + count; i++) anchor_queue.push_back(anchor_data[i]);
  endfunction

  function automatic void push_resid(input int first, input int count);
    quiet_outputs = 1'b0;
    for (int i = first; i < first + count; i++) resid_queue.push_back(resid_data[i]);
  endfunction

  function automatic void expect_matrix(input int first, input int count);
    for (int i = first; i < first + count; i++) matrix_expect.push_back(matrix_data[i]);
  endfunction

  function automatic void expect_cov(input int first, input int count);
    for (int i = first; i < first + count; i++) cov_expect.push_back(cov_data[i]);
  endfunction

  // Queue the whole case, both inputs and both outputs
  function automatic void queue_case();
    expect_matrix(0, matrix_count);
    expect_cov(0, cov_count);
    push_anchor(0, anchor_count);
    push_resid(0, resid_count);
  endfunction

  // Anchor or residual beat with TLAST or TUSER forced
  function automatic void push_changed(input bit anchor, input int index, input int bit_index, input bit value);
    logic [259:0] beat;
    quiet_outputs = 1'b0;
    beat = anchor ? anchor_data[index] : resid_data[index];
    beat[bit_index] = value;
    if (anchor) anchor_queue.push_back(beat);
    else resid_queue.push_back(beat);
  endfunction

  function automatic int group_size(input int group);
    return (case_n % 2 == 1 && group == group_total - 1) ? 12 : 24;
  endfunction

  function automatic int transfers();
    return anchor_accepted + resid_accepted + matrix_received + cov_received;
  endfunction

  task automatic wait_anchor_accepted(input int count);
    for (int limit = 0; anchor_accepted < count; limit++) begin
      if (limit > IDLE_LIMIT) begin
        fail($sformatf("anchor stream stuck at %0d of %0d beats", anchor_accepted, count));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Drop everything in flight after a core reset
  task automatic flush_streams();
    flush_request++;
    repeat (2) @(posedge clk);
    matrix_expect.delete();
    cov_expect.delete();
    stall_cursor = 0;
    matrix_slot_beat = 0;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns * (0.2 + 0.6 * random_below(100) / 100.0));
    rst_n = 1'b0;
  endtask

  // Keep rst_n low for the 40 ns minimum and a margin
  task automatic release_core_reset();
    if ($realtime - rst_fall_time < 45.0) #(45.0 - ($realtime - rst_fall_time));
    @(posedge clk);
    #(clk_period_ns * (0.2 + 0.6 * random_below(100) / 100.0));
    rst_n = 1'b1;
  endtask

  // Sequence steps, run one at a time by the sequence process below
  typedef enum int {
    STEP_LOAD, STEP_START_REQUEST, STEP_WAIT_STARTED, STEP_START, STEP_DRAIN, STEP_IDLE, STEP_STREAM,
    STEP_CORE_RESET, STEP_NO_START, STEP_RESTART, STEP_POWER_ON
  } step_t;
  step_t step_kind = STEP_LOAD;
  int step_first = 0;
  int step_second = 0;
  string step_text = "";
  int step_requests = 0;
  int step_completions = 0;

  task automatic do_start_request(input int n, input int k, input bit expect_refusal);
    logic [31:0] status;
    apb_write(ADDR_RB_COUNT, n, 4'hF, 1'b0);
    apb_write(ADDR_K, k, 4'hF, 1'b0);
    apb_write(ADDR_CTRL, 32'h1, 4'hF, expect_refusal);
    if (expect_refusal) return;
    quiet_inputs = 1'b0;

    // The access right after an accepted start sees PENDING
    read_status(status);
    if ((status & PENDING) == 0) fail($sformatf("STATUS 0x%03h right after a start lacks PENDING", status));
    if ((status & START_LOST) != 0) fail($sformatf("STATUS 0x%03h right after a start still shows START_LOST", status));
  endtask

  task automatic do_wait_started();
    logic [31:0] status;
    wait_status(PENDING | ARMED, ARMED, 40, "the start to take effect", status);
    read_status(status);
    if ((status & (ANCHOR_ERR | RESID_ERR)) != 0) fail($sformatf("STATUS 0x%03h keeps stream errors after a start", status));
  endtask

  // Wait until every queued beat has gone in and every expected beat has come out
  task automatic do_drain(input string what);
    int idle;
    int last;
    idle = 0;
    last = transfers();
    while (anchor_queue.size() > 0 || resid_queue.size() > 0 || matrix_expect.size() > 0 || cov_expect.size() > 0) begin
      @(posedge clk);
      if (transfers() != last) begin
        last = transfers();
        idle = 0;
      end else if (++idle > IDLE_LIMIT) begin
        fail($sformatf("%s: no progress, %0d anchor and %0d residual beats unsent, %0d matrix and %0d covariance beats missing",
                       what, anchor_queue.size(), resid_queue.size(), matrix_expect.size(), cov_expect.size()));
        return;
      end
    end

    // Give a stray extra beat the chance to show
    repeat (300) @(posedge clk);
  endtask

  task automatic do_idle(input logic [31:0] errors);
    logic [31:0] status;
    wait_status(SLOT_BUSY | SYMBOL_BUSY | PENDING, 32'h0, 10, "the paths to go idle", status);
    if ((status & (ANCHOR_ERR | RESID_ERR)) != errors)
      fail($sformatf("STATUS 0x%03h, expected stream error bits 0x%03h", status, errors));
  endtask

  // Enter core reset, check STATUS and the refused start, leave reset
  task automatic do_core_reset(input bit expect_lost);
    logic [31:0] status;
    if (rst_n) assert_core_reset();
    repeat (3) @(posedge clk);
    flush_streams();
    wait_status(CORE_READY | ARMED | PENDING | SLOT_BUSY | SYMBOL_BUSY, 32'h0, 10, "the core reset", status);
    if (((status & START_LOST) != 0) != expect_lost)
      fail($sformatf("STATUS 0x%03h after a core reset, expected START_LOST %0d", status, expect_lost));

    // A start is refused while the core is in reset
    apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b1);
    read_status(status);
    if ((status & PENDING) != 0) fail("a refused start set PENDING");

    release_core_reset();
    wait_status(CORE_READY, CORE_READY, 20, "CORE_READY after the core reset", status);
    if ((status & (ARMED | PENDING)) != 0) fail($sformatf("STATUS 0x%03h: the core came out of reset started", status));
  endtask

  // Wait a while after a reset and confirm that no start took effect
  task automatic do_no_start();
    logic [31:0] status;
    repeat (30) @(posedge pclk);
    read_status(status);
    if ((status & (ARMED | PENDING)) != 0) fail($sformatf("STATUS 0x%03h: a start took effect by itself", status));
  endtask

  // Restart at once with the inputs already waiting, then check the whole case
  task automatic do_restart(input bit write_config);
    logic [31:0] status;
    queue_case();
    if (write_config) begin
      do_start_request(case_n, case_k, 1'b0);
    end else begin
      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
      quiet_inputs = 1'b0;
      read_status(status);
      if ((status & PENDING) == 0) fail($sformatf("STATUS 0x%03h right after a start lacks PENDING", status));
      if ((status & START_LOST) != 0) fail($sformatf("STATUS 0x%03h right after a start still shows START_LOST", status));
    end
    do_wait_started();
    apb_check(ADDR_RB_COUNT, case_n, 1'b0);
    apb_check(ADDR_K, case_k, 1'b0);
    do_drain({case_name, " after a reset"});
    do_idle(32'h0);
  endtask

  task automatic do_power_on();
    logic [31:0] value;
    logic error;
    repeat (4) @(posedge pclk);
    #1.3 presetn = 1'b1;
    repeat (24) @(posedge clk);
    release_core_reset();
    wait_status(CORE_READY, CORE_READY, 20, "CORE_READY after power-on", value);

    // Lane count from INFO
    apb_access(1'b0, ADDR_INFO, 32'h0, 4'h0, value, error);
    lanes = int'(value[7:0]);
    if (error !== 1'b0 || value[31:16] != 16'h0 || value[15:8] != 8'd1 || lanes < 1 || lanes > 36)
      fail($sformatf("INFO reads 0x%08h (PSLVERR %b)", value, error));
    note($sformatf("out of reset, INFO 0x%08h, %0d covariance lanes", value, lanes));
  endtask

  initial begin
    forever begin
      wait (step_requests != step_completions);
      case (step_kind)
        STEP_LOAD: read_case(step_text);
        STEP_START_REQUEST: do_start_request(step_first, step_second, step_text == "refused");
        STEP_WAIT_STARTED: do_wait_started();
        STEP_START: begin
          do_start_request(step_first, step_second, 1'b0);
          do_wait_started();
        end
        STEP_DRAIN: do_drain(step_text);
        STEP_IDLE: do_idle(step_first);
        STEP_STREAM: begin
          queue_case();
          do_drain(case_name);
          do_idle(32'h0);
          note($sformatf("case %s passed", case_name));
        end
        STEP_CORE_RESET: do_core_reset(step_first != 0);
        STEP_NO_START: do_no_start();
        STEP_RESTART: do_restart(step_first != 0);
        default: do_power_on();
      endcase
      step_completions++;
    end
  end

  task automatic run_step(input step_t kind, input int first, input int second, input string text);
    step_kind = kind;
    step_first = first;
    step_second = second;
    step_text = text;
    step_requests++;
    wait (step_completions == step_requests);
  endtask

  task automatic load_case(input string name);
    run_step(STEP_LOAD, 0, 0, name);
  endtask

  task automatic start_request(input int n, input int k, input bit expect_refusal);
    run_step(STEP_START_REQUEST, n, k, expect_refusal ? "refused" : "");
  endtask

  task automatic wait_started();
    run_step(STEP_WAIT_STARTED, 0, 0, "");
  endtask

  task automatic start_core(input int n, input int k);
    run_step(STEP_START, n, k, "");
  endtask

  task automatic wait_drained(input string what);
    run_step(STEP_DRAIN, 0, 0, what);
  endtask

  task automatic check_idle_status(input logic [31:0] errors);
    run_step(STEP_IDLE, errors, 0, "");
  endtask

  task automatic stream_case();
    run_step(STEP_STREAM, 0, 0, "");
  endtask

  task automatic core_reset_cycle(input bit expect_lost);
    run_step(STEP_CORE_RESET, expect_lost, 0, "");
  endtask

  task automatic check_no_start();
    run_step(STEP_NO_START, 0, 0, "");
  endtask

  task automatic restart_case(input bit write_config);
    run_step(STEP_RESTART, write_config, 0, "");
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_core(case_n, case_k);
    stream_case();
  endtask

  // Test selection
  bit test_go = 1'b0;
  bit test_done = 1'b0;

  // Sustained workload and its figures
  initial begin
    longint slot_cycles;
    longint symbol_cycles;
    int pass_cycles;
    wait (test_go);
    if (test_name == "workload") begin
      load_case("workload");
      start_core(case_n, case_k);
      first_anchor_cycle = -1;
      slot_end_cycle = -1;
      first_resid_cycle = -1;
      symbol_end_cycle = -1;
      cov_groups_seen = 0;
      figure_groups = group_total;
      stream_case();

      slot_cycles = slot_end_cycle - first_anchor_cycle;
      symbol_cycles = symbol_end_cycle - first_resid_cycle;
      if (first_anchor_cycle < 0 || slot_end_cycle < 0 || first_resid_cycle < 0 || symbol_end_cycle < 0) begin
        fail("workload figures were not measured");
      end else begin
        $display("FIGURE slot_cycles %0d", slot_cycles);
        $display("FIGURE symbol_cycles %0d", symbol_cycles);

        // Hold the rates to the stated ones with a margin for the pipelines
        pass_cycles = 24 * ((36 + lanes - 1) / lanes);
        if (slot_cycles > 100 * case_n + 100)
          fail($sformatf("slot took %0d cycles, over 4N + 96N plus a few", slot_cycles));
        if (symbol_cycles > group_total * pass_cycles + 160)
          fail($sformatf("symbol took %0d cycles, over %0d groups of %0d cycles plus a few",
                         symbol_cycles, group_total, pass_cycles));
      end
      test_done = 1'b1;
    end
  end

  // Plain cases
  initial begin
    wait (test_go);
    case (test_name)
      "accumulate": begin
        run_case("accumulate");
        check_full_rate();
      end
      "edges": begin
        run_case("edges_n1");
        run_case("edges_n2");
        run_case("edges_n256");
      end
      "k": begin
        run_case("k0_full");
        run_case("k7_full");
      end
      default: ;
    endcase
    if (test_name inside {"accumulate", "edges", "k"}) test_done = 1'b1;
  end

  // Random TVALID and TREADY, with forced matrix stalls at pair changes
  initial begin
    wait (test_go);
    if (test_name == "stalls") begin
      load_case("stalls");
      stall_beat.push_back(47);
      stall_beat.push_back(48);
      stall_beat.push_back(8 * (12 * (case_n / 2) + 6) - 1);
      stall_beat.push_back(8 * (12 * (case_n / 2) + 6));
      stall_length.push_back(37);
      stall_length.push_back(41);
      stall_length.push_back(23);
      stall_length.push_back(29);
      stall_cursor = 0;
      shaping = 1'b1;
      start_core(case_n, case_k);
      stream_case();

      // Repeat with the shaping phases where the first pass left them
      start_core(case_n, case_k);
      stream_case();
      shaping = 1'b0;
      stall_beat.delete();
      stall_length.delete();
      test_done = 1'b1;
    end
  end

  // Single groups followed by idle
  initial begin
    logic [31:0] status;
    wait (test_go);
    if (test_name == "one_group") begin
      note("one group of N = 2");
      load_case("edges_n2");
      if (case_n != 2) fail("edges_n2 is not an N = 2 case");
      start_core(case_n, case_k);
      expect_cov(0, 8);
      push_resid(0, 24);
      wait_drained("one group of N = 2");
      check_idle_status(32'h0);

      note("first group of a longer symbol, then the rest");
      load_case("short");
      start_core(case_n, case_k);
      expect_cov(0, 8);
      push_resid(0, 24);
      wait_drained("first group of a symbol");
      read_status(status);
      if ((status & SYMBOL_BUSY) == 0) fail($sformatf("STATUS 0x%03h lacks SYMBOL_BUSY inside a symbol", status));
      expect_cov(8, symbol_cov_beats - 8);
      push_resid(24, symbol_beats - 24);
      wait_drained("rest of the symbol");
      check_idle_status(32'h0);
      test_done = 1'b1;
    end
  end

  // Register map, start handshake and stream errors
  initial begin
    logic [31:0] status;
    logic [11:0] neighbour;
    int first_group;
    int cut;
    wait (test_go);
    if (test_name == "apb") begin
      note("register reset values");
      apb_check(ADDR_CTRL, 32'h0, 1'b0);
      apb_check(ADDR_K, 32'h0, 1'b0);
      apb_check(ADDR_RB_COUNT, RB_COUNT_RESET, 1'b0);
      apb_check(ADDR_STATUS, CORE_READY, 1'b0);

      note("K keeps bits 2:0 and honours pstrb");
      apb_write(ADDR_K, 32'h5, 4'hF, 1'b0);
      apb_check(ADDR_K, 32'h5, 1'b0);
      apb_write(ADDR_K, 32'hFFFF_FFFA, 4'hF, 1'b0);
      apb_check(ADDR_K, 32'h2, 1'b0);
      apb_write(ADDR_K, 32'h7, 4'h0, 1'b0);
      apb_check(ADDR_K, 32'h2, 1'b0);
      apb_write(ADDR_K, 32'h7, 4'hE, 1'b0);
      apb_check(ADDR_K, 32'h2, 1'b0);
      apb_write(ADDR_K, 32'h3, 4'h1, 1'b0);
      apb_check(ADDR_K, 32'h3, 1'b0);
      pprot = 3'b111;
      apb_write(ADDR_K, 32'h6, 4'hF, 1'b0);
      apb_check(ADDR_K, 32'h6, 1'b0);
      pprot = 3'b000;

      note("RB_COUNT takes 1 to 256 and refuses the rest");
      apb_write(ADDR_RB_COUNT, 32'd1, 4'hF, 1'b0);
      apb_check(ADDR_RB_COUNT, 32'd1, 1'b0);
      apb_write(ADDR_RB_COUNT, 32'd256, 4'hF, 1'b0);
      apb_check(ADDR_RB_COUNT, 32'd256, 1'b0);
      apb_write(ADDR_RB_COUNT, 32'd0, 4'hF, 1'b1);
      apb_check(ADDR_RB_COUNT, 32'd256, 1'b0);
      apb_write(ADDR_RB_COUNT, 32'd257, 4'hF, 1'b1);
      apb_check(ADDR_RB_COUNT, 32'd256, 1'b0);
      apb_write(ADDR_RB_COUNT, 32'd511, 4'hF, 1'b1);
      apb_check(ADDR_RB_COUNT, 32'd256, 1'b0);
      apb_write(ADDR_RB_COUNT, 32'd217, 4'hF, 1'b0);
      apb_check(ADDR_RB_COUNT, 32'd217, 1'b0);

      // A write to byte 1 alone leaves bits 7:0 as they were
      apb_write(ADDR_RB_COUNT, 32'h0000_0001, 4'h2, 1'b0);
      apb_check(ADDR_RB_COUNT, 32'd217, 1'b0);
      apb_write(ADDR_RB_COUNT, 32'hFFFF_FE23, 4'h1, 1'b0);
      apb_check(ADDR_RB_COUNT, 32'h23, 1'b0);

      note("read-only registers, CTRL and unmapped addresses");
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0);
      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
      apb_write(ADDR_INFO, 32'h0, 4'hF, 1'b0);
      apb_check(ADDR_INFO, {16'h0, 8'd1, 8'(lanes)}, 1'b0);
      apb_write(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
      apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, 1'b0);
      apb_check(ADDR_CTRL, 32'h0, 1'b0);
      repeat (10) @(posedge pclk);
      apb_check(ADDR_STATUS, CORE_READY, 1'b0);
      foreach (unmapped_addresses[i]) begin
        apb_write(unmapped_addresses[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
        apb_check(unmapped_addresses[i], 32'h0, 1'b1);
      end

      // Every address one bit away from a register is unmapped
      note("addresses one bit away from each register");
      for (int i = 0; i < 5; i++) begin
        for (int b = 0; b < 12; b++) begin
          neighbour = (12'(i) << 2) ^ (12'h1 << b);
          if (neighbour > ADDR_INFO || neighbour[1:0] != 2'b00) begin
            apb_write(neighbour, 32'hFFFF_FFFF, 4'hF, 1'b1);
            apb_check(neighbour, 32'h0, 1'b1);
          end
        end
      end
      apb_check(ADDR_K, 32'h6, 1'b0);
      apb_check(ADDR_RB_COUNT, 32'h23, 1'b0);
      apb_check(ADDR_STATUS, CORE_READY, 1'b0);

      note("start during a core reset");
      assert_core_reset();
      core_reset_cycle(1'b0);
      check_no_start();

      note("start while a slot is held");
      load_case("short");
      start_core(case_n, case_k);
      push_anchor(0, slot_beats / 2);
      wait_anchor_accepted(slot_beats / 2);
      wait_status(SLOT_BUSY, SLOT_BUSY, 10, "SLOT_BUSY inside a slot", status);
      start_request(case_n, case_k, 1'b0);

      // A second start is refused, and register writes wait for the next one
      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b1);
      apb_write(ADDR_RB_COUNT, 32'd3, 4'hF, 1'b0);
      apb_write(ADDR_K, 32'd0, 4'hF, 1'b0);
      repeat (20) @(posedge pclk);
      read_status(status);
      if ((status & (PENDING | SLOT_BUSY)) != (PENDING | SLOT_BUSY))
        fail($sformatf("STATUS 0x%03h: PENDING and SLOT_BUSY must hold while a slot is open", status));

      // Finish the slot under the old start, then run one under the new
      expect_matrix(0, slot_matrix_beats);
      push_anchor(slot_beats / 2, slot_beats - slot_beats / 2);
      wait_drained("slot across a start");
      wait_started();
      expect_matrix(0, slot_matrix_beats);
      push_anchor(0, slot_beats);
      wait_drained("slot after the start");

      note("start while a symbol is held");
      expect_cov(0, 8);
      push_resid(0, 30);
      wait_drained("first group");
      wait_status(SYMBOL_BUSY, SYMBOL_BUSY, 10, "SYMBOL_BUSY inside a symbol", status);
      start_request(case_n, case_k, 1'b0);
      repeat (20) @(posedge pclk);
      read_status(status);
      if ((status & PENDING) == 0) fail($sformatf("STATUS 0x%03h: PENDING fell while a symbol is open", status));
      expect_cov(8, symbol_cov_beats - 8);
      push_resid(30, symbol_beats - 30);
      wait_drained("symbol across a start");
      wait_started();
      expect_cov(0, symbol_cov_beats);
      push_resid(0, symbol_beats);
      wait_drained("symbol after the start");
      check_idle_status(32'h0);

      note("anchor TLAST early");
      start_core(case_n, case_k);
      push_anchor(0, 2);
      push_changed(1'b1, 2, 256, 1'b1);
      expect_matrix(0, slot_matrix_beats);
      push_anchor(0, slot_beats);
      wait_drained("anchor TLAST early");
      check_idle_status(ANCHOR_ERR);

      note("anchor TLAST on the first beat of a slot");
      start_core(case_n, case_k);
      push_changed(1'b1, 0, 256, 1'b1);
      push_anchor(1, 3);
      expect_matrix(0, slot_matrix_beats);
      push_anchor(0, slot_beats);
      wait_drained("anchor TLAST on the first beat");
      check_idle_status(ANCHOR_ERR);

      note("anchor TLAST late");
      start_core(case_n, case_k);
      push_anchor(0, slot_beats - 1);
      push_changed(1'b1, slot_beats - 1, 256, 1'b0);
      expect_matrix(0, slot_matrix_beats);
      push_anchor(0, slot_beats);
      wait_drained("anchor TLAST late");
      check_idle_status(ANCHOR_ERR);

      note("anchor TUSER inside a slot");
      start_core(case_n, case_k);
      push_anchor(0, slot_beats - 3);
      expect_matrix(0, slot_matrix_beats);
      push_anchor(0, slot_beats);
      wait_drained("anchor TUSER inside a slot");
      check_idle_status(ANCHOR_ERR);

      note("anchor TUSER missing after a slot");
      start_core(case_n, case_k);
      expect_matrix(0, slot_matrix_beats);
      push_anchor(0, slot_beats);
      push_anchor(1, 2);
      expect_matrix(0, slot_matrix_beats);
      push_anchor(0, slot_beats);
      wait_drained("anchor TUSER missing after a slot");
      check_idle_status(ANCHOR_ERR);

      // Residual errors land in group 1, after a complete group 0
      if (group_total < 2) fail("the error runs need a case with two groups or more");
      first_group = group_size(0);
      cut = first_group + 5;

      note("residual TLAST early");
      start_core(case_n, case_k);
      expect_cov(0, 8);
      push_resid(0, cut - 1);
      push_changed(1'b0, cut - 1, 256, 1'b1);
      expect_cov(0, symbol_cov_beats);
      push_resid(0, symbol_beats);
      wait_drained("residual TLAST early");
      check_idle_status(RESID_ERR);

      note("residual TLAST on the first beat of a symbol");
      start_core(case_n, case_k);
      push_changed(1'b0, 0, 256, 1'b1);
      push_resid(1, 3);
      expect_cov(0, symbol_cov_beats);
      push_resid(0, symbol_beats);
      wait_drained("residual TLAST on the first beat");
      check_idle_status(RESID_ERR);

      note("residual TLAST late");
      start_core(case_n, case_k);
      expect_cov(0, 8);
      push_resid(0, first_group + group_size(1) - 1);
      push_changed(1'b0, first_group + group_size(1) - 1, 256, 1'b0);
      expect_cov(0, symbol_cov_beats);
      push_resid(0, symbol_beats);
      wait_drained("residual TLAST late");
      check_idle_status(RESID_ERR);

      note("residual TUSER inside a symbol");
      start_core(case_n, case_k);
      expect_cov(0, 8);
      push_resid(0, cut);
      expect_cov(0, symbol_cov_beats);
      push_resid(0, symbol_beats);
      wait_drained("residual TUSER inside a symbol");
      check_idle_status(RESID_ERR);

      note("residual TUSER missing after a symbol");
      start_core(case_n, case_k);
      expect_cov(0, symbol_cov_beats);
      push_resid(0, symbol_beats);
      push_resid(1, 2);
      expect_cov(0, symbol_cov_beats);
      push_resid(0, symbol_beats);
      wait_drained("residual TUSER missing after a symbol");
      check_idle_status(RESID_ERR);

      note("error bits clear at the next start");
      start_core(case_n, case_k);
      check_idle_status(32'h0);

      // Start again in the access right after the poll that sees PENDING clear
      note("start straight after a finished start");
      for (int i = 0; i < 3; i++) begin
        start_request(case_n, case_k, 1'b0);
        wait_status(PENDING, 32'h0, 40, "PENDING to clear", status);
        apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
        read_status(status);
        if ((status & PENDING) == 0) fail($sformatf("STATUS 0x%03h right after a start lacks PENDING", status));
        wait_started();
      end
      stream_case();
      test_done = 1'b1;
    end
  end

  // Wait until at most the given numbers of expected output beats are missing
  task automatic wait_outputs(input int matrix_left, input int cov_left, input string what);
    for (int limit = 0; matrix_expect.size() > matrix_left || cov_expect.size() > cov_left; limit++) begin
      if (limit > 4 * IDLE_LIMIT) begin
        fail($sformatf("%s: %0d matrix and %0d covariance beats still missing", what, matrix_expect.size(),
                       cov_expect.size()));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Place the marks on the first beat of each new slot or symbol and the last old output beat
  task automatic set_marks(input int old_anchor_beats, input int old_resid_beats);
    anchor_mark = anchor_accepted + anchor_queue.size() + old_anchor_beats;
    resid_mark = resid_accepted + resid_queue.size() + old_resid_beats;
    matrix_mark = matrix_received + matrix_expect.size();
    cov_mark = cov_received + cov_expect.size();
    anchor_mark_cycle = -1;
    resid_mark_cycle = -1;
    matrix_mark_cycle = matrix_expect.size() == 0 ? cycle : -1;
    cov_mark_cycle = cov_expect.size() == 0 ? cycle : -1;
  endtask

  // A new slot or symbol may only go in once the old one is out
  task automatic check_marks();
    if (anchor_mark_cycle < 0 || resid_mark_cycle < 0 || matrix_mark_cycle < 0 || cov_mark_cycle < 0)
      fail("a marked beat was never seen");
    if (anchor_mark_cycle < matrix_mark_cycle)
      fail($sformatf("first anchor beat of the new slot taken at cycle %0d, before the last matrix beat of the old one at %0d",
                     anchor_mark_cycle, matrix_mark_cycle));
    if (resid_mark_cycle < cov_mark_cycle)
      fail($sformatf("first residual beat of the new symbol taken at cycle %0d, before the last covariance beat of the old one at %0d",
                     resid_mark_cycle, cov_mark_cycle));
    note($sformatf("new slot in %0d cycles after the old one out, new symbol in %0d cycles after the old one out",
                   anchor_mark_cycle - matrix_mark_cycle, resid_mark_cycle - cov_mark_cycle));
    anchor_mark = -1;
    resid_mark = -1;
    matrix_mark = -1;
    cov_mark = -1;
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != value) fail($sformatf("STATUS 0x%03h %s", status, what));
  endtask

  // Start during live traffic
  initial begin
    logic [31:0] status;
    int old_rest;
    wait (test_go);
    if (test_name == "restart") begin
      note("start during a pass and inside a symbol, N 5 to 21, k 4 to 2");
      load_case("short");
      start_core(case_n, case_k);

      // Send the old slot, one symbol and the first group and a half of the next
      expect_matrix(0, matrix_count);
      expect_cov(0, cov_count);
      push_anchor(0, anchor_count);
      push_resid(0, symbol_beats + 30);
      old_rest = symbol_beats - 30;
      wait_outputs(matrix_count - 100, cov_count, "first matrix beats of the old slot");
      matrix_hold = 1'b1;
      while (resid_queue.size() > 0) @(posedge clk);
      wait_status(SLOT_BUSY | SYMBOL_BUSY, SLOT_BUSY | SYMBOL_BUSY, 10, "a held pass and an open symbol", status);

      // Start with the pass stalled and the symbol stopped
      set_marks(0, old_rest);
      start_request(21, 2, 1'b0);
      repeat (20) @(posedge pclk);
      expect_status(PENDING | ARMED | SLOT_BUSY | SYMBOL_BUSY, PENDING | ARMED | SLOT_BUSY | SYMBOL_BUSY,
                    "while both paths hold old data");

      // Finish the old symbol, then offer the new case on both inputs
      push_resid(symbol_beats + 30, old_rest);
      load_case("stalls");
      if (case_n != 21 || case_k != 2) fail("stalls is not an N = 21, k = 2 case");
      expect_cov(0, cov_count);
      push_resid(0, resid_count);
      expect_matrix(0, matrix_count);
      push_anchor(0, anchor_count);

      // The covariance path switches alone while the pass is still held
      wait_outputs(MATRIX_MAX, 0, "new symbols with the pass held");
      if (anchor_mark_cycle >= 0) fail("an anchor beat was taken while the old pass was held");
      expect_status(PENDING | ARMED | SLOT_BUSY, PENDING | ARMED | SLOT_BUSY, "with the anchor path still in its old pass");
      matrix_hold = 1'b0;
      wait_drained("old pass, then the new slots");
      wait_started();
      check_marks();
      check_idle_status(32'h0);

      note("start with the covariance output held and no slot open, N 2 to 5, k 1 to 4");
      load_case("edges_n2");
      start_core(case_n, case_k);
      cov_hold = 1'b1;
      expect_matrix(0, matrix_count);
      push_anchor(0, anchor_count);
      expect_cov(0, 2 * symbol_cov_beats);
      push_resid(0, 2 * symbol_beats);
      wait_outputs(0, 2 * symbol_cov_beats, "old slots with the covariance output held");
      while (resid_queue.size() > 0) @(posedge clk);
      wait_status(SLOT_BUSY | SYMBOL_BUSY, SYMBOL_BUSY, 10, "held groups and no open slot", status);

      // The anchor path switches at once and runs a slot while the old groups wait
      set_marks(0, 0);
      start_request(5, 4, 1'b0);
      load_case("short");
      expect_matrix(0, matrix_count);
      push_anchor(0, anchor_count);
      wait_outputs(0, COV_MAX, "new slot with the covariance output held");
      expect_status(PENDING | ARMED | SYMBOL_BUSY, PENDING | ARMED | SYMBOL_BUSY,
                    "with the covariance path still holding old groups");

      // New symbols wait behind the held groups
      expect_cov(0, cov_count);
      push_resid(0, resid_count);
      repeat (20) @(posedge pclk);
      if (resid_mark_cycle >= 0) fail("a residual beat of a new symbol was taken while old groups were held");
      expect_status(PENDING | SYMBOL_BUSY, PENDING | SYMBOL_BUSY, "with new symbols waiting behind old groups");
      cov_hold = 1'b0;
      wait_drained("old groups, then the new symbols");
      wait_started();
      check_marks();
      check_idle_status(32'h0);

      // Beats ahead of the first TUSER after a start are dropped without an error
      note("start with a slot and a symbol offered without their first beats");
      start_core(case_n, case_k);
      push_anchor(1, slot_beats - 1);
      push_resid(1, symbol_beats - 1);
      stream_case();
      test_done = 1'b1;
    end
  end

  // Core and APB resets in mid-traffic
  initial begin
    logic [31:0] status;
    logic [31:0] value;
    logic error;
    real delay;
    wait (test_go);
    if (test_name == "resets") begin
      load_case("short");

      note("core reset during slot ingest");
      start_core(case_n, case_k);
      queue_case();
      wait_anchor_accepted(anchor_accepted + slot_beats / 2);
      assert_core_reset();
      core_reset_cycle(1'b0);
      restart_case(1'b0);

      // Hold TREADY low across the reset so that a stale output beat would show afterwards
      note("core reset during an interpolation pass, m_matrix_tready low");
      start_core(case_n, case_k);
      expect_matrix(0, matrix_count);
      push_anchor(0, anchor_count);
      while (matrix_expect.size() > slot_matrix_beats / 2) @(posedge clk);
      ready_hold = 1'b1;
      repeat (8) @(posedge clk);
      assert_core_reset();
      core_reset_cycle(1'b0);
      ready_hold = 1'b0;
      restart_case(1'b0);

      note("core reset during covariance processing, m_cov_tready low");
      start_core(case_n, case_k);
      expect_cov(0, cov_count);
      push_resid(0, resid_count);
      while (cov_expect.size() > cov_count - 4) @(posedge clk);
      ready_hold = 1'b1;
      repeat (8) @(posedge clk);
      assert_core_reset();
      core_reset_cycle(1'b0);
      ready_hold = 1'b0;
      restart_case(1'b0);

      // The rest of the cut slot and symbol come first and must be dropped up to the next TUSER
      note("core reset in mid-slot and mid-symbol, then the rest of both offered again");
      start_core(case_n, case_k);
      expect_cov(0, 8);
      push_anchor(0, slot_beats / 2);
      push_resid(0, group_size(0) + 6);
      wait_drained("half a slot and a group and a half");
      wait_status(SLOT_BUSY | SYMBOL_BUSY, SLOT_BUSY | SYMBOL_BUSY, 10, "an open slot and symbol", status);
      assert_core_reset();
      core_reset_cycle(1'b0);
      check_no_start();
      push_anchor(slot_beats / 2, slot_beats - slot_beats / 2);
      push_resid(group_size(0) + 6, symbol_beats - group_size(0) - 6);
      restart_case(1'b0);

      for (int starts = 1; starts <= 3; starts++) begin
        note($sformatf("core reset after %0d more start(s)", starts));
        for (int i = 0; i < starts; i++) start_core(case_n, case_k);
        assert_core_reset();
        core_reset_cycle(1'b0);
        check_no_start();
      end
      restart_case(1'b0);

      // The APB side leaves its copy of the core reset first, so the core still reads as in reset
      note("clk stopped across the end of a core reset");
      assert_core_reset();
      repeat (6) @(posedge clk);
      flush_streams();
      clk_paused = 1'b1;
      if ($realtime - rst_fall_time < 45.0) #(45.0 - ($realtime - rst_fall_time));
      rst_n = 1'b1;
      repeat (10) @(posedge pclk);
      read_status(status);
      if ((status & (CORE_READY | ARMED | PENDING)) != 0)
        fail($sformatf("STATUS 0x%03h with the core still in reset and clk stopped", status));
      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b1);
      expect_status(PENDING, 32'h0, "after a start refused with the core in reset");
      clk_paused = 1'b0;
      wait_status(CORE_READY, CORE_READY, 20, "CORE_READY once clk runs again", status);
      if ((status & (ARMED | PENDING)) != 0) fail($sformatf("STATUS 0x%03h: the core came out of reset started", status));
      check_no_start();
      restart_case(1'b0);

      // Core reset with a start in flight, from before the access edge on
      for (int phase = 0; phase < 8; phase++) begin
        case (phase)
          0: delay = -4.0;
          1: delay = 0.3 * clk_period_ns;
          2: delay = 1.7 * clk_period_ns;
          3: delay = 4.2 * clk_period_ns;
          4: delay = 1.1 * PCLK_PERIOD_NS;
          5: delay = 2.3 * PCLK_PERIOD_NS;
          6: delay = 4.6 * PCLK_PERIOD_NS;
          default: delay = 9.4 * PCLK_PERIOD_NS;
        endcase
        note($sformatf("core reset %0.2f ns from the start access edge", delay));
        @(posedge pclk);
        fork
          begin
            apb_access(1'b1, ADDR_CTRL, 32'h1, 4'h1, value, error);
            if (error !== 1'b0) fail("start refused while the core was still ready");
          end
          begin
            #(3.0 * PCLK_PERIOD_NS + delay);
            rst_n = 1'b0;
          end
        join

        // A reset ahead of the access edge always loses the start
        if (phase == 0) begin
          core_reset_cycle(1'b1);
        end else begin
          repeat (3) @(posedge clk);
          flush_streams();
          wait_status(CORE_READY | PENDING, 32'h0, 20, "the core reset", status);
          note($sformatf("STATUS 0x%03h in reset", status));
          release_core_reset();
          wait_status(CORE_READY, CORE_READY, 20, "CORE_READY after the core reset", status);
        end
        check_no_start();
        restart_case(1'b0);
      end

      note("APB reset during traffic, read across its end");
      start_core(case_n, case_k);
      queue_case();
      wait_anchor_accepted(anchor_accepted + 4);
      @(posedge pclk);
      #2.9 presetn = 1'b0;
      fork
        begin
          apb_access(1'b0, ADDR_RB_COUNT, 32'h0, 4'h0, value, error);
          if (error !== 1'b0 || value !== RB_COUNT_RESET)
            fail($sformatf("read across the end of an APB reset gave 0x%08h, PSLVERR %b", value, error));
          if (apb_wait_states == 0) fail("an access during an APB reset completed without waiting");
        end
        begin
          repeat (5) @(posedge pclk);
          #4.4 presetn = 1'b1;
        end
      join

      note("APB reset during traffic, access in the first cycle after it");
      @(posedge pclk);
      #6.1 presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #3.3 presetn = 1'b1;
      apb_write(ADDR_K, 32'h5, 4'hF, 1'b0);
      apb_check(ADDR_K, 32'h5, 1'b0);
      apb_check(ADDR_RB_COUNT, RB_COUNT_RESET, 1'b0);
      read_status(status);
      if ((status & (CORE_READY | ARMED | PENDING | START_LOST)) != (CORE_READY | ARMED))
        fail($sformatf("STATUS 0x%03h after an APB reset alone", status));
      wait_drained("traffic across an APB reset");
      check_idle_status(32'h0);

      note("APB reset with the core unstarted");
      assert_core_reset();
      core_reset_cycle(1'b0);
      @(posedge pclk);
      #1.7 presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #2.2 presetn = 1'b1;
      check_no_start();

      // APB reset with a start in flight takes it whole or not at all
      for (int phase = 0; phase < 5; phase++) begin
        case (phase)
          0: delay = 0.5;
          1: delay = 2.6 * clk_period_ns;
          2: delay = 1.2 * PCLK_PERIOD_NS;
          3: delay = 2.5 * PCLK_PERIOD_NS;
          default: delay = 5.3 * PCLK_PERIOD_NS;
        endcase
        note($sformatf("APB reset %0.2f ns after the start access", delay));
        start_request(case_n, case_k, 1'b0);
        #(delay) presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #3.9 presetn = 1'b1;
        repeat (30) @(posedge pclk);
        read_status(status);
        if ((status & (PENDING | START_LOST)) != 0) fail($sformatf("STATUS 0x%03h after an APB reset", status));
        apb_check(ADDR_K, 32'h0, 1'b0);
        apb_check(ADDR_RB_COUNT, RB_COUNT_RESET, 1'b0);

        // Taken: the streams run with the configuration written before the reset
        if ((status & ARMED) != 0) begin
          note("start taken");
          queue_case();
          wait_drained("start taken across an APB reset");
          check_idle_status(32'h0);
        end else begin
          note("start dropped");
          quiet_inputs = 1'b1;
          check_no_start();
          restart_case(1'b1);
        end
        assert_core_reset();
        core_reset_cycle(1'b0);
      end
      restart_case(1'b1);
      test_done = 1'b1;
    end
  end

  // Run control
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    main_random = xorshift(seed ^ 32'h5A5A_1234);
    shape_random = xorshift(seed * 32'h0001_0DCD + 32'h7);

    case (test_name)
      "workload": watchdog_us = 100.0;
      "accumulate": watchdog_us = 10.0;
      "stalls": watchdog_us = 60.0;
      "edges": watchdog_us = 60.0;
      "k": watchdog_us = 10.0;
      "resets": watchdog_us = 100.0;
      "apb": watchdog_us = 50.0;
      "one_group": watchdog_us = 10.0;
      "restart": watchdog_us = 36.0;
      default: begin
        watchdog_us = 1.0;
        fail({"unknown test ", test_name});
      end
    endcase
    // Stretch the watchdog for a slower clk
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (clk_period_ns > 0.8138) watchdog_us = watchdog_us * clk_period_ns / 0.8138;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    // Watchdog
    fork
      begin
        #(watchdog_us * 1000.0);
        max_errors = 1;
        fail($sformatf("watchdog: test still running after %0.1f us", watchdog_us));
      end
    join_none

    note($sformatf("seed %0d, clk period %0.4f ns", seed, clk_period_ns));
    run_step(STEP_POWER_ON, 0, 0, "");
    test_go = 1'b1;
    wait (test_done);

    repeat (20) @(posedge clk);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d error(s) in test %s", error_count, test_name);
    end
    $finish;
  end

endmodule
