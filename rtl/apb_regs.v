// APB register file
module apb_regs #(
    parameter LANES = 4
) (
    input pclk,
    input reset_n,
    input core_reset_n,
    input [11:0] paddr,
    input psel,
    input penable,
    input pwrite,
    input [31:0] pwdata,
    input [3:0] pstrb,
    output [31:0] prdata,
    output pready,
    output pslverr,
    output start_req,
    output [2:0] cfg_k,
    output [8:0] cfg_rb_count,
    input start_ack,
    input core_ready,
    input armed,
    input slot_busy,
    input symbol_busy,
    input anchor_err,
    input resid_err
);

    localparam [11:0] ADDR_CTRL = 12'h000;
    localparam [11:0] ADDR_K = 12'h004;
    localparam [11:0] ADDR_RB_COUNT = 12'h008;
    localparam [11:0] ADDR_STATUS = 12'h00C;
    localparam [11:0] ADDR_INFO = 12'h010;
    localparam [7:0] LANE_COUNT = LANES;

    reg [2:0] k_reg;
    reg [8:0] rb_count_reg;
    reg start_req_reg;
    reg start_lost;
    reg [2:0] cfg_k_reg;
    reg [8:0] cfg_rb_count_reg;

    wire status_reset_n;
    wire ack_sync;
    wire core_ready_sync;
    wire armed_sync;
    wire slot_busy_sync;
    wire symbol_busy_sync;
    wire anchor_err_sync;
    wire resid_err_sync;

    // Clear the core status while either reset is asserted
    assign status_reset_n = reset_n & core_reset_n;

    // Synchronize the acknowledge and the core status
    sync_cell u_sync_ack (
        .clk(pclk),
        .reset_n(status_reset_n),
        .d(start_ack),
        .q(ack_sync)
    );

    sync_cell u_sync_core_ready (
        .clk(pclk),
        .reset_n(status_reset_n),
        .d(core_ready),
        .q(core_ready_sync)
    );

    sync_cell u_sync_armed (
        .clk(pclk),
        .reset_n(status_reset_n),
        .d(armed),
        .q(armed_sync)
    );

    sync_cell u_sync_slot_busy (
        .clk(pclk),
        .reset_n(status_reset_n),
        .d(slot_busy),
        .q(slot_busy_sync)
    );

    sync_cell u_sync_symbol_busy (
        .clk(pclk),
        .reset_n(status_reset_n),
        .d(symbol_busy),
        .q(symbol_busy_sync)
    );

    sync_cell u_sync_anchor_err (
        .clk(pclk),
        .reset_n(status_reset_n),
        .d(anchor_err),
        .q(anchor_err_sync)
    );

    sync_cell u_sync_resid_err (
        .clk(pclk),
        .reset_n(status_reset_n),
        .d(resid_err),
        .q(resid_err_sync)
    );

    // Decode the access
    wire access = psel & penable & pready;
    wire write_access = access & pwrite;
    wire hit_ctrl = (paddr == ADDR_CTRL);
    wire hit_k = (paddr == ADDR_K);
    wire hit_rb_count = (paddr == ADDR_RB_COUNT);
    wire hit_status = (paddr == ADDR_STATUS);
    wire hit_info = (paddr == ADDR_INFO);
    wire hit_any = hit_ctrl | hit_k | hit_rb_count | hit_status | hit_info;

    // Merge the written bytes into the current RB_COUNT word
    wire [31:0] rb_count_word;
    assign rb_count_word[7:0] = pstrb[0] ? pwdata[7:0] : rb_count_reg[7:0];
    assign rb_count_word[15:8] = pstrb[1] ? pwdata[15:8] : {7'd0, rb_count_reg[8]};
    assign rb_count_word[23:16] = pstrb[2] ? pwdata[23:16] : 8'd0;
    assign rb_count_word[31:24] = pstrb[3] ? pwdata[31:24] : 8'd0;

    // Accept 1 to 256 only
    wire rb_count_in_range = (rb_count_word[31:9] == 23'd0) &&
                             (rb_count_word[8:0] != 9'd0) &&
                             !(rb_count_word[8] && (rb_count_word[7:0] != 8'd0));

    // Check a start against the handshake and the core state
    wire pending = start_req_reg | ack_sync;
    wire start_write = write_access & hit_ctrl & pstrb[0] & pwdata[0];
    wire start_refused = pending | !core_ready_sync | !core_reset_n;
    wire start_accept = start_write & !start_refused;

    // Flag refused writes and unknown addresses
    wire write_error = pwrite & ((hit_rb_count & !rb_count_in_range) |
                                 (hit_ctrl & pstrb[0] & pwdata[0] & start_refused));

    assign pslverr = psel & penable & (!hit_any | write_error);
    assign pready = reset_n;

    // Update K and RB_COUNT
    always @(posedge pclk) begin
        if (!reset_n) begin
            k_reg <= 3'd0;
            rb_count_reg <= 9'd217;
        end else if (write_access) begin
            if (hit_k && pstrb[0])
                k_reg <= pwdata[2:0];
            if (hit_rb_count && rb_count_in_range)
                rb_count_reg <= rb_count_word[8:0];
        end
    end

    // Run the start request of the four-phase handshake
    always @(posedge pclk) begin
        if (!reset_n)
            start_req_reg <= 1'b0;
        else if (!core_reset_n)
            start_req_reg <= 1'b0;
        else if (start_accept)
            start_req_reg <= 1'b1;
        else if (ack_sync)
            start_req_reg <= 1'b0;
    end

    // Record a start that a core reset cleared
    always @(posedge pclk) begin
        if (!reset_n)
            start_lost <= 1'b0;
        else if (!core_reset_n && start_req_reg)
            start_lost <= 1'b1;
        else if (start_accept)
            start_lost <= 1'b0;
    end

    // Hold the configuration for the core
    // These have no reset, so that an APB reset cannot change them under a
    // start that the core is taking. Only an accepted start loads them.
    always @(posedge pclk) begin
        if (start_accept) begin
            cfg_k_reg <= k_reg;
            cfg_rb_count_reg <= rb_count_reg;
        end
    end

    assign start_req = start_req_reg;
    assign cfg_k = cfg_k_reg;
    assign cfg_rb_count = cfg_rb_count_reg;

    // Select the read data
    wire [31:0] status_word = {22'd0, resid_err_sync, anchor_err_sync, 2'b00,
                               start_lost, symbol_busy_sync, slot_busy_sync,
                               armed_sync, core_ready_sync, pending};

    assign prdata = hit_k ? {29'd0, k_reg} :
                    hit_rb_count ? {23'd0, rb_count_reg} :
                    hit_status ? status_word :
                    hit_info ? {16'd0, 8'd1, LANE_COUNT} :
                    32'd0;

endmodule
