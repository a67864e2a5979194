// Interpolator lane
module interp_lane (
    input clk,
    input scan_en,
    input advance,
    input pair_load,
    input pair_first,
    input [255:0] rd_data,
    input [2:0] port,
    input [9:0] weight,
    output [31:0] result
);

    wire hold_clk;

    reg [255:0] left_word;
    reg [255:0] right_word;

    reg signed [15:0] select_left_i;
    reg signed [15:0] select_left_q;
    reg signed [15:0] select_right_i;
    reg signed [15:0] select_right_q;
    reg [9:0] select_weight;

    reg signed [15:0] base_i;
    reg signed [15:0] base_q;
    reg signed [16:0] diff_i;
    reg signed [16:0] diff_q;
    reg [9:0] stage1_weight;

    reg signed [15:0] stage2_base_i;
    reg signed [15:0] stage2_base_q;
    reg signed [22:0] low_i;
    reg signed [22:0] low_q;
    reg signed [22:0] high_i;
    reg signed [22:0] high_q;

    reg signed [15:0] stage3_base_i;
    reg signed [15:0] stage3_base_q;
    reg signed [27:0] sum_i;
    reg signed [27:0] sum_q;

    reg [15:0] out_i;
    reg [15:0] out_q;

    // Gate the pair registers, which load once per RB
    clock_gate u_hold_gate (
        .clk(clk),
        .enable(pair_load),
        .scan_en(scan_en),
        .gclk(hold_clk)
    );

    always @(posedge hold_clk) begin
        left_word <= pair_first ? rd_data : right_word;
        right_word <= rd_data;
    end

    // Select the port
    wire signed [15:0] left_i;
    wire signed [15:0] left_q;
    wire signed [15:0] right_i;
    wire signed [15:0] right_q;

    assign left_i = left_word[32 * port +: 16];
    assign left_q = left_word[32 * port + 16 +: 16];
    assign right_i = right_word[32 * port +: 16];
    assign right_q = right_word[32 * port + 16 +: 16];

    // The port select has a stage of its own, because a port count driving
    // the word selects and the subtract in one cycle misses the clock.
    always @(posedge clk)
        if (advance) begin
            select_left_i <= left_i;
            select_left_q <= left_q;
            select_right_i <= right_i;
            select_right_q <= right_q;
            select_weight <= weight;
        end

    always @(posedge clk)
        if (advance) begin
            base_i <= select_left_i;
            base_q <= select_left_q;
            diff_i <= {select_right_i[15], select_right_i} - {select_left_i[15], select_left_i};
            diff_q <= {select_right_q[15], select_right_q} - {select_left_q[15], select_left_q};
            stage1_weight <= select_weight;
        end

    // Multiply by the weight halves
    wire signed [5:0] weight_low;
    wire signed [5:0] weight_high;

    assign weight_low = {1'b0, stage1_weight[4:0]};
    assign weight_high = {1'b0, stage1_weight[9:5]};

    always @(posedge clk)
        if (advance) begin
            stage2_base_i <= base_i;
            stage2_base_q <= base_q;
            low_i <= diff_i * weight_low;
            low_q <= diff_q * weight_low;
            high_i <= diff_i * weight_high;
            high_q <= diff_q * weight_high;
        end

    // Sum the halves with the rounding constant
    always @(posedge clk)
        if (advance) begin
            stage3_base_i <= stage2_base_i;
            stage3_base_q <= stage2_base_q;
            sum_i <= {{5{low_i[22]}}, low_i} + {high_i, 5'd0} + 28'sd512;
            sum_q <= {{5{low_q[22]}}, low_q} + {high_q, 5'd0} + 28'sd512;
        end

    // Add the left value and saturate
    // The limit never acts, because the weight lies strictly between 0 and 1,
    // but it stays in the datapath.
    wire signed [18:0] total_i;
    wire signed [18:0] total_q;

    assign total_i = {{3{stage3_base_i[15]}}, stage3_base_i} + {sum_i[27], sum_i[27:10]};
    assign total_q = {{3{stage3_base_q[15]}}, stage3_base_q} + {sum_q[27], sum_q[27:10]};

    always @(posedge clk)
        if (advance) begin
            out_i <= saturate(total_i);
            out_q <= saturate(total_q);
        end

    function [15:0] saturate;
        input signed [18:0] value;
        begin
            if (value > 19'sd32767)
                saturate = 16'h7fff;
            else if (value < -19'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    assign result = {out_q, out_i};

endmodule
