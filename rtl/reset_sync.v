// Reset synchronizer
module reset_sync (
    input clk,
    input rst_n_pin,
    input scan_mode,
    output reset_early_n,
    output reset_n
);

    wire release_stage1_n;
    wire release_stage2_n;
    reg resync_stage1;
    reg resync_stage2;

    // Clear the first stage at once when the pin falls
    DFFASRHQNx1_ASAP7_75t_L u_release1 (
        .QN(release_stage1_n),
        .D(1'b1),
        .RESETN(rst_n_pin),
        .SETN(1'b1),
        .CLK(clk)
    );

    // Preset the second stage so that its QN is the active-low reset
    DFFASRHQNx1_ASAP7_75t_L u_release2 (
        .QN(release_stage2_n),
        .D(release_stage1_n),
        .RESETN(1'b1),
        .SETN(rst_n_pin),
        .CLK(clk)
    );

    // Resample the assertion as well, so that it reaches the logic on an edge
    always @(posedge clk) begin
        resync_stage1 <= release_stage2_n;
        resync_stage2 <= resync_stage1;
    end

    // Bypass the synchronizer in scan mode
    assign reset_early_n = scan_mode ? rst_n_pin : resync_stage1;
    assign reset_n = scan_mode ? rst_n_pin : resync_stage2;

endmodule
