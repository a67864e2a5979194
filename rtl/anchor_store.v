// Anchor store
module anchor_store (
    input clk,
    input reset_n,

    input [255:0] s_anchor_tdata,
    input s_anchor_tvalid,
    input s_anchor_tlast,
    input s_anchor_tuser,
    output s_anchor_tready,

    input armed,
    input [8:0] rb_count,
    input restart,
    input hold_new,
    output busy,
    output error,

    output pass_start,
    output [8:0] pass_rb_count,
    input [3:0] rd_ce,
    input [31:0] rd_addr,
    output [1023:0] rd_data,
    input pass_done
);

    // Ingest states, bit 0 set while the path holds a slot
    localparam HUNT = 2'b00;
    localparam IN = 2'b01;
    localparam EXPECT = 2'b10;
    localparam PASS = 2'b11;

    reg [1:0] state;
    reg [1:0] state_next;
    reg ready;
    reg [8:0] slot_rb_count;
    reg [7:0] slot_last_rb;
    reg [9:0] beat_index;
    reg final_beat;
    reg error_pulse;
    reg pass_start_pulse;

    reg write_valid;
    reg [9:0] write_index;
    reg [255:0] write_data;

    wire [1:0] ingest_state;
    wire accept;
    wire open_slot;
    wire slot_beat;
    wire slot_complete;
    wire stream_error;
    wire next_is_final;

    // Apply restart ahead of the beat in the same cycle
    // A slot opened in the first cycle of hold_new, while ready still
    // showed the earlier decision, stays open and takes the new RB count.
    // Its first two beats never depend on N, so nothing is lost.
    assign ingest_state = (restart & ~state[0]) ? HUNT : state;

    // Classify the accepted beat
    assign accept = s_anchor_tvalid & ready;
    assign open_slot = accept & s_anchor_tuser;
    assign slot_beat = accept & ~s_anchor_tuser & (ingest_state == IN);
    assign slot_complete = slot_beat & s_anchor_tlast & final_beat;

    assign stream_error = (open_slot & (ingest_state == IN))
                        | (open_slot & s_anchor_tlast)
                        | (slot_beat & (s_anchor_tlast ^ final_beat))
                        | (accept & ~s_anchor_tuser & (ingest_state == EXPECT));

    // Find the beat before the final one
    assign next_is_final = (beat_index == {slot_last_rb, 2'b10});

    // Pick next ingest state
    always @(*) begin
        state_next = ingest_state;
        if (open_slot)
            state_next = s_anchor_tlast ? HUNT : IN;
        else if (slot_beat) begin
            if (s_anchor_tlast ^ final_beat)
                state_next = HUNT;
            else if (final_beat)
                state_next = PASS;
        end else if (accept && ingest_state == EXPECT)
            state_next = HUNT;
        else if (ingest_state == PASS && pass_done)
            state_next = EXPECT;
    end

    // Update ingest state and ready
    always @(posedge clk)
        if (!reset_n) begin
            state <= HUNT;
            ready <= 1'b0;
            error_pulse <= 1'b0;
            pass_start_pulse <= 1'b0;
        end else begin
            state <= state_next;
            ready <= armed & ((state_next == IN) | (~state_next[0] & ~hold_new));
            error_pulse <= stream_error;
            pass_start_pulse <= slot_complete;
        end

    // Adopt RB count on restart
    always @(posedge clk)
        if (!reset_n) begin
            slot_rb_count <= 9'd1;
            slot_last_rb <= 8'd0;
        end else if (restart) begin
            slot_rb_count <= rb_count;
            slot_last_rb <= rb_count[7:0] - 8'd1;
        end

    // Count beats within the slot
    always @(posedge clk)
        if (!reset_n) begin
            beat_index <= 10'd0;
            final_beat <= 1'b0;
        end else if (open_slot) begin
            beat_index <= 10'd1;
            final_beat <= 1'b0;
        end else if (slot_beat) begin
            beat_index <= beat_index + 10'd1;
            final_beat <= next_is_final;
        end

    // Register the write
    // The data register loads every cycle so that s_anchor_tvalid fans out
    // only to a few control flops.
    always @(posedge clk)
        if (!reset_n) begin
            write_valid <= 1'b0;
            write_index <= 10'd0;
        end else begin
            write_valid <= open_slot | slot_beat;
            write_index <= s_anchor_tuser ? 10'd0 : beat_index;
        end

    always @(posedge clk)
        write_data <= s_anchor_tdata;

    // Steer each SRAM between ingest writes and pass reads
    wire [3:0] write_select;
    wire [7:0] write_rb;

    assign write_select = {4{write_valid}} & (4'b0001 << write_index[1:0]);
    assign write_rb = write_index[9:2];

    sram_256x256 u_a0 (
        .clk(clk),
        .ce(write_select[0] | rd_ce[0]),
        .we(write_select[0]),
        .addr(write_valid ? write_rb : rd_addr[7:0]),
        .wdata(write_data),
        .rdata(rd_data[255:0])
    );

    sram_256x256 u_a1 (
        .clk(clk),
        .ce(write_select[1] | rd_ce[1]),
        .we(write_select[1]),
        .addr(write_valid ? write_rb : rd_addr[15:8]),
        .wdata(write_data),
        .rdata(rd_data[511:256])
    );

    sram_256x256 u_a2 (
        .clk(clk),
        .ce(write_select[2] | rd_ce[2]),
        .we(write_select[2]),
        .addr(write_valid ? write_rb : rd_addr[23:16]),
        .wdata(write_data),
        .rdata(rd_data[767:512])
    );

    sram_256x256 u_a3 (
        .clk(clk),
        .ce(write_select[3] | rd_ce[3]),
        .we(write_select[3]),
        .addr(write_valid ? write_rb : rd_addr[31:24]),
        .wdata(write_data),
        .rdata(rd_data[1023:768])
    );

    assign s_anchor_tready = ready;
    assign busy = state[0];
    assign error = error_pulse;
    assign pass_start = pass_start_pulse;
    assign pass_rb_count = slot_rb_count;

endmodule
