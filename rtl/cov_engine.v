// Covariance engine
module cov_engine #(
    parameter LANES = 4,
    parameter DEPTH = 3
) (
    input clk,
    input reset_n,
    input scan_en,
    input [1:0] group_full,
    input [17:0] group_tags,
    output read_enable,
    output read_buffer,
    output [4:0] read_address,
    input [191:0] read_data,
    output group_release,
    output [LANES*32-1:0] result_re,
    output [LANES*32-1:0] result_im,
    output [LANES-1:0] result_valid,
    output pass_done,
    output [6:0] pass_group,
    output pass_first,
    input entry_free,
    input busy_in,
    output busy
);

    localparam [31:0] PASSES = (36 + LANES - 1) / LANES;
    localparam PASS_BITS = (PASSES > 8) ? 4 : 3;
    localparam [31:0] FINAL_PASS = PASSES - 1;
    localparam [PASS_BITS-1:0] LAST_PASS = FINAL_PASS[PASS_BITS-1:0];
    localparam [2:0] CREDITS = DEPTH;

    // Count the gather words that open during a pass
    function [1:0] openings;
        input [PASS_BITS-1:0] pass_index;
        integer lane;
        integer entry;
        begin
            openings = 2'd0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                entry = pass_index * LANES + lane;
                if (entry <= 28 && entry % 4 == 0)
                    openings = openings + 2'd1;
            end
        end
    endfunction

    reg running;
    reg [4:0] word;
    reg [PASS_BITS-1:0] pass;
    reg buffer;
    reg [6:0] group;
    reg group_first;
    reg group_short;
    reg [2:0] credits;

    // Choose the next pass
    wire pass_end = running & (word == 5'd23);
    wire group_end = pass_end & (pass == LAST_PASS);
    wire [PASS_BITS-1:0] next_pass = ~running ? pass : (group_end ? {PASS_BITS{1'b0}} : pass + 1'b1);
    wire next_buffer = buffer ^ group_end;
    wire [1:0] next_openings = openings(next_pass);
    wire [8:0] next_tags = next_buffer ? group_tags[17:9] : group_tags[8:0];

    // Start a pass only when the gather ring has an entry for every word the pass opens.
    // The smoother returns an entry once it has used the word, so output back-pressure
    // holds the lanes between passes and never overruns a word still in the ring.
    wire start = (~running | pass_end) & group_full[next_buffer] & (credits >= {1'b0, next_openings});

    always @(posedge clk) begin
        if (!reset_n) begin
            running <= 1'b0;
            word <= 5'd0;
            pass <= {PASS_BITS{1'b0}};
            buffer <= 1'b0;
            credits <= CREDITS;
        end else begin
            if (start) begin
                running <= 1'b1;
                word <= 5'd0;
            end else if (pass_end) begin
                running <= 1'b0;
            end else if (running) begin
                word <= word + 5'd1;
            end

            if (start | pass_end) begin
                pass <= next_pass;
                buffer <= next_buffer;
            end

            credits <= credits - (start ? {1'b0, next_openings} : 3'd0) + {2'd0, entry_free};
        end
    end

    // Take the group's tags with its first pass
    always @(posedge clk) begin
        if (start & (next_pass == {PASS_BITS{1'b0}})) begin
            group <= next_tags[8:2];
            group_first <= next_tags[1];
            group_short <= next_tags[0];
        end
    end

    assign read_enable = running;
    assign read_buffer = buffer;
    assign read_address = word;
    assign group_release = group_end;

    // Pass control down the lane pipeline
    reg stage1_valid;
    reg [4:0] stage1_word;
    reg [PASS_BITS-1:0] stage1_pass;
    reg stage1_short;
    reg [6:0] stage1_group;
    reg stage1_first;
    reg [4:1] stage_valid;
    reg [4:1] stage_first;
    reg [4:1] stage_last;
    reg [4:1] stage_last_pass;
    reg [6:0] stage_group [1:4];
    reg [4:1] stage_symbol_first;
    reg done;
    reg [6:0] done_group;
    reg done_first;

    always @(posedge clk) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
            stage_valid <= 4'd0;
            done <= 1'b0;
        end else begin
            stage1_valid <= running;
            stage_valid <= {stage_valid[3:1], stage1_valid};
            done <= stage_valid[4] & stage_last[4];
        end
    end

    always @(posedge clk) begin
        stage1_word <= word;
        stage1_pass <= pass;
        stage1_short <= group_short;
        stage1_group <= group;
        stage1_first <= group_first;
        stage_first <= {stage_first[3:1], stage1_word == 5'd0};
        stage_last <= {stage_last[3:1], stage1_word == 5'd23};
        stage_last_pass <= {stage_last_pass[3:1], stage1_pass == LAST_PASS};
        stage_group[1] <= stage1_group;
        stage_group[2] <= stage_group[1];
        stage_group[3] <= stage_group[2];
        stage_group[4] <= stage_group[3];
        stage_symbol_first <= {stage_symbol_first[3:1], stage1_first};
        done_group <= stage_group[4];
        done_first <= stage_symbol_first[4];
    end

    // Broadcast the residual word, zeroing words past the end of a short group
    wire word_clock;
    reg [191:0] residual;

    clock_gate u_word_gate (
        .clk(clk),
        .enable(stage1_valid),
        .scan_en(scan_en),
        .gclk(word_clock)
    );

    always @(posedge word_clock) begin
        residual <= (stage1_short & (stage1_word >= 5'd12)) ? 192'd0 : read_data;
    end

    // Lanes
    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            cov_lane #(
                .LANES(LANES),
                .INDEX(i),
                .PASS_BITS(PASS_BITS)
            ) u_lane (
                .clk(clk),
                .reset_n(reset_n),
                .scan_en(scan_en),
                .residual(residual),
                .pair_load(stage1_valid & (stage1_word == 5'd0)),
                .pass(stage1_pass),
                .acc_enable(stage_valid[4]),
                .acc_first(stage_first[4]),
                .acc_last(stage_last[4]),
                .last_pass(stage_last_pass[4]),
                .result_re(result_re[32*i +: 32]),
                .result_im(result_im[32*i +: 32]),
                .result_valid(result_valid[i])
            );
        end
    endgenerate

    assign pass_done = done;
    assign pass_group = done_group;
    assign pass_first = done_first;

    assign busy = busy_in | running | stage1_valid | (|stage_valid) | done | (credits != CREDITS);

endmodule
