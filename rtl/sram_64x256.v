// 64x256 single-port SRAM wrapper
module sram_64x256 (
    input clk,
    input ce,
    input we,
    input [5:0] addr,
    input [255:0] wdata,
    output [255:0] rdata
);

    fakeram7_64x256 u_macro (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce)
    );

endmodule
