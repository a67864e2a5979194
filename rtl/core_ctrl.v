// Core start control
module core_ctrl (
    input clk,
    input reset_n,
    input start_req,
    input [2:0] cfg_k,
    input [8:0] cfg_rb_count,
    output start_ack,
    input anchor_busy,
    input anchor_error,
    input cov_busy,
    input cov_error,
    output anchor_armed,
    output [8:0] anchor_rb_count,
    output anchor_restart,
    output anchor_hold_new,
    output cov_armed,
    output [8:0] cov_rb_count,
    output [2:0] cov_k,
    output cov_restart,
    output cov_hold_new,
    output core_ready,
    output armed,
    output slot_busy,
    output symbol_busy,
    output anchor_err,
    output resid_err
);

    wire request;
    reg [1:0] request_valid;
    reg request_low_seen;
    reg start_ack_reg;
    reg switching;
    reg [2:0] next_k;
    reg [8:0] next_rb_count;

    reg anchor_switch;
    reg anchor_hold_reg;
    reg anchor_hold_seen;
    reg anchor_restart_reg;
    reg anchor_armed_reg;
    reg [8:0] anchor_rb_count_reg;

    reg cov_switch;
    reg cov_hold_reg;
    reg cov_hold_seen;
    reg cov_restart_reg;
    reg cov_armed_reg;
    reg [8:0] cov_rb_count_reg;
    reg [2:0] cov_k_reg;

    reg core_ready_reg;
    reg armed_reg;
    reg slot_busy_reg;
    reg symbol_busy_reg;
    reg anchor_err_reg;
    reg resid_err_reg;

    sync_cell u_sync_request (
        .clk(clk),
        .reset_n(reset_n),
        .d(start_req),
        .q(request)
    );

    // Take a start only on a request that rose after reset and after the last take
    wire take = request & request_low_seen & !start_ack_reg & !switching;

    // Switch each path once it is idle
    // Busy counts only from the second cycle of hold_new, because a path's
    // TREADY register can still take a first beat in the first one.
    wire anchor_go = anchor_switch & anchor_hold_seen & !anchor_busy;
    wire cov_go = cov_switch & cov_hold_seen & !cov_busy;
    wire switch_done = switching & !anchor_switch & !cov_switch;

    // Track the request level
    // The synchronizer reads 0 for two cycles after reset whatever the
    // request is, so a low level counts only once it has been refilled.
    always @(posedge clk) begin
        if (!reset_n) begin
            request_valid <= 2'b00;
            request_low_seen <= 1'b0;
        end else begin
            request_valid <= {request_valid[0], 1'b1};
            if (request_valid[1] && !request)
                request_low_seen <= 1'b1;
            else if (take)
                request_low_seen <= 1'b0;
        end
    end

    // Capture the configuration
    always @(posedge clk) begin
        if (take) begin
            next_k <= cfg_k;
            next_rb_count <= cfg_rb_count;
        end
    end

    // Acknowledge once both paths have switched
    // A request that fell during the switch was dropped by an APB reset, so
    // the acknowledge is skipped. A request that is high again is then taken
    // as a new start instead of being acknowledged for the old one.
    always @(posedge clk) begin
        if (!reset_n) begin
            switching <= 1'b0;
            start_ack_reg <= 1'b0;
            armed_reg <= 1'b0;
        end else begin
            if (take)
                switching <= 1'b1;
            else if (switch_done)
                switching <= 1'b0;

            if (switch_done && !request_low_seen)
                start_ack_reg <= 1'b1;
            else if (!request)
                start_ack_reg <= 1'b0;

            if (switch_done)
                armed_reg <= 1'b1;
        end
    end

    // Switch the anchor path
    always @(posedge clk) begin
        if (!reset_n) begin
            anchor_switch <= 1'b0;
            anchor_hold_reg <= 1'b0;
            anchor_hold_seen <= 1'b0;
            anchor_restart_reg <= 1'b0;
            anchor_armed_reg <= 1'b0;
            anchor_rb_count_reg <= 9'd217;
        end else begin
            anchor_restart_reg <= anchor_go;
            anchor_hold_seen <= anchor_hold_reg;

            if (take)
                anchor_switch <= 1'b1;
            else if (anchor_go)
                anchor_switch <= 1'b0;

            if (take)
                anchor_hold_reg <= 1'b1;
            else if (anchor_restart_reg)
                anchor_hold_reg <= 1'b0;

            if (anchor_go) begin
                anchor_rb_count_reg <= next_rb_count;
                anchor_armed_reg <= 1'b1;
            end
        end
    end

    // Switch the covariance path
    always @(posedge clk) begin
        if (!reset_n) begin
            cov_switch <= 1'b0;
            cov_hold_reg <= 1'b0;
            cov_hold_seen <= 1'b0;
            cov_restart_reg <= 1'b0;
            cov_armed_reg <= 1'b0;
            cov_rb_count_reg <= 9'd217;
            cov_k_reg <= 3'd0;
        end else begin
            cov_restart_reg <= cov_go;
            cov_hold_seen <= cov_hold_reg;

            if (take)
                cov_switch <= 1'b1;
            else if (cov_go)
                cov_switch <= 1'b0;

            if (take)
                cov_hold_reg <= 1'b1;
            else if (cov_restart_reg)
                cov_hold_reg <= 1'b0;

            if (cov_go) begin
                cov_rb_count_reg <= next_rb_count;
                cov_k_reg <= next_k;
                cov_armed_reg <= 1'b1;
            end
        end
    end

    // Register the status
    always @(posedge clk) begin
        if (!reset_n) begin
            core_ready_reg <= 1'b0;
            slot_busy_reg <= 1'b0;
            symbol_busy_reg <= 1'b0;
            anchor_err_reg <= 1'b0;
            resid_err_reg <= 1'b0;
        end else begin
            core_ready_reg <= 1'b1;
            slot_busy_reg <= anchor_busy;
            symbol_busy_reg <= cov_busy;

            if (take)
                anchor_err_reg <= 1'b0;
            else if (anchor_error)
                anchor_err_reg <= 1'b1;

            if (take)
                resid_err_reg <= 1'b0;
            else if (cov_error)
                resid_err_reg <= 1'b1;
        end
    end

    assign start_ack = start_ack_reg;
    assign anchor_armed = anchor_armed_reg;
    assign anchor_rb_count = anchor_rb_count_reg;
    assign anchor_restart = anchor_restart_reg;
    assign anchor_hold_new = anchor_hold_reg;
    assign cov_armed = cov_armed_reg;
    assign cov_rb_count = cov_rb_count_reg;
    assign cov_k = cov_k_reg;
    assign cov_restart = cov_restart_reg;
    assign cov_hold_new = cov_hold_reg;
    assign core_ready = core_ready_reg;
    assign armed = armed_reg;
    assign slot_busy = slot_busy_reg;
    assign symbol_busy = symbol_busy_reg;
    assign anchor_err = anchor_err_reg;
    assign resid_err = resid_err_reg;

endmodule
