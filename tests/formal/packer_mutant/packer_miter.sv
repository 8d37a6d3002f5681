// Original against mutant packer on shared inputs, with the clock gates modelled
module packer_miter (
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

    wire clk;

    formal_clock u_clock (
        .clk(clk)
    );

    wire orig_valid, mut_valid;
    wire orig_close, mut_close;
    wire orig_first, mut_first;
    wire orig_handover, mut_handover;
    wire [1:0] orig_epoch, mut_epoch;
    wire [255:0] orig_data, mut_data;
    wire [1:0] orig_drop, mut_drop;
    wire orig_mark, mut_mark;

    trc_packer #(.MERGE_WIDTH(5)) orig (
        .clk(clk), .rst(rst), .scan_en(scan_en),
        .mrg_count(mrg_count), .mrg_rec(mrg_rec), .mrg_time_high(mrg_time_high),
        .mrg_sync(mrg_sync), .mrg_enabled(mrg_enabled), .mrg_mark(mrg_mark), .cfg_idle_timeout(cfg_idle_timeout),
        .spare_empty(spare_empty), .drop_event(drop_event), .drop_epoch(drop_epoch),
        .line_valid(orig_valid), .line_close(orig_close), .line_first(orig_first),
        .line_handover(orig_handover), .line_epoch(orig_epoch), .line_data(orig_data),
        .rec_drop(orig_drop), .mark_written(orig_mark)
    );

    trc_packer_mutant #(.MERGE_WIDTH(5)) mut (
        .clk(clk), .rst(rst), .scan_en(scan_en),
        .mrg_count(mrg_count), .mrg_rec(mrg_rec), .mrg_time_high(mrg_time_high),
        .mrg_sync(mrg_sync), .mrg_enabled(mrg_enabled), .mrg_mark(mrg_mark), .cfg_idle_timeout(cfg_idle_timeout),
        .spare_empty(spare_empty), .drop_event(drop_event), .drop_epoch(drop_epoch),
        .line_valid(mut_valid), .line_close(mut_close), .line_first(mut_first),
        .line_handover(mut_handover), .line_epoch(mut_epoch), .line_data(mut_data),
        .rec_drop(mut_drop), .mark_written(mut_mark)
    );

    // core cycles since start, reset in the first one
    reg [2:0] cycles = 3'd0;
    reg line_seen = 1'b0;
    reg rec_seen = 1'b0;

    always @(posedge clk) begin
        if (cycles != 3'd7)
            cycles <= cycles + 3'd1;
        // line_valid and mrg_count are free before the first edge
        if (cycles != 3'd0 && orig_valid)
            line_seen <= 1'b1;
        if (cycles != 3'd0 && mrg_count != 4'd0)
            rec_seen <= 1'b1;
    end

    always @(*) begin
        if (cycles == 3'd0)
            assume (rst);
`ifndef NO_QUIET_ASSUME
        assume (rst || mrg_enabled || mrg_count == 4'd0);
`endif
    end

    wire settled = cycles >= 3'd3;

    // outputs
    always @(*) begin
        if (settled) begin
            assert (orig_valid == mut_valid);
            assert (orig_close == mut_close);
            assert (orig_first == mut_first);
            assert (orig_handover == mut_handover);
            assert (orig_epoch == mut_epoch);
            assert (orig_drop == mut_drop);
            assert (orig_mark == mut_mark);
        end
        if (settled && line_seen)
            assert (orig_data == mut_data);
    end

`ifndef OUTPUTS_ONLY
    // induction support: first stage state matches except enable_pending
    always @(*) begin
        if (cycles != 3'd0) begin
            assert (orig.carry_count == mut.carry_count);
            assert (orig.line_index == mut.line_index);
            assert (orig.open_first == mut.open_first);
            assert (orig.open_epoch == mut.open_epoch);
            assert (orig.next_first == mut.next_first);
            assert (orig.epoch == mut.epoch);
            assert (orig.sync_pending == mut.sync_pending);
            assert (orig.dropped_pending == mut.dropped_pending);
            assert (orig.epoch_flagged == mut.epoch_flagged);
            assert (orig.prev_enabled == mut.prev_enabled);
            assert (orig.idle_count == mut.idle_count);
            assert (!mut.enable_pending);
            assert (orig.prev_enabled || (orig.carry_count == 3'd0 && orig.next_first));
            assert (!orig.enable_pending || (orig.carry_count == 3'd0 && orig.next_first));
        end
        if (cycles >= 3'd2) begin
            assert (orig.p2_close == mut.p2_close);
            assert (orig.p2_token == mut.p2_token);
            assert (orig.p2_first == mut.p2_first);
            assert (orig.p2_handover == mut.p2_handover);
            assert (orig.p2_epoch == mut.p2_epoch);
            assert (orig.p2_shift == mut.p2_shift);
            assert (orig.p2_count == mut.p2_count);
            assert (orig.p2_lead == mut.p2_lead);
            assert (orig.p2_bank == mut.p2_bank);
            assert (orig.p2_keep == mut.p2_keep);
            assert (orig.p2_time_lead == mut.p2_time_lead);
            assert (orig.p2_time_bank == mut.p2_time_bank);
        end
        if (settled)
            assert (orig.carry_words == mut.carry_words);
        if (rec_seen)
            assert (orig.p2_rec == mut.p2_rec);
    end
`endif

    // the enable term reaches records, a line and a second start
    always @(*) begin
        if (settled) begin
            cover (orig.enable_pending && mrg_count != 4'd0);
            cover (orig.enable_rise && mrg_count != 4'd0 && line_seen);
        end
    end

endmodule
