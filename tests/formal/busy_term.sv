// Engine busy term proof
module busy_term #(
    parameter LANES = 6
) (
    input clk,
    input reset_n,
    input scan_en,
    input [255:0] s_resid_tdata,
    input s_resid_tvalid,
    input s_resid_tlast,
    input s_resid_tuser,
    input m_cov_tready,
    input armed,
    input [8:0] rb_count,
    input [2:0] k,
    input restart,
    input hold_new
);

    cov_path #(
        .LANES(LANES)
    ) u_path (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .s_resid_tdata(s_resid_tdata),
        .s_resid_tvalid(s_resid_tvalid),
        .s_resid_tlast(s_resid_tlast),
        .s_resid_tuser(s_resid_tuser),
        .s_resid_tready(),
        .m_cov_tdata(),
        .m_cov_tvalid(),
        .m_cov_tlast(),
        .m_cov_tuser(),
        .m_cov_tready(m_cov_tready),
        .armed(armed),
        .rb_count(rb_count),
        .k(k),
        .restart(restart),
        .hold_new(hold_new),
        .busy(),
        .error()
    );

    localparam PASSES = (36 + LANES - 1) / LANES;
    localparam DEPTH = u_path.DEPTH;
    localparam [4:0] CREDITS = DEPTH;

    // Count the words that the first passes of a group open
    function automatic [2:0] opened(input [3:0] passes);
        integer entry;
        begin
            opened = 3'd0;
            for (entry = 0; entry <= 28; entry = entry + 4)
                if (entry < passes * LANES)
                    opened = opened + 3'd1;
        end
    endfunction

    // Count the words that the first entries of a group close
    function automatic [2:0] filled(input [5:0] entries);
        integer entry;
        begin
            filled = 3'd0;
            for (entry = 3; entry <= 35; entry = entry + 4)
                if (entry < entries && entry != 31)
                    filled = filled + 3'd1;
        end
    endfunction

    // Take the state of the engine and the smoother
    wire running = u_path.u_engine.running;
    wire [4:0] word = u_path.u_engine.word;
    wire [3:0] pass = u_path.u_engine.pass;
    wire [2:0] credits = u_path.u_engine.credits;
    wire stage1_valid = u_path.u_engine.stage1_valid;
    wire [4:0] stage1_word = u_path.u_engine.stage1_word;
    wire [4:1] stage_valid = u_path.u_engine.stage_valid;
    wire [4:1] stage_last = u_path.u_engine.stage_last;
    wire done = u_path.u_engine.done;
    wire [LANES-1:0] result_valid = u_path.result_valid;

    wire copying = u_path.u_smoother.copying;
    wire [2:0] copy_lane = u_path.u_smoother.copy_lane;
    wire [5:0] copy_entry = u_path.u_smoother.copy_entry;
    wire [3:0] pass_count = u_path.u_smoother.pass_count;
    wire put_valid = u_path.u_smoother.put_valid;
    wire [5:0] put_entry = u_path.u_smoother.put_entry;
    wire [DEPTH-1:0] closed = u_path.u_smoother.closed;
    wire [3:0] head = u_path.u_smoother.head;
    wire [3:0] tail = u_path.u_smoother.tail;
    wire [2:0] state = u_path.u_smoother.state;

    // Locate the engine and the ring within their groups. A word is open from
    // the start of the pass that reserves it until its last entry reaches the
    // ring, and the counts wrap with the group's 8 words and 36 entries.
    wire [3:0] started = pass + {3'd0, running};
    wire [5:0] taken = (copy_entry == 6'd0 && put_valid) ? 6'd35 : copy_entry - {5'd0, put_valid};
    wire [2:0] open_words = opened(started) - filled(taken);

    integer slot;
    reg [4:0] closed_words;

    always @(*) begin
        closed_words = 5'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1)
            closed_words = closed_words + {4'd0, closed[slot]};
    end

    // Count the entries of started passes that the ring has not yet taken
    integer stage;
    reg [2:0] pending;

    always @(*) begin
        pending = {2'd0, running} + {2'd0, stage1_valid & (stage1_word == 5'd23)} + {2'd0, done};
        for (stage = 1; stage <= 4; stage = stage + 1)
            pending = pending + {2'd0, stage_valid[stage] & stage_last[stage]};
    end

    wire [6:0] ahead = (LANES * started + 72 - taken) % 36;
    wire [6:0] copy_left = copying ? LANES - copy_lane + put_valid : {6'd0, put_valid};

    // Model ring entry 1, real 3 as its clock gate loads it. A mutant ties
    // put_valid to 1 in that gate's enable, so the register also loads when no
    // lane result is put, and the proof shows that such a load keeps the value.
    wire slot_enable3 = u_path.u_smoother.slot_enable[3];
    wire [31:0] odd_data = u_path.u_smoother.odd_data;
    wire ring_load = put_valid & (tail == 4'd1) & slot_enable3;
    wire mutant_load = (tail == 4'd1) & slot_enable3;
    reg [31:0] ring_value;

    always @(posedge clk) begin
        if (ring_load)
            ring_value <= odd_data;
    end

    // Hold the reset in the first cycle
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    always @(*) begin
        if (first)
            assume (!reset_n);
    end

    // Check the busy term, and the invariants that make it inductive
    integer offset;

    always @(*) begin
        if (!first) begin
            busy_term: assert (!(|stage_valid) | running | stage1_valid | done | (credits != CREDITS));

            credit_count: assert ({2'd0, credits} + {2'd0, open_words} + closed_words == CREDITS);
            entry_count: assert (ahead == LANES * pending + copy_left);
            engine_range: assert (word <= 5'd23 && pass < PASSES);
            copy_range: assert (pass_count < PASSES && copy_entry == LANES * pass_count + (copying ? copy_lane : 3'd0)
                                && (!copying || copy_lane < LANES));
            put_entry_taken: assert (!put_valid || put_entry == taken);
            lanes_ready: assert (!(done | copying) || &result_valid);
            copy_idle_at_done: assert (!done || (!copying && !put_valid));
            state_range: assert (state <= 3'd6 && (state == 3'd0 || state == 3'd5 || closed[head]));
            ring_tail: assert (tail == (head + closed_words) % DEPTH);
            for (offset = 0; offset < DEPTH; offset = offset + 1)
                assert (closed[(head + offset) % DEPTH] == (offset < closed_words));

            ring_gate: assert (!mutant_load | ring_load | (odd_data == ring_value));

            only_credits: cover (|stage_valid & !running & !stage1_valid & !done & !u_path.u_engine.busy_in);
            idle_reload: cover (mutant_load & !ring_load);
        end
    end

endmodule
