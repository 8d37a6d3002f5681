// Invariant harness for the packer's enable_rise term
module packer_inv (
    input clk,
    input rst,
    input scan_en,
    input [3:0] mrg_count,
    input [5*32-1:0] mrg_rec,
    input [25:0] mrg_time_high,
    input mrg_sync,
    input mrg_enabled,
    input mrg_mark,
    input [15:0] cfg_idle_timeout,
    input spare_empty,
    input drop_event,
    input [1:0] drop_epoch
);

    wire line_valid;
    wire line_close;
    wire line_first;
    wire line_handover;
    wire [1:0] line_epoch;
    wire [255:0] line_data;
    wire [1:0] rec_drop;
    wire mark_written;

    trc_packer #(.MERGE_WIDTH(5)) dut (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .mrg_count(mrg_count),
        .mrg_rec(mrg_rec),
        .mrg_time_high(mrg_time_high),
        .mrg_sync(mrg_sync),
        .mrg_enabled(mrg_enabled),
        .mrg_mark(mrg_mark),
        .cfg_idle_timeout(cfg_idle_timeout),
        .spare_empty(spare_empty),
        .drop_event(drop_event),
        .drop_epoch(drop_epoch),
        .line_valid(line_valid),
        .line_close(line_close),
        .line_first(line_first),
        .line_handover(line_handover),
        .line_epoch(line_epoch),
        .line_data(line_data),
        .rec_drop(rec_drop),
        .mark_written(mark_written)
    );

    // reset in the first cycle
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (rst);
`ifndef NO_QUIET_ASSUME
        assume (rst || mrg_enabled || mrg_count == 4'd0);
`endif
    end

    // checked once the reset has been seen
    always @(*) begin
        if (started && !rst) begin
            assert (!dut.enable_rise || (dut.carry_empty && dut.first_want));
            assert (!dut.enable_want || (dut.carry_empty && dut.first_want));
            assert (dut.prev_enabled || (dut.carry_count == 3'd0 && dut.next_first));
            assert (!dut.enable_pending || (dut.carry_count == 3'd0 && dut.next_first));
        end
    end

    // reachability of the term
    always @(*)
        if (started && !rst)
            cover (dut.enable_rise && dut.has_rec);

endmodule
