// Two copies of one idle marks module on shared inputs, each from its own free state
`ifndef COPY
`define COPY trc_idle_marks
`endif

module reset_miter (
    input clk,
    input rst,
    input enable,
    input enable_next,
    input [15:0] interval,
    input [5*6-1:0] slot_channel,
    input [3:0] kept
);

    wire [3:0] first_written, second_written;
    wire first_mark_valid, second_mark_valid;
    wire [5:0] first_mark_channel, second_mark_channel;
    wire [63:0] first_marked, second_marked;

    `COPY #(.MERGE_WIDTH(5)) first (
        .clk(clk), .rst(rst), .enable(enable), .enable_next(enable_next),
        .interval(interval), .slot_channel(slot_channel), .kept(kept),
        .written(first_written), .mark_valid(first_mark_valid),
        .mark_channel(first_mark_channel), .marked(first_marked)
    );

    `COPY #(.MERGE_WIDTH(5)) second (
        .clk(clk), .rst(rst), .enable(enable), .enable_next(enable_next),
        .interval(interval), .slot_channel(slot_channel), .kept(kept),
        .written(second_written), .mark_valid(second_mark_valid),
        .mark_channel(second_mark_channel), .marked(second_marked)
    );

    // reset in the first cycle
    reg [1:0] cycles = 2'd0;

    always @(posedge clk)
        if (cycles != 2'd3)
            cycles <= cycles + 2'd1;

    always @(*)
        if (cycles == 2'd0)
            assume (rst);

    // outputs from the third cycle
    always @(*) begin
        if (cycles >= 2'd2) begin
            assert (first_written == second_written);
            assert (first_mark_valid == second_mark_valid);
            assert (first_mark_channel == second_mark_channel);
            assert (first_marked == second_marked);
        end
    end

    // every register from the fourth cycle
    // The first mutant's wait_time in a group under reset still depends on the
    // start state in the third cycle, and is cleared one cycle later.
    integer channel;

    always @(*) begin
        if (cycles == 2'd3) begin
            assert (first.group_enable == second.group_enable);
            assert (first.interval_off == second.interval_off);
            assert (first.interval_one == second.interval_one);
            assert (first.threshold == second.threshold);
            assert (first.request == second.request);
            assert (first.due == second.due);
            for (channel = 0; channel < 64; channel = channel + 1) begin
                assert (first.count[channel] == second.count[channel]);
                assert (first.wait_time[channel] == second.wait_time[channel]);
            end
        end
    end

endmodule
