// No merge records leave the front while mrg_enabled is 0
module front_quiet (
    input clk,
    input rst,
    input [511:0] in_data,
    input in_sync,
    input cfg_enable,
    input [15:0] cfg_idle_interval,
    input [511:0] cfg_glitch_width
);

    wire [3:0] mrg_count;
    wire [5*32-1:0] mrg_rec;
    wire [44:0] mrg_time;
    wire mrg_sync;
    wire mrg_enabled;
    wire [9:0] mrg_drop_inc;
    wire mrg_mark;

    trc_capture_front #(.MERGE_WIDTH(5)) dut (
        .clk(clk),
        .rst(rst),
        .in_data(in_data),
        .in_sync(in_sync),
        .cfg_enable(cfg_enable),
        .cfg_idle_interval(cfg_idle_interval),
        .cfg_glitch_width(cfg_glitch_width),
        .mrg_count(mrg_count),
        .mrg_rec(mrg_rec),
        .mrg_time(mrg_time),
        .mrg_sync(mrg_sync),
        .mrg_enabled(mrg_enabled),
        .mrg_drop_inc(mrg_drop_inc),
        .mrg_mark(mrg_mark)
    );

    // reset runs of at least RESET_MIN cycles, the first from cycle 0
`ifndef RESET_MIN
`define RESET_MIN 3
`endif
    localparam [2:0] RESET_MIN = `RESET_MIN;

    reg started = 1'b0;
    reg [2:0] reset_run = 3'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (!rst)
            reset_run <= 3'd0;
        else if (reset_run != 3'd7)
            reset_run <= reset_run + 3'd1;
    end

    wire reset_short = reset_run != 3'd0 && reset_run < RESET_MIN;

    always @(*) begin
        if (!started || reset_short)
            assume (rst);
    end

    // the packer's assumption, checked once the first reset is complete
    wire first_reset_done;
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (started && !rst)
            reset_seen <= 1'b1;

    assign first_reset_done = reset_seen || (started && !rst);

    always @(*) begin
        if (first_reset_done)
            assert (mrg_enabled || mrg_count == 4'd0);
    end

`ifndef NO_HELPERS
    // helpers
    always @(*) begin
        if (first_reset_done && !rst) begin
            assert (dut.s4_enable || (dut.s4_written == 4'd0 && !dut.s4_mark_valid));
            assert (dut.s3_enable || dut.u_marks.request == 64'd0);
        end
    end
`endif

    always @(*)
        if (first_reset_done)
            cover (mrg_enabled && mrg_count == 4'd5);

endmodule
