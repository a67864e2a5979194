// Covariance gather and smoother
module smoother #(
    parameter LANES = 4,
    parameter DEPTH = 3
) (
    input clk,
    input reset_n,
    input scan_en,
    input [2:0] k,
    input restart,
    input [LANES*32-1:0] result_re,
    input [LANES*32-1:0] result_im,
    input [LANES-1:0] result_valid,
    input pass_done,
    input [6:0] pass_group,
    input pass_first,
    output entry_free,
    output [255:0] cov_data,
    output cov_last,
    output cov_user,
    output cov_valid,
    input cov_ready,
    input busy_in,
    output busy
);

    localparam [31:0] PASSES = (36 + LANES - 1) / LANES;
    localparam PASS_BITS = (PASSES > 8) ? 4 : 3;
    localparam [31:0] FINAL_PASS = PASSES - 1;
    localparam [PASS_BITS-1:0] LAST_PASS = FINAL_PASS[PASS_BITS-1:0];
    localparam [31:0] LAST_LANE = LANES - 1;
    localparam POINTER = (DEPTH > 2) ? 2 : 1;
    localparam [31:0] LAST_SLOT = DEPTH - 1;

    // Walk the lane results of a pass, one lane a cycle
    reg copying;
    reg [2:0] copy_lane;
    reg [5:0] copy_entry;
    reg [PASS_BITS-1:0] pass_count;
    reg [6:0] copy_group;
    reg copy_first;

    always @(posedge clk) begin
        if (!reset_n) begin
            copying <= 1'b0;
            copy_lane <= 3'd0;
            copy_entry <= 6'd0;
            pass_count <= {PASS_BITS{1'b0}};
        end else if (pass_done) begin
            copying <= 1'b1;
            copy_lane <= 3'd0;
        end else if (copying) begin
            copy_lane <= copy_lane + 3'd1;
            copy_entry <= copy_entry + 6'd1;
            if (copy_lane == LAST_LANE[2:0]) begin
                copying <= 1'b0;
                if (pass_count == LAST_PASS) begin
                    pass_count <= {PASS_BITS{1'b0}};
                    copy_entry <= 6'd0;
                end else begin
                    pass_count <= pass_count + 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (pass_done) begin
            copy_group <= pass_group;
            copy_first <= pass_first;
        end
    end

    // Select the lane being copied
    reg [31:0] lane_re;
    reg [31:0] lane_im;
    reg lane_valid;
    integer lane;

    always @(*) begin
        lane_re = 32'd0;
        lane_im = 32'd0;
        lane_valid = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (copy_lane == lane[2:0]) begin
                lane_re = result_re[32 * lane +: 32];
                lane_im = result_im[32 * lane +: 32];
                lane_valid = result_valid[lane];
            end
        end
    end

    // Register the selected lane result
    reg put_valid;
    reg [5:0] put_entry;
    reg [31:0] put_re;
    reg [31:0] put_im;
    reg [6:0] put_group;
    reg put_first;

    always @(posedge clk) begin
        if (!reset_n)
            put_valid <= 1'b0;
        else
            put_valid <= copying & lane_valid;
    end

    always @(posedge clk) begin
        if (copying) begin
            put_entry <= copy_entry;
            put_re <= lane_re;
            put_im <= lane_im;
            put_group <= copy_group;
            put_first <= copy_first;
        end
    end

    // Place the entry in its word: off-diagonal entries fill two reals, diagonal entries one
    wire diagonal = (put_entry >= 6'd28);
    wire [2:0] diagonal_slot = put_entry[2:0] ^ 3'd4;
    wire [2:0] put_word = diagonal ? 3'd7 : put_entry[4:2];
    wire put_opens = put_valid & (diagonal ? (put_entry == 6'd28) : (put_entry[1:0] == 2'd0));
    wire put_closes = put_valid & (diagonal ? (put_entry == 6'd35) : (put_entry[1:0] == 2'd3));
    reg [7:0] slot_enable;

    always @(*) begin
        if (diagonal)
            slot_enable = 8'd1 << diagonal_slot;
        else
            slot_enable = 8'd3 << {put_entry[1:0], 1'b0};
    end

    wire [31:0] odd_data = diagonal ? put_re : put_im;

    // Word ring between the gather and the read-modify-write
    reg [POINTER-1:0] tail;
    reg [POINTER-1:0] head;
    reg [DEPTH-1:0] closed;
    reg [6:0] entry_group [0:DEPTH-1];
    reg [2:0] entry_word [0:DEPTH-1];
    reg entry_first [0:DEPTH-1];
    wire [256*DEPTH-1:0] ring;

    genvar e;
    genvar r;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            localparam [POINTER-1:0] SLOT = e;

            for (r = 0; r < 8; r = r + 1) begin : g_real
                wire real_clock;
                reg [31:0] value;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(put_valid & (tail == SLOT) & slot_enable[r]),
                    .scan_en(scan_en),
                    .gclk(real_clock)
                );

                always @(posedge real_clock) begin
                    value <= (r % 2 == 0) ? put_re : odd_data;
                end

                assign ring[256 * e + 32 * r +: 32] = value;
            end

            always @(posedge clk) begin
                if (put_opens & (tail == SLOT)) begin
                    entry_group[e] <= put_group;
                    entry_word[e] <= put_word;
                    entry_first[e] <= put_first;
                end
            end
        end
    endgenerate

    // Read-modify-write of the stored estimate, one word at a time
    localparam IDLE = 3'd0;
    localparam READ = 3'd1;
    localparam LOAD = 3'd2;
    localparam DIFF = 3'd3;
    localparam SUM = 3'd4;
    localparam SEND = 3'd5;
    localparam SCALE = 3'd6;

    reg [2:0] state;
    reg [6:0] group;
    reg [2:0] word;
    reg user;
    reg have_estimate;
    reg write_pending;
    reg [127:0] estimate_valid;
    reg [255:0] stored;
    reg [255:0] latest;
    reg [255:0] smoothed;

    // Select the head entry
    reg [255:0] fresh;
    reg [6:0] head_group;
    reg [2:0] head_word;
    reg head_first;
    reg head_closed;
    integer slot;
    integer position;

    always @(*) begin
        fresh = 256'd0;
        head_group = 7'd0;
        head_word = 3'd0;
        head_first = 1'b0;
        head_closed = 1'b0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (head == slot[POINTER-1:0]) begin
                fresh = ring[256 * slot +: 256];
                head_group = entry_group[slot];
                head_word = entry_word[slot];
                head_first = entry_first[slot];
                head_closed = closed[slot];
            end
        end
    end

    wire free = (state == SUM);

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            tail <= {POINTER{1'b0}};
            head <= {POINTER{1'b0}};
            closed <= {DEPTH{1'b0}};
            write_pending <= 1'b0;
        end else begin
            case (state)
                IDLE: if (head_closed) state <= READ;
                READ: state <= LOAD;
                LOAD: state <= DIFF;
                DIFF: state <= SCALE;
                SCALE: state <= SUM;
                SUM: state <= SEND;
                SEND: if (cov_ready) state <= IDLE;
                default: state <= IDLE;
            endcase

            write_pending <= free;

            if (put_closes)
                tail <= (tail == LAST_SLOT[POINTER-1:0]) ? {POINTER{1'b0}} : tail + 1'b1;
            if (free)
                head <= (head == LAST_SLOT[POINTER-1:0]) ? {POINTER{1'b0}} : head + 1'b1;

            for (position = 0; position < DEPTH; position = position + 1) begin
                if (put_closes & (tail == position[POINTER-1:0]))
                    closed[position] <= 1'b1;
                if (free & (head == position[POINTER-1:0]))
                    closed[position] <= 1'b0;
            end
        end
    end

    // Per-group valid bits of the stored estimate
    always @(posedge clk) begin
        if (!reset_n | restart)
            estimate_valid <= 128'd0;
        else if (write_pending & (word == 3'd7))
            estimate_valid[group] <= 1'b1;
    end

    always @(posedge clk) begin
        if ((state == IDLE) & head_closed) begin
            group <= head_group;
            have_estimate <= estimate_valid[head_group];
        end
    end

    // Reset the word flags, which reach TLAST and TUSER of the output
    always @(posedge clk) begin
        if (!reset_n) begin
            word <= 3'd0;
            user <= 1'b0;
        end else if ((state == IDLE) & head_closed) begin
            word <= head_word;
            user <= head_first & (head_word == 3'd0);
        end
    end

    // Estimate SRAMs: word w of group g at S(w mod 4), address 2g + (w div 4)
    wire [7:0] address = {group, word[2]};
    wire [3:0] bank = 4'd1 << word[1:0];
    wire [3:0] select = bank & {4{(write_pending) | ((state == READ) & have_estimate)}};
    wire [255:0] read_word [0:3];

    sram_256x256 u_s0 (
        .clk(clk),
        .ce(select[0]),
        .we(write_pending),
        .addr(address),
        .wdata(smoothed),
        .rdata(read_word[0])
    );

    sram_256x256 u_s1 (
        .clk(clk),
        .ce(select[1]),
        .we(write_pending),
        .addr(address),
        .wdata(smoothed),
        .rdata(read_word[1])
    );

    sram_256x256 u_s2 (
        .clk(clk),
        .ce(select[2]),
        .we(write_pending),
        .addr(address),
        .wdata(smoothed),
        .rdata(read_word[2])
    );

    sram_256x256 u_s3 (
        .clk(clk),
        .ce(select[3]),
        .we(write_pending),
        .addr(address),
        .wdata(smoothed),
        .rdata(read_word[3])
    );

    // Gate the wide per-word registers to their one load each
    wire stored_clock;
    wire difference_clock;
    wire scaled_clock;
    wire smoothed_clock;

    clock_gate u_stored_gate (
        .clk(clk),
        .enable(state == LOAD),
        .scan_en(scan_en),
        .gclk(stored_clock)
    );

    clock_gate u_difference_gate (
        .clk(clk),
        .enable(state == DIFF),
        .scan_en(scan_en),
        .gclk(difference_clock)
    );

    clock_gate u_scaled_gate (
        .clk(clk),
        .enable(state == SCALE),
        .scan_en(scan_en),
        .gclk(scaled_clock)
    );

    clock_gate u_smoothed_gate (
        .clk(clk),
        .enable(state == SUM),
        .scan_en(scan_en),
        .gclk(smoothed_clock)
    );

    // Register the new word beside the stored one
    // The ring select and the 34-bit subtract together miss the clock.
    always @(posedge stored_clock) begin
        stored <= read_word[word[1:0]];
        latest <= fresh;
    end

    // Copy k next to the arithmetic
    reg [2:0] shift;

    always @(posedge clk) begin
        if (!reset_n)
            shift <= 3'd0;
        else
            shift <= k;
    end

    wire [33:0] round = (shift == 3'd0) ? 34'd0 : (34'd1 << (shift - 3'd1));

    // Smooth: V = R + ((S - R + h) >>> k), saturated to 32 bits
    wire [255:0] smoothed_next;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_smooth
            wire signed [33:0] new_value = {{2{latest[32*j+31]}}, latest[32*j +: 32]};
            wire signed [33:0] old_value = {{2{stored[32*j+31]}}, stored[32*j +: 32]};
            reg signed [33:0] difference;
            reg signed [33:0] scaled;
            wire signed [33:0] total = old_value + scaled;
            wire above = ~total[33] & (total[32:31] != 2'b00);
            wire below = total[33] & (total[32:31] != 2'b11);

            always @(posedge difference_clock) begin
                difference <= new_value - old_value + round;
            end

            // Shift in a cycle of its own, because k reaches every bit of the shifter
            always @(posedge scaled_clock) begin
                scaled <= difference >>> shift;
            end

            assign smoothed_next[32*j +: 32] = above ? 32'h7FFF_FFFF : (below ? 32'h8000_0000 : total[31:0]);
        end
    endgenerate

    always @(posedge smoothed_clock) begin
        smoothed <= have_estimate ? smoothed_next : latest;
    end

    assign entry_free = free;
    assign cov_data = smoothed;
    assign cov_last = (word == 3'd7);
    assign cov_user = user;
    assign cov_valid = (state == SEND);

    assign busy = busy_in | (state != IDLE) | copying | put_valid | (|closed);

endmodule
