// Control outputs after reset
`timescale 1ns/1ps

module xcheck_tb;
    localparam real CLK_HALF = 0.4069;
    localparam real PCLK_HALF = 5.0;
    // A domain leaves reset on the fourth or fifth edge after its pin rises, so checks start on the sixth
    localparam int SETTLE_EDGES = 6;
    localparam int IDLE_CYCLES = 400;
    localparam logic [11:0] STATUS = 12'h00C;

    logic clk = 0;
    logic pclk = 0;
    logic rst_n = 0;
    logic presetn = 0;
    logic [255:0] s_anchor_tdata = 'x;
    logic s_anchor_tvalid = 0;
    logic s_anchor_tlast = 'x;
    logic s_anchor_tuser = 'x;
    wire s_anchor_tready;
    logic [255:0] s_resid_tdata = 'x;
    logic s_resid_tvalid = 0;
    logic s_resid_tlast = 'x;
    logic s_resid_tuser = 'x;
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
    logic [11:0] paddr = 'x;
    logic psel = 0;
    logic penable = 0;
    logic pwrite = 'x;
    logic [31:0] pwdata = 'x;
    logic [3:0] pstrb = 'x;
    logic [2:0] pprot = 'x;
    wire [31:0] prdata;
    wire pready;
    wire pslverr;
    logic scan_en = 0;
    logic scan_mode = 0;
    logic [16:0] scan_in = 'x;
    wire [16:0] scan_out;

    chest dut (.*);

    always #(CLK_HALF) clk = ~clk;
    initial begin
        #3.217;
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    int unknowns [string];
    bit core_checked = 0;
    bit apb_checked = 0;

    task automatic check(string name, logic [31:0] value, bit wide = 0);
        if (!$isunknown(value))
            return;
        if (!unknowns.exists(name)) begin
            if (wide)
                $display("xcheck: %.3f ns: %s is %h", $realtime, name, value);
            else
                $display("xcheck: %.3f ns: %s is %b", $realtime, name, value[0]);
            unknowns[name] = 0;
        end
        unknowns[name]++;
    endtask

    // Check the stream controls on every falling clk edge once the core is out of reset
    initial begin
        wait (rst_n);
        repeat (SETTLE_EDGES) @(posedge clk);
        $display("xcheck: core out of reset at %.3f ns, checking the stream controls", $realtime);
        core_checked = 1;
        forever begin
            @(negedge clk);
            check("s_anchor_tready", s_anchor_tready);
            check("s_resid_tready", s_resid_tready);
            check("m_matrix_tvalid", m_matrix_tvalid);
            check("m_matrix_tlast", m_matrix_tlast);
            check("m_matrix_tuser", m_matrix_tuser);
            check("m_cov_tvalid", m_cov_tvalid);
            check("m_cov_tlast", m_cov_tlast);
            check("m_cov_tuser", m_cov_tuser);
        end
    end

    // Check the APB controls on every falling pclk edge once the APB side is out of reset
    initial begin
        wait (presetn);
        repeat (SETTLE_EDGES) @(posedge pclk);
        $display("xcheck: APB out of reset at %.3f ns, checking pready and pslverr", $realtime);
        apb_checked = 1;
        forever begin
            @(negedge pclk);
            check("pready", pready);
            check("pslverr", pslverr);
        end
    end

    initial begin
        // Hold both resets for 50 ns, longer than the 40 ns that rst_n needs
        $display("xcheck: resets low from X everywhere, stream data and idle APB inputs left at X");
        #50;
        rst_n = 1;
        presetn = 1;
        $display("xcheck: resets released at %.3f ns", $realtime);

        // Idle the streams, then read STATUS
        repeat (IDLE_CYCLES) @(posedge clk);
        @(posedge pclk);
        #1;
        psel = 1;
        pwrite = 0;
        paddr = STATUS;
        pstrb = 0;
        pprot = 0;
        @(posedge pclk);
        #1;
        penable = 1;
        do @(posedge pclk); while (pready !== 1'b1);
        check("prdata", prdata, 1);
        check("pslverr", pslverr);
        $display("xcheck: STATUS read as %h, pslverr %b", prdata, pslverr);
        #1;
        psel = 0;
        penable = 0;
        paddr = 'x;
        pwrite = 'x;
        pstrb = 'x;
        pprot = 'x;
        repeat (IDLE_CYCLES) @(posedge clk);

        foreach (unknowns[name])
            $display("xcheck: %s unknown at %0d checks", name, unknowns[name]);
        if (!core_checked || !apb_checked)
            $error("xcheck: FAIL, a domain never left reset");
        else if (unknowns.size())
            $error("xcheck: FAIL, %0d control outputs unknown after reset", unknowns.size());
        else
            $display("xcheck: PASS, every control output known from the end of reset");
        $finish;
    end

    // Stop a hung run, such as a read that never completes
    initial begin
        #20us;
        $error("xcheck: FAIL, time-out");
        $finish;
    end
endmodule
