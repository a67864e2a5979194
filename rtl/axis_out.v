// East-edge output stage
module axis_out #(
    parameter WIDTH = 256
) (
    input clk,
    input reset_n,
    input [WIDTH-1:0] in_data,
    input in_last,
    input in_user,
    input in_valid,
    output in_ready,
    output [WIDTH-1:0] m_tdata,
    output m_tlast,
    output m_tuser,
    output m_tvalid,
    input m_tready
);

    reg out_valid;
    reg [WIDTH-1:0] out_data;
    reg out_last;
    reg out_user;

    reg skid_empty;
    reg [WIDTH-1:0] skid_data;
    reg skid_last;
    reg skid_user;

    wire take;
    wire out_load;

    assign take = in_valid & skid_empty;

    // Keep m_tready to a single gate in front of the output register's
    // hold mux. Synthesis buffers this net, and nothing else on it is wide.
    assign out_load = m_tready | ~out_valid;

    // Track output and skid occupancy
    always @(posedge clk)
        if (!reset_n) begin
            out_valid <= 1'b0;
            skid_empty <= 1'b1;
        end else if (out_load) begin
            out_valid <= ~skid_empty | take;
            skid_empty <= 1'b1;
        end else if (take) begin
            skid_empty <= 1'b0;
        end

    // Load output register
    always @(posedge clk)
        if (out_load) begin
            if (skid_empty) begin
                out_data <= in_data;
                out_last <= in_last;
                out_user <= in_user;
            end else begin
                out_data <= skid_data;
                out_last <= skid_last;
                out_user <= skid_user;
            end
        end

    // The skid entry copies every accepted beat, whether or not the output
    // register takes it too, so its load enable never waits for m_tready.
    always @(posedge clk)
        if (take) begin
            skid_data <= in_data;
            skid_last <= in_last;
            skid_user <= in_user;
        end

    assign in_ready = skid_empty;
    assign m_tdata = out_data;
    assign m_tlast = out_last;
    assign m_tuser = out_user;
    assign m_tvalid = out_valid;

endmodule
