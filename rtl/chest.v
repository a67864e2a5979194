// Tubesnout-CHEST top
module chest #(
    parameter LANES = 6
) (
    input clk,
    input rst_n,
    input pclk,
    input presetn,

    input [255:0] s_anchor_tdata,
    input s_anchor_tvalid,
    input s_anchor_tlast,
    input s_anchor_tuser,
    output s_anchor_tready,

    input [255:0] s_resid_tdata,
    input s_resid_tvalid,
    input s_resid_tlast,
    input s_resid_tuser,
    output s_resid_tready,

    output [127:0] m_matrix_tdata,
    output m_matrix_tvalid,
    output m_matrix_tlast,
    output m_matrix_tuser,
    input m_matrix_tready,

    output [255:0] m_cov_tdata,
    output m_cov_tvalid,
    output m_cov_tlast,
    output m_cov_tuser,
    input m_cov_tready,

    input [11:0] paddr,
    input psel,
    input penable,
    input pwrite,
    input [31:0] pwdata,
    input [3:0] pstrb,
    input [2:0] pprot,
    output [31:0] prdata,
    output pready,
    output pslverr,

    input scan_en,
    input scan_mode,
    input [16:0] scan_in,
    output [16:0] scan_out
);

    // Resets
    wire core_reset_early_n;
    wire core_reset_n;
    wire apb_reset_n;
    wire core_reset_apb_n;

    // Start handshake and status
    wire start_req;
    wire [2:0] cfg_k;
    wire [8:0] cfg_rb_count;
    wire start_ack;
    wire core_ready;
    wire armed;
    wire slot_busy;
    wire symbol_busy;
    wire anchor_err;
    wire resid_err;

    // Path control
    wire anchor_armed;
    wire [8:0] anchor_rb_count;
    wire anchor_restart;
    wire anchor_hold_new;
    wire anchor_busy;
    wire anchor_error;
    wire cov_armed;
    wire [8:0] cov_rb_count;
    wire [2:0] cov_k;
    wire cov_restart;
    wire cov_hold_new;
    wire cov_busy;
    wire cov_error;

    // Anchor store to interpolator
    wire pass_start;
    wire [8:0] pass_rb_count;
    wire [3:0] rd_ce;
    wire [31:0] rd_addr;
    wire [1023:0] rd_data;
    wire pass_done;

    // Stream handshakes ahead of the port gating
    wire anchor_tready;
    wire resid_tready;
    wire matrix_tvalid;
    wire cov_tvalid;
    reg west_port_enable;
    reg east_port_enable;

    // Interpolator to matrix output
    wire [127:0] out_data;
    wire out_last;
    wire out_user;
    wire out_valid;
    wire in_ready;

    reset_sync u_reset_core (
        .clk(clk),
        .rst_n_pin(rst_n),
        .scan_mode(scan_mode),
        .reset_early_n(core_reset_early_n),
        .reset_n(core_reset_n)
    );

    reset_sync u_reset_apb (
        .clk(pclk),
        .rst_n_pin(presetn),
        .scan_mode(scan_mode),
        .reset_early_n(),
        .reset_n(apb_reset_n)
    );

    reset_sync u_reset_core_p (
        .clk(pclk),
        .rst_n_pin(rst_n),
        .scan_mode(scan_mode),
        .reset_early_n(),
        .reset_n(core_reset_apb_n)
    );

    apb_regs #(
        .LANES(LANES)
    ) u_apb (
        .pclk(pclk),
        .reset_n(apb_reset_n),
        .core_reset_n(core_reset_apb_n),
        .paddr(paddr),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .pwdata(pwdata),
        .pstrb(pstrb),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .start_req(start_req),
        .cfg_k(cfg_k),
        .cfg_rb_count(cfg_rb_count),
        .start_ack(start_ack),
        .core_ready(core_ready),
        .armed(armed),
        .slot_busy(slot_busy),
        .symbol_busy(symbol_busy),
        .anchor_err(anchor_err),
        .resid_err(resid_err)
    );

    core_ctrl u_ctrl (
        .clk(clk),
        .reset_n(core_reset_n),
        .start_req(start_req),
        .cfg_k(cfg_k),
        .cfg_rb_count(cfg_rb_count),
        .start_ack(start_ack),
        .anchor_busy(anchor_busy),
        .anchor_error(anchor_error),
        .cov_busy(cov_busy),
        .cov_error(cov_error),
        .anchor_armed(anchor_armed),
        .anchor_rb_count(anchor_rb_count),
        .anchor_restart(anchor_restart),
        .anchor_hold_new(anchor_hold_new),
        .cov_armed(cov_armed),
        .cov_rb_count(cov_rb_count),
        .cov_k(cov_k),
        .cov_restart(cov_restart),
        .cov_hold_new(cov_hold_new),
        .core_ready(core_ready),
        .armed(armed),
        .slot_busy(slot_busy),
        .symbol_busy(symbol_busy),
        .anchor_err(anchor_err),
        .resid_err(resid_err)
    );

    anchor_store u_anchor (
        .clk(clk),
        .reset_n(core_reset_n),
        .s_anchor_tdata(s_anchor_tdata),
        .s_anchor_tvalid(s_anchor_tvalid),
        .s_anchor_tlast(s_anchor_tlast),
        .s_anchor_tuser(s_anchor_tuser),
        .s_anchor_tready(anchor_tready),
        .armed(anchor_armed),
        .rb_count(anchor_rb_count),
        .restart(anchor_restart),
        .hold_new(anchor_hold_new),
        .busy(anchor_busy),
        .error(anchor_error),
        .pass_start(pass_start),
        .pass_rb_count(pass_rb_count),
        .rd_ce(rd_ce),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .pass_done(pass_done)
    );

    interp u_interp (
        .clk(clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .pass_start(pass_start),
        .pass_rb_count(pass_rb_count),
        .rd_ce(rd_ce),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .pass_done(pass_done),
        .out_data(out_data),
        .out_last(out_last),
        .out_user(out_user),
        .out_valid(out_valid),
        .in_ready(in_ready)
    );

    axis_out #(
        .WIDTH(128)
    ) u_matrix_out (
        .clk(clk),
        .reset_n(core_reset_n),
        .in_data(out_data),
        .in_last(out_last),
        .in_user(out_user),
        .in_valid(out_valid),
        .in_ready(in_ready),
        .m_tdata(m_matrix_tdata),
        .m_tlast(m_matrix_tlast),
        .m_tuser(m_matrix_tuser),
        .m_tvalid(matrix_tvalid),
        .m_tready(m_matrix_tready)
    );

    cov_path #(
        .LANES(LANES)
    ) u_cov (
        .clk(clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .s_resid_tdata(s_resid_tdata),
        .s_resid_tvalid(s_resid_tvalid),
        .s_resid_tlast(s_resid_tlast),
        .s_resid_tuser(s_resid_tuser),
        .s_resid_tready(resid_tready),
        .m_cov_tdata(m_cov_tdata),
        .m_cov_tvalid(cov_tvalid),
        .m_cov_tlast(m_cov_tlast),
        .m_cov_tuser(m_cov_tuser),
        .m_cov_tready(m_cov_tready),
        .armed(cov_armed),
        .rb_count(cov_rb_count),
        .k(cov_k),
        .restart(cov_restart),
        .hold_new(cov_hold_new),
        .busy(cov_busy),
        .error(cov_error)
    );

    // Gate the stream handshakes with the core reset
    // These copies of the last reset stage fall on the same edge as the core
    // reset, so no port takes or offers a beat while the logic behind it is
    // in reset. One copy sits at each edge to keep the east outputs short.
    always @(posedge clk) begin
        west_port_enable <= core_reset_early_n;
        east_port_enable <= core_reset_early_n;
    end

    assign s_anchor_tready = anchor_tready & west_port_enable;
    assign s_resid_tready = resid_tready & west_port_enable;
    assign m_matrix_tvalid = matrix_tvalid & east_port_enable;
    assign m_cov_tvalid = cov_tvalid & east_port_enable;

    // Tie off the scan outputs
    // The chains are stitched in the layout, so the RTL carries no scan data.
    assign scan_out = 17'd0;

    // Collect the unused inputs for lint
    wire unused_inputs = ^{pprot, scan_in};

endmodule
