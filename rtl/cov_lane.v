// Covariance lane
module cov_lane #(
    parameter LANES = 4,
    parameter INDEX = 0,
    parameter PASS_BITS = 4
) (
    input clk,
    input reset_n,
    input scan_en,
    input [191:0] residual,
    input pair_load,
    input [PASS_BITS-1:0] pass,
    input acc_enable,
    input acc_first,
    input acc_last,
    input last_pass,
    output [31:0] result_re,
    output [31:0] result_im,
    output result_valid
);

    localparam [31:0] PASSES = (36 + LANES - 1) / LANES;
    localparam FIRST_IDLE = 36 - (PASSES - 1) * LANES;
    localparam ACTIVE_IN_LAST = (INDEX < FIRST_IDLE) ? 1'b1 : 1'b0;

    // Map a pass to the port pair of this lane's entry
    function [5:0] port_pair;
        input [PASS_BITS-1:0] pass_index;
        integer row;
        integer column;
        integer count;
        integer entry;
        begin
            entry = pass_index * LANES + INDEX;
            port_pair = 6'd0;
            count = 0;
            for (row = 0; row < 8; row = row + 1) begin
                for (column = row + 1; column < 8; column = column + 1) begin
                    if (count == entry) begin
                        port_pair[5:3] = row[2:0];
                        port_pair[2:0] = column[2:0];
                    end
                    count = count + 1;
                end
            end
            for (row = 0; row < 8; row = row + 1) begin
                if (28 + row == entry) begin
                    port_pair[5:3] = row[2:0];
                    port_pair[2:0] = row[2:0];
                end
            end
        end
    endfunction

    reg [2:0] row_port;
    reg [2:0] column_port;
    reg signed [11:0] row_i;
    reg signed [11:0] row_q;
    reg signed [11:0] column_i;
    reg signed [11:0] column_q;
    reg signed [18:0] high_re;
    reg signed [18:0] high_im;
    reg signed [18:0] low_re;
    reg signed [18:0] low_im;
    reg signed [24:0] sum_re;
    reg signed [24:0] sum_im;
    reg signed [31:0] acc_re;
    reg signed [31:0] acc_im;
    reg [31:0] hold_re;
    reg [31:0] hold_im;
    reg hold_valid;

    // Load the port pair with word 0 of each pass
    wire [5:0] next_pair = port_pair(pass);

    always @(posedge clk) begin
        if (pair_load) begin
            row_port <= next_pair[5:3];
            column_port <= next_pair[2:0];
        end
    end

    // Select the two ports
    always @(posedge clk) begin
        row_i <= residual[24 * row_port +: 12];
        row_q <= residual[24 * row_port + 12 +: 12];
        column_i <= residual[24 * column_port +: 12];
        column_q <= residual[24 * column_port + 12 +: 12];
    end

    // Split each column value into a signed high half and an unsigned low half. The
    // full 12 x 12 products do not fit one cycle, so the halves are added in the next stage.
    wire signed [5:0] column_i_high = column_i[11:6];
    wire signed [5:0] column_q_high = column_q[11:6];
    wire signed [6:0] column_i_low = {1'b0, column_i[5:0]};
    wire signed [6:0] column_q_low = {1'b0, column_q[5:0]};

    always @(posedge clk) begin
        high_re <= row_i * column_i_high + row_q * column_q_high;
        high_im <= row_q * column_i_high - row_i * column_q_high;
        low_re <= row_i * column_i_low + row_q * column_q_low;
        low_im <= row_q * column_i_low - row_i * column_q_low;
    end

    // Form y_row * conj(y_column)
    always @(posedge clk) begin
        sum_re <= {high_re, 6'd0} + {{6{low_re[18]}}, low_re};
        sum_im <= {high_im, 6'd0} + {{6{low_im[18]}}, low_im};
    end

    // Accumulate
    wire acc_clock;
    wire signed [31:0] product_re = {{7{sum_re[24]}}, sum_re};
    wire signed [31:0] product_im = {{7{sum_im[24]}}, sum_im};
    wire signed [31:0] total_re = acc_re + product_re;
    wire signed [31:0] total_im = acc_im + product_im;

    clock_gate u_acc_gate (
        .clk(clk),
        .enable(acc_enable),
        .scan_en(scan_en),
        .gclk(acc_clock)
    );

    always @(posedge acc_clock) begin
        acc_re <= acc_first ? product_re : total_re;
        acc_im <= acc_first ? product_im : total_im;
    end

    // Hold the pass result for the gather
    wire active = ACTIVE_IN_LAST | ~last_pass;
    wire result_load = acc_enable & acc_last & active;
    wire result_clock;

    clock_gate u_result_gate (
        .clk(clk),
        .enable(result_load),
        .scan_en(scan_en),
        .gclk(result_clock)
    );

    always @(posedge result_clock) begin
        hold_re <= total_re;
        hold_im <= total_im;
    end

    always @(posedge clk) begin
        if (!reset_n)
            hold_valid <= 1'b0;
        else if (acc_enable & acc_last)
            hold_valid <= active;
    end

    assign result_re = hold_re;
    assign result_im = hold_im;
    assign result_valid = hold_valid;

endmodule
