// Residual ping-pong buffer
module resid_buffer (
    input clk,
    input reset_n,
    input [255:0] s_resid_tdata,
    input s_resid_tvalid,
    input s_resid_tlast,
    input s_resid_tuser,
    output s_resid_tready,
    input armed,
    input [8:0] rb_count,
    input restart,
    input hold_new,
    output [1:0] group_full,
    output [17:0] group_tags,
    input read_enable,
    input read_buffer,
    input [4:0] read_address,
    output [191:0] read_data,
    input group_release,
    output busy,
    output error
);

    localparam HUNT = 2'd0;
    localparam INSIDE = 2'd1;
    localparam EXPECT = 2'd2;

    reg [1:0] state;
    reg [4:0] beat;
    reg [6:0] group;
    reg [6:0] last_group;
    reg odd_count;
    reg fill_buffer;
    reg [1:0] full;
    reg [8:0] tags0;
    reg [8:0] tags1;
    reg ready;
    reg error_pulse;

    reg write_valid;
    reg write_buffer;
    reg [4:0] write_address;
    reg [191:0] write_data;
    reg data_buffer;

    // Classify the offered beat
    wire in_symbol = (state == INSIDE);
    wire short_group = odd_count & (group == last_group);
    wire at_last = (beat == (short_group ? 5'd11 : 5'd23));
    wire take = s_resid_tvalid & ready;
    wire keep = take & (s_resid_tuser | in_symbol);
    wire last_expected = ~s_resid_tuser & at_last;

    wire user_error = take & s_resid_tuser & in_symbol;
    wire expect_error = take & ~s_resid_tuser & (state == EXPECT);
    wire last_error = keep & (s_resid_tlast != last_expected);
    wire beat_error = user_error | expect_error | last_error;

    wire write_beat = keep & ~last_error;
    wire group_done = write_beat & last_expected;
    wire symbol_done = group_done & (group == last_group);

    // Next ingest state
    reg [1:0] state_next;

    always @(*) begin
        state_next = state;
        if (restart)
            state_next = HUNT;
        else if (last_error | expect_error)
            state_next = HUNT;
        else if (symbol_done)
            state_next = EXPECT;
        else if (write_beat)
            state_next = INSIDE;
    end

    // Buffer occupancy after this cycle
    wire fill_next = fill_buffer ^ group_done;
    reg [1:0] full_next;

    always @(*) begin
        full_next = full;
        if (group_release)
            full_next[read_buffer] = 1'b0;
        if (group_done)
            full_next[fill_buffer] = 1'b1;
    end

    // Ingest state and counters
    wire [8:0] count_less_one = rb_count - 9'd1;

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= HUNT;
            beat <= 5'd0;
            group <= 7'd0;
            last_group <= 7'd0;
            odd_count <= 1'b0;
            fill_buffer <= 1'b0;
            full <= 2'b00;
            ready <= 1'b0;
            error_pulse <= 1'b0;
        end else begin
            state <= state_next;
            fill_buffer <= fill_next;
            full <= full_next;
            error_pulse <= beat_error;

            if (restart) begin
                last_group <= count_less_one[7:1];
                odd_count <= rb_count[0];
            end

            if (write_beat & s_resid_tuser) begin
                beat <= 5'd1;
                group <= 7'd0;
            end else if (group_done) begin
                beat <= 5'd0;
                group <= group + 7'd1;
            end else if (write_beat) begin
                beat <= beat + 5'd1;
            end

            // Stall when the fill buffer is taken, and keep new symbols out while held
            ready <= armed & ~full_next[fill_next] & ~(hold_new & (state_next != INSIDE));
        end
    end

    // Record the tags of a completed group
    always @(posedge clk) begin
        if (group_done & ~fill_buffer)
            tags0 <= {group, group == 7'd0, short_group};
        if (group_done & fill_buffer)
            tags1 <= {group, group == 7'd0, short_group};
    end

    // Register the beat for the SRAM write
    always @(posedge clk) begin
        if (!reset_n)
            write_valid <= 1'b0;
        else
            write_valid <= write_beat;
    end

    always @(posedge clk) begin
        if (write_beat) begin
            write_buffer <= fill_buffer;
            write_address <= s_resid_tuser ? 5'd0 : beat;
            write_data <= s_resid_tdata[191:0];
        end
    end

    // Buffer SRAMs
    wire write0 = write_valid & ~write_buffer;
    wire write1 = write_valid & write_buffer;
    wire read0 = read_enable & ~read_buffer;
    wire read1 = read_enable & read_buffer;
    wire [5:0] address0 = {1'b0, write0 ? write_address : read_address};
    wire [5:0] address1 = {1'b0, write1 ? write_address : read_address};
    wire [255:0] word0;
    wire [255:0] word1;

    sram_64x256 u_r0 (
        .clk(clk),
        .ce(write0 | read0),
        .we(write0),
        .addr(address0),
        .wdata({64'd0, write_data}),
        .rdata(word0)
    );

    sram_64x256 u_r1 (
        .clk(clk),
        .ce(write1 | read1),
        .we(write1),
        .addr(address1),
        .wdata({64'd0, write_data}),
        .rdata(word1)
    );

    always @(posedge clk) begin
        if (read_enable)
            data_buffer <= read_buffer;
    end

    assign read_data = data_buffer ? word1[191:0] : word0[191:0];

    // A first beat taken in the first cycle of hold_new shows as busy from the next cycle on
    assign busy = in_symbol | full[0] | full[1];

    // A group is full in the cycle in which its last beat is written. The engine starts its
    // reads one cycle later at the earliest, so a buffer never sees a read and a write together.
    assign s_resid_tready = ready;
    assign group_full = full;
    assign group_tags = {tags1, tags0};
    assign error = error_pulse;

endmodule
