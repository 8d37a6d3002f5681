// Packs each merge group into 256-bit lines of eight 32-bit slots and inserts time records.
// The first stage works out word counts, time records, drops and flushes for the group; the second
// places the words after the carried ones, writes a full or flushed line and keeps up to seven words.
// Every line is tagged for the bank controller: "first" starts a bank (slot 0 is a time record) and
// "handover" closes it. A dropped line comes back as drop_event, and the next line started is then first.
module trc_packer #(
    parameter MERGE_WIDTH = 8
) (
    input clk,
    input rst,
    input scan_en,

    input [3:0] mrg_count,
    input [MERGE_WIDTH*32-1:0] mrg_rec,
    input [25:0] mrg_time_high,
    input mrg_sync,
    input mrg_enabled,
    input mrg_mark,

    input [15:0] cfg_idle_timeout,

    input spare_empty,
    input drop_event,
    input [1:0] drop_epoch,

    output reg line_valid,
    output reg line_close,
    output reg line_first,
    output reg line_handover,
    output reg [1:0] line_epoch,
    output [255:0] line_data,

    output reg [1:0] rec_drop,
    output reg mark_written
);

    localparam [31:0] EMPTY_WORD = 32'hFFFF_FFFF;

    // group state
    reg [2:0] carry_count;
    reg [7:0] line_index;
    reg open_first;
    reg [1:0] open_epoch;
    reg next_first;
    reg [1:0] epoch;
    reg sync_pending;
    reg enable_pending;
    reg dropped_pending;
    reg epoch_flagged;
    reg prev_enabled;
    reg [15:0] idle_count;

    // group decode
    wire has_rec = mrg_count != 4'd0;
    wire enable_rise = mrg_enabled & ~prev_enabled;
    wire enable_fall = ~mrg_enabled & prev_enabled;
    wire sync_want = sync_pending | mrg_sync;
    wire enable_want = enable_pending | enable_rise;
    // A drop from an older epoch was built before the latest first line. When that line already carries
    // the dropped-line flag it covers the drop, and flagging again would mark a later bank with no loss.
    wire force_first = drop_event & (drop_epoch == epoch);
    wire drop_unflagged = force_first | (drop_event & ~epoch_flagged);
    wire dropped_want = dropped_pending | drop_unflagged;
    wire first_want = next_first | force_first;
    wire carry_empty = carry_count == 3'd0;

    // line that occupies slots 0..7 of this group
    wire a_start = carry_empty & has_rec;
    wire a_first = a_start & first_want;
    wire cur_first = carry_empty ? a_first : open_first;
    wire [7:0] cur_index = (carry_empty & first_want) ? 8'd0 : line_index;
    wire cur_last = cur_index == 8'd255;

    // word counts
    wire lead_time = has_rec & (sync_want | enable_want | (carry_empty & first_want));
    wire [4:0] count_lead = {2'b00, carry_count} + {1'b0, mrg_count} + {4'b0000, lead_time};
    wire b_start = count_lead > 5'd8;
    wire b_first = cur_last | (~carry_empty & first_want);
    wire bank_time = b_start & b_first;
    wire [4:0] count_raw = count_lead + {4'b0000, bank_time};
    wire over = count_raw[4];
    wire [1:0] drop_now = over ? {count_raw[0], ~count_raw[0]} : 2'd0;
    wire [3:0] kept = mrg_count - {2'b00, drop_now};
    wire close_full = count_raw[4] | count_raw[3];

    // flushes and hand-over requests
    // The bank controller sees a hand-over two cycles after it is decided here, and until then it
    // reports the bank that the hand-over closes as the one being written. A hand-over or close
    // token still in the second stage or the line register therefore means the spare is not empty.
    reg [15:0] idle_next;
    wire handover_pending;
    wire spare_free = spare_empty & ~handover_pending;
    wire idle_fire = ~has_rec & (cfg_idle_timeout != 16'd0) &
                     (({1'b0, idle_count} + 17'd1) >= {1'b0, cfg_idle_timeout});
    wire stop_flush = enable_fall & ~carry_empty;
    wire idle_flush = idle_fire & ~carry_empty & ~enable_fall;
    wire flush = stop_flush | idle_flush;
    wire flush_handover = stop_flush | (idle_flush & spare_free);
    wire close_token = carry_empty & ~first_want & (enable_fall | (idle_fire & spare_free));
    wire close_line = close_full | flush;

    // epochs
    wire first_started = a_first | bank_time;
    wire [1:0] epoch_next = epoch + {1'b0, first_started};
    wire [1:0] cur_epoch = carry_empty ? epoch_next : open_epoch;

    // time records
    wire [31:0] time_lead = {1'b1, mrg_time_high, 3'b001, sync_want, a_first & dropped_want};
    wire [31:0] time_bank = {1'b1, mrg_time_high, 3'b001, 1'b0, dropped_want};

    always @(*) begin
        if (has_rec)
            idle_next = 16'd0;
        else if (idle_count == 16'hFFFF)
            idle_next = idle_count;
        else
            idle_next = idle_count + 16'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            carry_count <= 3'd0;
            line_index <= 8'd0;
            open_first <= 1'b0;
            open_epoch <= 2'd0;
            next_first <= 1'b1;
            epoch <= 2'd0;
            sync_pending <= 1'b0;
            enable_pending <= 1'b0;
            dropped_pending <= 1'b0;
            epoch_flagged <= 1'b0;
            prev_enabled <= 1'b0;
            idle_count <= 16'd0;
        end else begin
            prev_enabled <= mrg_enabled;
            idle_count <= idle_next;
            sync_pending <= sync_want & ~lead_time;
            enable_pending <= enable_want & ~lead_time;
            dropped_pending <= dropped_want & ~(a_first | bank_time);
            if (first_started)
                epoch_flagged <= dropped_want;
            epoch <= epoch_next;

            if (flush)
                carry_count <= 3'd0;
            else if (over)
                carry_count <= 3'd7;
            else
                carry_count <= count_raw[2:0];

            if (close_line & b_start) begin
                line_index <= b_first ? 8'd0 : cur_index + 8'd1;
                open_first <= b_first;
                open_epoch <= epoch_next;
                next_first <= 1'b0;
            end else if (close_line) begin
                line_index <= cur_index + 8'd1;
                next_first <= cur_last | flush_handover | (~carry_empty & first_want);
            end else if (a_start) begin
                line_index <= cur_index;
                open_first <= a_first;
                open_epoch <= epoch_next;
                next_first <= 1'b0;
            end else begin
                next_first <= first_want | close_token;
            end
        end
    end

    // second stage inputs
    reg p2_close;
    reg p2_token;
    reg p2_first;
    reg p2_handover;
    reg [1:0] p2_epoch;
    reg p2_shift;
    reg [2:0] p2_count;
    reg p2_lead;
    reg p2_bank;
    reg [MERGE_WIDTH-1:0] p2_keep;
    reg [31:0] p2_time_lead;
    reg [31:0] p2_time_bank;
    reg [MERGE_WIDTH*32-1:0] p2_rec;

    integer j;

    always @(posedge clk) begin
        if (rst) begin
            p2_close <= 1'b0;
            p2_token <= 1'b0;
            p2_count <= 3'd0;
            p2_lead <= 1'b0;
            p2_bank <= 1'b0;
            p2_keep <= {MERGE_WIDTH{1'b0}};
            rec_drop <= 2'd0;
            mark_written <= 1'b0;
        end else begin
            p2_close <= close_line;
            p2_token <= close_token;
            p2_count <= carry_count;
            p2_lead <= lead_time;
            p2_bank <= bank_time;
            for (j = 0; j < MERGE_WIDTH; j = j + 1)
                p2_keep[j] <= kept > j[3:0];
            rec_drop <= drop_now;
            // the mark is the group's last record, so any drop at the limit takes it
            mark_written <= mrg_mark & ~over;
        end
    end

    always @(posedge clk) begin
        p2_first <= cur_first;
        p2_handover <= cur_last | flush_handover;
        p2_epoch <= cur_epoch;
        p2_shift <= b_start;
        p2_time_lead <= time_lead;
        p2_time_bank <= time_bank;
    end

    // records are held only in groups that carry some
    wire rec_clk;

    trc_clock_gate u_rec_gate (
        .clk(clk),
        .enable(has_rec),
        .test_enable(scan_en),
        .gated_clk(rec_clk)
    );

    always @(posedge rec_clk) begin
        p2_rec <= mrg_rec;
    end

    // word placement
    reg [7*32-1:0] carry_words;
    wire [15*32-1:0] slot_words;
    wire [31:0] rec_word [0:7];

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_rec
            if (r < MERGE_WIDTH) begin : g_used
                assign rec_word[r] = p2_keep[r] ? p2_rec[32*r +: 32] : EMPTY_WORD;
            end else begin : g_unused
                assign rec_word[r] = EMPTY_WORD;
            end
        end
    endgenerate

    genvar p;
    generate
        for (p = 0; p < 15; p = p + 1) begin : g_slot
            localparam [4:0] POSITION = p;
            wire late = p2_bank & (POSITION > 5'd8);
            wire [4:0] rec_index = POSITION - {2'b00, p2_count} - {4'b0000, p2_lead} - {4'b0000, late};
            wire [31:0] rec_pick = (rec_index < 5'd8) ? rec_word[rec_index[2:0]] : EMPTY_WORD;
            wire [31:0] time_pick = (p2_lead & (POSITION == {2'b00, p2_count})) ? p2_time_lead :
                                    (p2_bank & (POSITION == 5'd8)) ? p2_time_bank :
                                    rec_pick;
            if (p < 7) begin : g_carry
                assign slot_words[32*p +: 32] = (POSITION < {2'b00, p2_count}) ? carry_words[32*p +: 32] : time_pick;
            end else begin : g_new
                assign slot_words[32*p +: 32] = time_pick;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (p2_shift)
            carry_words <= slot_words[8*32 +: 7*32];
        else
            carry_words <= slot_words[0 +: 7*32];
    end

    // line tokens
    always @(posedge clk) begin
        if (rst) begin
            line_valid <= 1'b0;
            line_close <= 1'b0;
        end else begin
            line_valid <= p2_close;
            line_close <= p2_token;
        end
    end

    always @(posedge clk) begin
        line_first <= p2_first;
        line_handover <= p2_handover;
        line_epoch <= p2_epoch;
    end

    assign handover_pending = (p2_close & p2_handover) | p2_token | (line_valid & line_handover) | line_close;

    wire line_clk;
    reg [255:0] line_words;

    trc_clock_gate u_line_gate (
        .clk(clk),
        .enable(p2_close),
        .test_enable(scan_en),
        .gated_clk(line_clk)
    );

    always @(posedge line_clk) begin
        line_words <= slot_words[0 +: 256];
    end

    assign line_data = line_words;

endmodule
