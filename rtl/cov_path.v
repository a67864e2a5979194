// Covariance path
module cov_path #(
    parameter LANES = 4
) (
    input clk,
    input reset_n,
    input scan_en,
    input [255:0] s_resid_tdata,
    input s_resid_tvalid,
    input s_resid_tlast,
    input s_resid_tuser,
    output s_resid_tready,
    output [255:0] m_cov_tdata,
    output m_cov_tvalid,
    output m_cov_tlast,
    output m_cov_tuser,
    input m_cov_tready,
    input armed,
    input [8:0] rb_count,
    input [2:0] k,
    input restart,
    input hold_new,
    output busy,
    output error
);

    // Size the gather ring for back-to-back passes. Each pass reserves the words it
    // opens, so a shallower ring stays safe but stalls the lanes between passes.
    localparam DEPTH = (LANES == 4) ? 2 : ((LANES == 3) ? 3 : 4);

    wire [1:0] group_full;
    wire [17:0] group_tags;
    wire read_enable;
    wire read_buffer;
    wire [4:0] read_address;
    wire [191:0] read_data;
    wire group_release;
    wire resid_busy;
    wire engine_busy;

    wire [LANES*32-1:0] result_re;
    wire [LANES*32-1:0] result_im;
    wire [LANES-1:0] result_valid;
    wire pass_done;
    wire [6:0] pass_group;
    wire pass_first;
    wire entry_free;

    wire [255:0] cov_data;
    wire cov_last;
    wire cov_user;
    wire cov_valid;
    wire cov_ready;

    resid_buffer u_resid (
        .clk(clk),
        .reset_n(reset_n),
        .s_resid_tdata(s_resid_tdata),
        .s_resid_tvalid(s_resid_tvalid),
        .s_resid_tlast(s_resid_tlast),
        .s_resid_tuser(s_resid_tuser),
        .s_resid_tready(s_resid_tready),
        .armed(armed),
        .rb_count(rb_count),
        .restart(restart),
        .hold_new(hold_new),
        .group_full(group_full),
        .group_tags(group_tags),
        .read_enable(read_enable),
        .read_buffer(read_buffer),
        .read_address(read_address),
        .read_data(read_data),
        .group_release(group_release),
        .busy(resid_busy),
        .error(error)
    );

    cov_engine #(
        .LANES(LANES),
        .DEPTH(DEPTH)
    ) u_engine (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .group_full(group_full),
        .group_tags(group_tags),
        .read_enable(read_enable),
        .read_buffer(read_buffer),
        .read_address(read_address),
        .read_data(read_data),
        .group_release(group_release),
        .result_re(result_re),
        .result_im(result_im),
        .result_valid(result_valid),
        .pass_done(pass_done),
        .pass_group(pass_group),
        .pass_first(pass_first),
        .entry_free(entry_free),
        .busy_in(resid_busy),
        .busy(engine_busy)
    );

    smoother #(
        .LANES(LANES),
        .DEPTH(DEPTH)
    ) u_smoother (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .k(k),
        .restart(restart),
        .result_re(result_re),
        .result_im(result_im),
        .result_valid(result_valid),
        .pass_done(pass_done),
        .pass_group(pass_group),
        .pass_first(pass_first),
        .entry_free(entry_free),
        .cov_data(cov_data),
        .cov_last(cov_last),
        .cov_user(cov_user),
        .cov_valid(cov_valid),
        .cov_ready(cov_ready),
        .busy_in(engine_busy),
        .busy(busy)
    );

    axis_out #(
        .WIDTH(256)
    ) u_cov_out (
        .clk(clk),
        .reset_n(reset_n),
        .in_data(cov_data),
        .in_last(cov_last),
        .in_user(cov_user),
        .in_valid(cov_valid),
        .in_ready(cov_ready),
        .m_tdata(m_cov_tdata),
        .m_tlast(m_cov_tlast),
        .m_tuser(m_cov_tuser),
        .m_tvalid(m_cov_tvalid),
        .m_tready(m_cov_tready)
    );

endmodule
