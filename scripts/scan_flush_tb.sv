// Scan flush testbench
`timescale 1ns/1ps

module scan_flush_tb;
    import scan_chains::*;

    localparam int PAIRS = 8;
    localparam int PATTERN_LENGTH = 4 * PAIRS + 15;
    localparam real HALF_PERIOD = 5.0;

    logic clk = 0;
    logic pclk = 0;
    logic rst_n = 1;
    logic presetn = 1;
    logic [255:0] s_anchor_tdata = '0;
    logic s_anchor_tvalid = 0;
    logic s_anchor_tlast = 0;
    logic s_anchor_tuser = 0;
    wire s_anchor_tready;
    logic [255:0] s_resid_tdata = '0;
    logic s_resid_tvalid = 0;
    logic s_resid_tlast = 0;
    logic s_resid_tuser = 0;
    wire s_resid_tready;
    wire [127:0] m_matrix_tdata;
    wire m_matrix_tvalid;
    wire m_matrix_tlast;
    wire m_matrix_tuser;
    logic m_matrix_tready = 1;
    wire [255:0] m_cov_tdata;
    wire m_cov_tvalid;
    wire m_cov_tlast;
    wire m_cov_tuser;
    logic m_cov_tready = 1;
    logic [11:0] paddr = '0;
    logic psel = 0;
    logic penable = 0;
    logic pwrite = 0;
    logic [31:0] pwdata = '0;
    logic [3:0] pstrb = '0;
    logic [2:0] pprot = '0;
    wire [31:0] prdata;
    wire pready;
    wire pslverr;
    logic scan_en = 1;
    logic scan_mode = 1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    chest dut (.*);

    // Run both clocks at the shift rate, pclk offset so that the edges never meet
    always #(HALF_PERIOD) clk = ~clk;
    initial begin
        #3.217;
        forever #(HALF_PERIOD) pclk = ~pclk;
    end

    // Return bit i of the pattern, 0011 repeated and then a lone one
    function automatic logic pattern(int i);
        if (i < 4 * PAIRS)
            return i % 4 >= 2;
        return i == 4 * PAIRS + 7;
    endfunction

    int finished = 0;
    int failed = 0;

    // Shift the pattern in on the falling edge and compare what leaves the chain
    for (genvar c = 0; c < CHAINS; c++) begin : g_chain
        initial begin
            automatic int mismatches = 0;
            logic expected;
            scan_in[c] = pattern(0);
            for (int n = 1; n < LENGTH[c] + PATTERN_LENGTH; n++) begin
                if (ON_PCLK[c])
                    @(negedge pclk);
                else
                    @(negedge clk);
                if (n >= LENGTH[c]) begin
                    expected = pattern(n - LENGTH[c]) ^ INVERT[c];
                    if (scan_out[c] !== expected) begin
                        if (mismatches < 3)
                            $display("scan_flush: chain %0d bit %0d: scan_out is %b, expected %b",
                                     c, n - LENGTH[c], scan_out[c], expected);
                        mismatches++;
                    end
                end
                scan_in[c] = n < PATTERN_LENGTH ? pattern(n) : 1'b0;
            end
            if (mismatches) begin
                $display("scan_flush: chain %0d FAIL, %0d of %0d bits wrong", c, mismatches, PATTERN_LENGTH);
                failed++;
            end else begin
                $display("scan_flush: chain %0d matched %0d bits after %0d flops", c, PATTERN_LENGTH, LENGTH[c]);
            end
            finished++;
        end
    end

    // Report once every chain is through
    initial begin
        wait (finished == CHAINS);
        if (failed) begin
            $error("scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("scan_flush: PASS, %0d chains each returned %0d bits", CHAINS, PATTERN_LENGTH);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #1ms;
        $error("scan_flush: FAIL, time-out with %0d of %0d chains through", finished, CHAINS);
        $finish;
    end
endmodule
