// Instance registers: control, idle settings, status, event counters and glitch widths.
// A request is decoded from the boundary register, writes take effect at the next edge, and the
// response (reads and writes alike, with the request's tag) is registered at that same edge.
module trc_cfg_regs (
    input clk,
    input rst,
    input scan_en,

    input req_valid,
    input req_write,
    input [9:0] req_addr,
    input [3:0] req_strb,
    input [31:0] req_wdata,
    input [3:0] req_tag,

    output reg rsp_valid,
    output reg [3:0] rsp_tag,
    output reg [31:0] rsp_rdata,

    output reg cfg_enable,
    output reg [15:0] cfg_idle_interval,
    output reg [15:0] cfg_idle_timeout,
    output [511:0] cfg_glitch_width,

    input [3:0] bank_state,
    input [9:0] drop_inc_merge,
    input [1:0] drop_inc_packer,
    input [3:0] mark_inc,
    input bank_inc,
    input line_drop_inc
);

    // address decode
    wire hit_ctrl = req_addr == 10'h000;
    wire hit_interval = req_addr == 10'h001;
    wire hit_timeout = req_addr == 10'h002;
    wire hit_status = req_addr == 10'h003;
    wire hit_drop = req_addr == 10'h004;
    wire hit_mark = req_addr == 10'h005;
    wire hit_bank = req_addr == 10'h006;
    wire hit_line_drop = req_addr == 10'h007;
    wire hit_glitch = req_addr[9:4] == 6'b000100;
    wire write = req_valid & req_write;

    // control and idle settings
    always @(posedge clk) begin
        if (rst) begin
            cfg_enable <= 1'b0;
            cfg_idle_interval <= 16'h1000;
            cfg_idle_timeout <= 16'h0100;
        end else begin
            if (write & hit_ctrl & req_strb[0])
                cfg_enable <= req_wdata[0];
            if (write & hit_interval & req_strb[0])
                cfg_idle_interval[7:0] <= req_wdata[7:0];
            if (write & hit_interval & req_strb[1])
                cfg_idle_interval[15:8] <= req_wdata[15:8];
            if (write & hit_timeout & req_strb[0])
                cfg_idle_timeout[7:0] <= req_wdata[7:0];
            if (write & hit_timeout & req_strb[1])
                cfg_idle_timeout[15:8] <= req_wdata[15:8];
        end
    end

    // event counters
    reg [10:0] drop_inc;
    wire [31:0] drop_count;
    wire [31:0] mark_count;
    wire [31:0] bank_count;
    wire [31:0] line_drop_count;

    always @(posedge clk) begin
        if (rst)
            drop_inc <= 11'd0;
        else
            drop_inc <= {1'b0, drop_inc_merge} + {9'd0, drop_inc_packer};
    end

    trc_sat_counter #(.INC_WIDTH(11)) u_drop_count (
        .clk(clk),
        .rst(rst),
        .clear(write & hit_drop),
        .inc(drop_inc),
        .count(drop_count)
    );

    trc_sat_counter #(.INC_WIDTH(4)) u_mark_count (
        .clk(clk),
        .rst(rst),
        .clear(write & hit_mark),
        .inc(mark_inc),
        .count(mark_count)
    );

    trc_sat_counter #(.INC_WIDTH(1)) u_bank_count (
        .clk(clk),
        .rst(rst),
        .clear(write & hit_bank),
        .inc(bank_inc),
        .count(bank_count)
    );

    trc_sat_counter #(.INC_WIDTH(1)) u_line_drop_count (
        .clk(clk),
        .rst(rst),
        .clear(write & hit_line_drop),
        .inc(line_drop_inc),
        .count(line_drop_count)
    );

    // LINE_LOST (STATUS bit 5, release 1.3): sticky, set in every cycle that drops a line (the cycle
    // whose drop LINE_DROP_COUNT counts), cleared by a STATUS write with bit 5 and byte strobe 0 at 1;
    // a drop in the cycle of the clear wins
    reg line_lost;
    wire line_lost_clear = write & hit_status & req_strb[0] & req_wdata[5];

    always @(posedge clk) begin
        if (rst)
            line_lost <= 1'b0;
        else
            line_lost <= line_drop_inc | (line_lost & ~line_lost_clear);
    end

    // glitch widths, one clock gate per word; reset runs through the gates
    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_glitch
            wire word_hit = hit_glitch & (req_addr[3:0] == w);
            wire word_clk;
            reg [31:0] width;
            integer b;

            trc_clock_gate u_gate (
                .clk(clk),
                .enable(rst | (write & word_hit)),
                .test_enable(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                for (b = 0; b < 4; b = b + 1) begin
                    if (rst)
                        width[8*b +: 8] <= 8'd0;
                    else if (req_strb[b])
                        width[8*b +: 8] <= req_wdata[8*b +: 8];
                end
            end

            assign cfg_glitch_width[32*w +: 32] = width;
        end
    endgenerate

    // read data
    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        if (hit_ctrl)
            read_word = {31'd0, cfg_enable};
        if (hit_interval)
            read_word = {16'd0, cfg_idle_interval};
        if (hit_timeout)
            read_word = {16'd0, cfg_idle_timeout};
        if (hit_status)
            read_word = {26'd0, line_lost, bank_state, cfg_enable};
        if (hit_drop)
            read_word = drop_count;
        if (hit_mark)
            read_word = mark_count;
        if (hit_bank)
            read_word = bank_count;
        if (hit_line_drop)
            read_word = line_drop_count;
        if (hit_glitch)
            read_word = cfg_glitch_width[32*req_addr[3:0] +: 32];
    end

    always @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
            rsp_tag <= 4'd0;
            rsp_rdata <= 32'd0;
        end else begin
            rsp_valid <= req_valid;
            rsp_tag <= req_tag;
            rsp_rdata <= (req_valid & ~req_write) ? read_word : 32'd0;
        end
    end

endmodule
