// Anchor interpolator
module interp (
    input clk,
    input reset_n,
    input scan_en,

    input pass_start,
    input [8:0] pass_rb_count,
    output [3:0] rd_ce,
    output [31:0] rd_addr,
    input [1023:0] rd_data,
    output pass_done,

    output [127:0] out_data,
    output out_last,
    output out_user,
    output out_valid,
    input in_ready
);

    // Start-up fetch
    reg start_read;
    reg start_load;

    // Pass position
    // Phase holds (n + 6) mod 12 and rb holds (n + 6) div 12, so the pair
    // changes where phase wraps to 0.
    reg position_valid;
    reg [2:0] port;
    reg [2:0] lane_port0;
    reg [2:0] lane_port1;
    reg [2:0] lane_port2;
    reg [2:0] lane_port3;
    reg [3:0] phase;
    reg [8:0] rb;
    reg final_rb;
    reg first_beat;
    reg [8:0] last_rb;
    reg [7:0] fetch_rb;
    reg [9:0] weight;

    // Beat flags along the lanes
    reg [4:0] stage_valid;
    reg [4:0] stage_last;
    reg [4:0] stage_user;
    reg done_pulse;

    wire advance;
    wire step;
    wire last_beat;
    wire change_next;
    wire change_now;
    wire pair_load;
    wire fetch;

    // Stall every stage together on in_ready, which is a flop in the
    // output stage. No beat then needs a second buffer.
    assign advance = in_ready;
    assign step = advance & position_valid;

    // Mark the last beat
    assign last_beat = final_rb & (phase == 4'd5) & (port == 3'd7);

    // Detect the pair change
    assign change_next = position_valid & (phase == 4'd11) & (port == 3'd6);
    assign change_now = position_valid & (phase == 4'd11) & (port == 3'd7);
    assign pair_load = start_load | (step & change_now);

    // Read in the cycle before the change, and repeat the read while a stall
    // holds the pass there. The macro output is valid for one cycle only.
    assign fetch = start_read | (advance ? change_next : change_now);

    // Look up the weight
    always @(*)
        case (phase)
            4'd0: weight = 10'd43;
            4'd1: weight = 10'd128;
            4'd2: weight = 10'd213;
            4'd3: weight = 10'd299;
            4'd4: weight = 10'd384;
            4'd5: weight = 10'd469;
            4'd6: weight = 10'd555;
            4'd7: weight = 10'd640;
            4'd8: weight = 10'd725;
            4'd9: weight = 10'd811;
            4'd10: weight = 10'd896;
            default: weight = 10'd981;
        endcase

    // Sequence the start-up fetch
    always @(posedge clk)
        if (!reset_n) begin
            start_read <= 1'b0;
            start_load <= 1'b0;
        end else begin
            start_read <= pass_start;
            start_load <= start_read;
        end

    // Track the RB to fetch next, clamped at N-1
    always @(posedge clk)
        if (!reset_n) begin
            last_rb <= 9'd0;
            fetch_rb <= 8'd0;
        end else if (pass_start) begin
            last_rb <= pass_rb_count - 9'd1;
            fetch_rb <= 8'd0;
        end else if (pair_load) begin
            if (fetch_rb != last_rb[7:0])
                fetch_rb <= fetch_rb + 8'd1;
        end

    // Copy the port count for each lane
    // One register driving the word selects of all four lanes misses the clock.
    always @(posedge clk)
        if (!reset_n) begin
            lane_port0 <= 3'd0;
            lane_port1 <= 3'd0;
            lane_port2 <= 3'd0;
            lane_port3 <= 3'd0;
        end else if (start_load) begin
            lane_port0 <= 3'd0;
            lane_port1 <= 3'd0;
            lane_port2 <= 3'd0;
            lane_port3 <= 3'd0;
        end else if (step) begin
            lane_port0 <= lane_port0 + 3'd1;
            lane_port1 <= lane_port1 + 3'd1;
            lane_port2 <= lane_port2 + 3'd1;
            lane_port3 <= lane_port3 + 3'd1;
        end

    // Walk ports, then subcarriers
    always @(posedge clk)
        if (!reset_n) begin
            position_valid <= 1'b0;
            port <= 3'd0;
            phase <= 4'd0;
            rb <= 9'd0;
            final_rb <= 1'b0;
            first_beat <= 1'b0;
        end else if (start_load) begin
            position_valid <= 1'b1;
            port <= 3'd0;
            phase <= 4'd6;
            rb <= 9'd0;
            final_rb <= 1'b0;
            first_beat <= 1'b1;
        end else if (step) begin
            port <= port + 3'd1;
            first_beat <= 1'b0;
            if (last_beat)
                position_valid <= 1'b0;
            if (port == 3'd7) begin
                if (phase == 4'd11) begin
                    phase <= 4'd0;
                    rb <= rb + 9'd1;
                    final_rb <= (rb == last_rb);
                end else begin
                    phase <= phase + 4'd1;
                end
            end
        end

    // Carry beat flags down the pipeline
    always @(posedge clk)
        if (!reset_n) begin
            stage_valid <= 5'd0;
            stage_last <= 5'd0;
            stage_user <= 5'd0;
        end else if (advance) begin
            stage_valid <= {stage_valid[3:0], position_valid};
            stage_last <= {stage_last[3:0], position_valid & last_beat};
            stage_user <= {stage_user[3:0], position_valid & first_beat};
        end

    // Flag the hand-over of the last beat
    always @(posedge clk)
        if (!reset_n)
            done_pulse <= 1'b0;
        else
            done_pulse <= stage_valid[4] & stage_last[4] & in_ready;

    // Lanes, one per layer and SRAM
    interp_lane u_lane0 (
        .clk(clk),
        .scan_en(scan_en),
        .advance(advance),
        .pair_load(pair_load),
        .pair_first(start_load),
        .rd_data(rd_data[255:0]),
        .port(lane_port0),
        .weight(weight),
        .result(out_data[31:0])
    );

    interp_lane u_lane1 (
        .clk(clk),
        .scan_en(scan_en),
        .advance(advance),
        .pair_load(pair_load),
        .pair_first(start_load),
        .rd_data(rd_data[511:256]),
        .port(lane_port1),
        .weight(weight),
        .result(out_data[63:32])
    );

    interp_lane u_lane2 (
        .clk(clk),
        .scan_en(scan_en),
        .advance(advance),
        .pair_load(pair_load),
        .pair_first(start_load),
        .rd_data(rd_data[767:512]),
        .port(lane_port2),
        .weight(weight),
        .result(out_data[95:64])
    );

    interp_lane u_lane3 (
        .clk(clk),
        .scan_en(scan_en),
        .advance(advance),
        .pair_load(pair_load),
        .pair_first(start_load),
        .rd_data(rd_data[1023:768]),
        .port(lane_port3),
        .weight(weight),
        .result(out_data[127:96])
    );

    assign rd_ce = {4{fetch}};
    assign rd_addr = {4{fetch_rb}};
    assign out_valid = stage_valid[4];
    assign out_last = stage_last[4];
    assign out_user = stage_user[4];
    assign pass_done = done_pulse;

endmodule
