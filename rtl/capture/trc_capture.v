// Capture partition: detection and merge in the front half, then packer, banks, read-ahead and registers.
// Every port except scan_en and test_mode goes through a boundary register, so the sample input register
// here is the third register after the sampler, and both the configuration response and the drain line
// are seen outside three edges after their request.
module trc_capture #(
    parameter MERGE_WIDTH = 5
) (
    input clk,
    input rst,
    input [511:0] smp_data,
    input smp_sync,

    input cfg_req_valid,
    input cfg_req_write,
    input [9:0] cfg_req_addr,
    input [3:0] cfg_req_strb,
    input [31:0] cfg_req_wdata,
    input [3:0] cfg_req_tag,
    output reg cfg_rsp_valid,
    output reg [3:0] cfg_rsp_tag,
    output reg [31:0] cfg_rsp_rdata,

    input drn_req,
    output reg drn_valid,
    output reg [255:0] drn_data,
    output reg drn_last,
    output reg [9:0] drn_avail,

    input scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input test_mode,
    input [7:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [7:0] scan_out
);

    // input boundary
    reg rst_q;
    reg [511:0] smp_data_q;
    reg smp_sync_q;
    reg cfg_valid_q;
    reg cfg_write_q;
    reg [9:0] cfg_addr_q;
    reg [3:0] cfg_strb_q;
    reg [31:0] cfg_wdata_q;
    reg [3:0] cfg_tag_q;
    reg drn_req_q;

    always @(posedge clk) begin
        rst_q <= rst;
        smp_data_q <= smp_data;
        cfg_write_q <= cfg_req_write;
        cfg_addr_q <= cfg_req_addr;
        cfg_strb_q <= cfg_req_strb;
        cfg_wdata_q <= cfg_req_wdata;
        cfg_tag_q <= cfg_req_tag;
    end

    always @(posedge clk) begin
        if (rst_q) begin
            smp_sync_q <= 1'b0;
            cfg_valid_q <= 1'b0;
            drn_req_q <= 1'b0;
        end else begin
            smp_sync_q <= smp_sync;
            cfg_valid_q <= cfg_req_valid;
            drn_req_q <= drn_req;
        end
    end

    // registers
    wire cfg_enable;
    wire [15:0] cfg_idle_interval;
    wire [15:0] cfg_idle_timeout;
    wire [511:0] cfg_glitch_width;
    wire rsp_valid;
    wire [3:0] rsp_tag;
    wire [31:0] rsp_rdata;
    wire [3:0] bank_state;
    wire [9:0] mrg_drop_inc;
    wire mrg_mark;
    wire [1:0] rec_drop;
    wire mark_written;
    wire handover_event;
    wire drop_event;

    trc_cfg_regs u_cfg_regs (
        .clk(clk),
        .rst(rst_q),
        .scan_en(scan_en),
        .req_valid(cfg_valid_q),
        .req_write(cfg_write_q),
        .req_addr(cfg_addr_q),
        .req_strb(cfg_strb_q),
        .req_wdata(cfg_wdata_q),
        .req_tag(cfg_tag_q),
        .rsp_valid(rsp_valid),
        .rsp_tag(rsp_tag),
        .rsp_rdata(rsp_rdata),
        .cfg_enable(cfg_enable),
        .cfg_idle_interval(cfg_idle_interval),
        .cfg_idle_timeout(cfg_idle_timeout),
        .cfg_glitch_width(cfg_glitch_width),
        .bank_state(bank_state),
        .drop_inc_merge(mrg_drop_inc),
        .drop_inc_packer(rec_drop),
        .mark_inc({3'd0, mark_written}),
        .bank_inc(handover_event),
        .line_drop_inc(drop_event)
    );

    // detection and merge
    wire [3:0] mrg_count;
    wire [MERGE_WIDTH*32-1:0] mrg_rec;
    // verilator lint_off UNUSEDSIGNAL
    wire [44:0] mrg_time;
    // verilator lint_on UNUSEDSIGNAL
    wire mrg_sync;
    wire mrg_enabled;

    trc_capture_front #(.MERGE_WIDTH(MERGE_WIDTH)) u_front (
        .clk(clk),
        .rst(rst_q),
        .in_data(smp_data_q),
        .in_sync(smp_sync_q),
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

    // packer
    wire spare_empty;
    wire [1:0] drop_epoch;
    wire line_valid;
    wire line_close;
    wire line_first;
    wire line_handover;
    wire [1:0] line_epoch;
    wire [255:0] line_data;

    trc_packer #(.MERGE_WIDTH(MERGE_WIDTH)) u_packer (
        .clk(clk),
        .rst(rst_q),
        .scan_en(scan_en),
        .mrg_count(mrg_count),
        .mrg_rec(mrg_rec),
        .mrg_time_high(mrg_time[44:19]),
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

    // banks
    wire handover;
    wire [8:0] handover_lines;
    wire read_credit;
    wire read_issue;
    wire read_valid;
    wire read_last;
    wire [255:0] read_data;

    trc_bank_ctrl u_bank_ctrl (
        .clk(clk),
        .rst(rst_q),
        .scan_en(scan_en),
        .line_valid(line_valid),
        .line_close(line_close),
        .line_first(line_first),
        .line_handover(line_handover),
        .line_epoch(line_epoch),
        .line_data(line_data),
        .spare_empty(spare_empty),
        .drop_event(drop_event),
        .drop_epoch(drop_epoch),
        .handover(handover),
        .handover_lines(handover_lines),
        .handover_event(handover_event),
        .read_credit(read_credit),
        .read_issue(read_issue),
        .read_valid(read_valid),
        .read_last(read_last),
        .read_data(read_data),
        .bank_state(bank_state)
    );

    // drain
    localparam READ_AHEAD_LINES = 16;

    wire pop_valid;
    wire pop_last;
    wire [255:0] pop_data;
    wire [9:0] avail;

    trc_read_ahead #(.DEPTH(READ_AHEAD_LINES)) u_read_ahead (
        .clk(clk),
        .rst(rst_q),
        .scan_en(scan_en),
        .handover(handover),
        .handover_lines(handover_lines),
        .read_credit(read_credit),
        .read_issue(read_issue),
        .read_valid(read_valid),
        .read_last(read_last),
        .read_data(read_data),
        .request(drn_req_q),
        .pop_valid(pop_valid),
        .pop_last(pop_last),
        .pop_data(pop_data),
        .avail(avail)
    );

    // output boundary
    always @(posedge clk) begin
        if (rst_q) begin
            cfg_rsp_valid <= 1'b0;
            cfg_rsp_tag <= 4'd0;
            cfg_rsp_rdata <= 32'd0;
            drn_valid <= 1'b0;
            drn_data <= 256'd0;
            drn_last <= 1'b0;
            drn_avail <= 10'd0;
        end else begin
            cfg_rsp_valid <= rsp_valid;
            cfg_rsp_tag <= rsp_tag;
            cfg_rsp_rdata <= rsp_rdata;
            drn_valid <= pop_valid;
            drn_last <= pop_valid & pop_last;
            drn_avail <= avail;
            if (pop_valid)
                drn_data <= pop_data;
        end
    end

    // chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
