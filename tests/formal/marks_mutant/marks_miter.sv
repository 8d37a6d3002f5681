// Original against mutant idle marks on shared inputs, both copies from the zero state
`ifndef MUTANT
`define MUTANT trc_idle_marks_mutant
`endif

module marks_miter (
    input clk,
    input rst,
    input enable,
    input enable_next,
    input [15:0] interval,
    input [5*6-1:0] slot_channel,
    input [3:0] kept
);

    wire [3:0] orig_written, mut_written;
    wire orig_mark_valid, mut_mark_valid;
    wire [5:0] orig_mark_channel, mut_mark_channel;
    wire [63:0] orig_marked, mut_marked;

    trc_idle_marks #(.MERGE_WIDTH(5)) orig (
        .clk(clk), .rst(rst), .enable(enable), .enable_next(enable_next),
        .interval(interval), .slot_channel(slot_channel), .kept(kept),
        .written(orig_written), .mark_valid(orig_mark_valid),
        .mark_channel(orig_mark_channel), .marked(orig_marked)
    );

    `MUTANT #(.MERGE_WIDTH(5)) mut (
        .clk(clk), .rst(rst), .enable(enable), .enable_next(enable_next),
        .interval(interval), .slot_channel(slot_channel), .kept(kept),
        .written(mut_written), .mark_valid(mut_mark_valid),
        .mark_channel(mut_mark_channel), .marked(mut_marked)
    );

    // reset in the first cycle
    // Both copies start from the zero state, which the script sets. The reset tasks
    // show that each module forgets its start state by the third cycle, so the proof
    // also holds for copies from two different states. We do not compare from two
    // free states here, because the guard on the first cycles keeps the solver from
    // merging the copies and the induction then took up to 10 minutes.
    reg [2:0] cycles = 3'd0;

    always @(posedge clk)
        if (cycles != 3'd4)
            cycles <= cycles + 3'd1;

    always @(*)
        if (cycles == 3'd0)
            assume (rst);

`ifdef STEADY_INPUTS
    // Full merges on channel 0 with an interval of 1 keep channels 1 to 63 waiting
    // for a forced mark. The deep tasks use these inputs to avoid a search over
    // 70 cycles, and any trace they find is still a trace of the free miter.
    // The first mutant's wait_time can only differ after a reset with requests
    // pending, so its reach task adds a second reset in the fourth cycle.
    always @(*) begin
`ifdef LATE_RESET
        assume (rst == (cycles == 3'd0 || cycles == 3'd3));
`else
        assume (rst == (cycles == 3'd0));
`endif
        assume (enable_next && interval == 16'd1 && kept == 4'd5 && slot_channel == 30'd0);
    end
`endif

    integer channel;

    // outputs
    always @(*) begin
        assert (orig_written == mut_written);
        assert (orig_mark_valid == mut_mark_valid);
        assert (orig_mark_channel == mut_mark_channel);
        assert (orig_marked == mut_marked);
    end

`ifndef OUTPUTS_ONLY
    // induction support
    // A mutant's wait_time can differ from the original while a group is
    // disabled and for one cycle after, or once the request is due, but never
    // while a request waits to become due.
    always @(*) begin
        assert (orig.group_enable == mut.group_enable);
        assert (orig.interval_off == mut.interval_off);
        assert (orig.interval_one == mut.interval_one);
        assert (orig.threshold == mut.threshold);
        assert (orig.request == mut.request);
        assert (orig.due == mut.due);
        for (channel = 0; channel < 64; channel = channel + 1) begin
            assert (orig.count[channel] == mut.count[channel]);
            assert (!orig.request[channel] || orig.due[channel] || orig.wait_time[channel] == mut.wait_time[channel]);
        end
    end
`endif

    // the mutation is exercised, and a due request is forced into the last slot
    reg wait_differs;

    always @(*) begin
        wait_differs = 1'b0;
        for (channel = 0; channel < 64; channel = channel + 1)
            if (orig.wait_time[channel] != mut.wait_time[channel])
                wait_differs = 1'b1;
    end

    always @(*) begin
        cover (wait_differs && orig.group_enable != 8'd0);
        cover (orig.forced && orig_mark_valid);
    end

endmodule
