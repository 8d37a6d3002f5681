// Front of the capture partition: detectors, merge network and idle marks.
// Samples are checked for transitions and glitches, each phase's transitions
// are compacted to MERGE_WIDTH candidates, and the phases are merged into
// slots in (phase, channel) order. At most one idle mark follows them. A group
// leaves every cycle, five cycles after its samples are at in_data.
module trc_capture_front #(
    parameter MERGE_WIDTH = 8
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire [511:0]              in_data,
    input  wire                      in_sync,
    input  wire                      cfg_enable,
    input  wire [15:0]               cfg_idle_interval,
    input  wire [511:0]              cfg_glitch_width,
    output reg  [3:0]                mrg_count,
    output reg  [MERGE_WIDTH*32-1:0] mrg_rec,
    output reg  [44:0]               mrg_time,
    output reg                       mrg_sync,
    output reg                       mrg_enabled,
    output reg  [9:0]                mrg_drop_inc,
    output reg                       mrg_mark
);

    localparam [44:0] LATENCY = 45'd5;

    genvar phase;
    genvar channel;
    genvar s;

    // stage 1: detection
    wire [63:0]  level_before;
    wire [511:0] glitch;

    trc_detect u_detect (
        .clk          (clk),
        .rst          (rst),
        .word         (in_data),
        .glitch_width (cfg_glitch_width),
        .level        (level_before),
        .glitch       (glitch)
    );

    // group bases of each phase's transitions
    wire [511:0] base;
    wire [511:0] hit_all;
    wire [63:0]  all_count;
    wire [255:0] group_count;

    generate
        for (phase = 0; phase < 8; phase = phase + 1) begin : g_count
            wire [63:0] hit;
            for (channel = 0; channel < 64; channel = channel + 1) begin : g_channel
                if (phase == 0) begin : g_first
                    assign hit[channel] = in_data[8*channel] ^ level_before[channel];
                end else begin : g_later
                    assign hit[channel] = in_data[8*channel + phase] ^ in_data[8*channel + phase - 1];
                end
            end

            for (channel = 0; channel < 64; channel = channel + 1) begin : g_hit
                assign hit_all[8*channel + phase] = hit[channel];
            end

            trc_group_base u_base (
                .bits  (hit),
                .base  (base[64*phase +: 64]),
                .all   (all_count[8*phase +: 8]),
                .count (group_count[32*phase +: 32])
            );
        end
    endgenerate

    reg [511:0] s1_hit;
    reg [63:0]  s1_level;
    reg [511:0] s1_glitch;
    reg [511:0] s1_base;
    reg [63:0]  s1_all_count;
    reg [255:0] s1_group_count;
    reg         s1_sync;
    reg         s1_enable;

    always @(posedge clk) begin
        s1_hit <= hit_all;
        s1_level <= level_before;
        s1_glitch <= glitch;
        s1_base <= base;
        s1_all_count <= all_count;
        s1_group_count <= group_count;
    end

    // stage 2: compaction per phase
    wire [8*MERGE_WIDTH*8-1:0] candidate;
    wire [55:0]                phase_total;
    wire [63:0]                last_level;

    generate
        for (phase = 0; phase < 8; phase = phase + 1) begin : g_phase
            wire [63:0] hit;
            wire [63:0] level;
            wire [63:0] flag;
            for (channel = 0; channel < 64; channel = channel + 1) begin : g_channel
                assign hit[channel] = s1_hit[8*channel + phase];
                assign level[channel] = s1_level[channel] ^ (^s1_hit[8*channel +: phase+1]);
                assign flag[channel] = s1_glitch[8*channel + phase];
            end

            trc_phase_compact #(
                .MERGE_WIDTH (MERGE_WIDTH)
            ) u_compact (
                .hit       (hit),
                .level     (level),
                .glitch    (flag),
                .base      (s1_base[64*phase +: 64]),
                .candidate (candidate[8*MERGE_WIDTH*phase +: 8*MERGE_WIDTH])
            );

            // exact count for the drop counter
            wire [31:0] count = s1_group_count[32*phase +: 32];
            wire [4:0]  sum_01 = {1'b0, count[3:0]} + {1'b0, count[7:4]};
            wire [4:0]  sum_23 = {1'b0, count[11:8]} + {1'b0, count[15:12]};
            wire [4:0]  sum_45 = {1'b0, count[19:16]} + {1'b0, count[23:20]};
            wire [4:0]  sum_67 = {1'b0, count[27:24]} + {1'b0, count[31:28]};
            wire [5:0]  sum_0_3 = {1'b0, sum_01} + {1'b0, sum_23};
            wire [5:0]  sum_4_7 = {1'b0, sum_45} + {1'b0, sum_67};
            assign phase_total[7*phase +: 7] = {1'b0, sum_0_3} + {1'b0, sum_4_7};
        end
        for (channel = 0; channel < 64; channel = channel + 1) begin : g_last
            assign last_level[channel] = s1_level[channel] ^ (^s1_hit[8*channel +: 8]);
        end
    endgenerate

    // slot offsets from the phase counts clipped at MERGE_WIDTH
    localparam [7:0] CLIP = ~(8'hFF << MERGE_WIDTH);

    wire [63:0] clipped;
    wire [63:0] running;

    generate
        for (phase = 0; phase < 8; phase = phase + 1) begin : g_clip
            assign clipped[8*phase +: 8] = s1_all_count[8*phase +: 8] & CLIP;
        end
    endgenerate

    trc_thermo_prefix u_offset (
        .item (clipped),
        .sum  (running)
    );

    wire [7:0] kept_all = running[63:56] & CLIP;
    wire [3:0] kept = {kept_all[7], kept_all[3] & ~kept_all[7], (kept_all[1] & ~kept_all[3]) | (kept_all[5] & ~kept_all[7]),
                       (kept_all[0] & ~kept_all[1]) | (kept_all[2] & ~kept_all[3]) | (kept_all[4] & ~kept_all[5])
                       | (kept_all[6] & ~kept_all[7])};

    reg [8*MERGE_WIDTH*8-1:0] s2_candidate;
    reg [63:0]                s2_clipped;
    reg [63:0]                s2_offset;
    reg [3:0]                 s2_kept;
    reg [55:0]                s2_phase_total;
    reg [63:0]                s2_last_level;
    reg                       s2_sync;
    reg                       s2_enable;

    always @(posedge clk) begin
        s2_candidate <= candidate;
        s2_clipped <= clipped;
        s2_offset <= {running[55:0], 8'd0};
        s2_kept <= kept;
        s2_phase_total <= phase_total;
        s2_last_level <= last_level;
    end

    // stage 3: merge of the phases
    wire [MERGE_WIDTH*11-1:0] slot;
    wire [9:0]                total;

    trc_phase_merge #(
        .MERGE_WIDTH (MERGE_WIDTH)
    ) u_merge (
        .candidate   (s2_candidate),
        .clipped     (s2_clipped),
        .offset      (s2_offset),
        .phase_total (s2_phase_total),
        .slot        (slot),
        .total       (total)
    );

    reg [MERGE_WIDTH*11-1:0] s3_slot;
    reg [3:0]                s3_kept;
    reg [9:0]                s3_total;
    reg [63:0]               s3_last_level;
    reg                      s3_sync;
    reg                      s3_enable;

    always @(posedge clk) begin
        s3_slot <= slot;
        s3_kept <= s2_kept;
        s3_total <= total;
        s3_last_level <= s2_last_level;
    end

    // stage 4: idle marks
    wire [MERGE_WIDTH*6-1:0] slot_channel;
    wire [3:0]               written;
    wire                     mark_valid;
    wire [5:0]               mark_channel;
    wire [63:0]              marked;

    generate
        for (s = 0; s < MERGE_WIDTH; s = s + 1) begin : g_slot_channel
            assign slot_channel[6*s +: 6] = s3_slot[11*s+5 +: 6];
        end
    endgenerate

    trc_idle_marks #(
        .MERGE_WIDTH (MERGE_WIDTH)
    ) u_marks (
        .clk          (clk),
        .rst          (rst),
        .enable       (s3_enable),
        .enable_next  (s2_enable),
        .interval     (cfg_idle_interval),
        .slot_channel (slot_channel),
        .kept         (s3_kept),
        .written      (written),
        .mark_valid   (mark_valid),
        .mark_channel (mark_channel),
        .marked       (marked)
    );

    reg [MERGE_WIDTH*11-1:0] s4_slot;
    reg [3:0]                s4_written;
    reg                      s4_mark_valid;
    reg [5:0]                s4_mark_channel;
    reg                      s4_mark_level;
    reg [9:0]                s4_total;
    reg                      s4_sync;
    reg                      s4_enable;

    always @(posedge clk) begin
        s4_slot <= s3_slot;
        s4_written <= written;
        s4_mark_valid <= mark_valid;
        s4_mark_channel <= mark_channel;
        s4_mark_level <= |(marked & s3_last_level);
        s4_total <= s3_total;
    end

    // control pipeline
    always @(posedge clk) begin
        if (rst) begin
            s1_sync <= 1'b0;
            s1_enable <= 1'b0;
            s2_sync <= 1'b0;
            s2_enable <= 1'b0;
            s3_sync <= 1'b0;
            s3_enable <= 1'b0;
            s4_sync <= 1'b0;
            s4_enable <= 1'b0;
        end else begin
            s1_sync <= in_sync;
            s1_enable <= cfg_enable;
            s2_sync <= s1_sync;
            s2_enable <= s1_enable;
            s3_sync <= s2_sync;
            s3_enable <= s2_enable;
            s4_sync <= s3_sync;
            s4_enable <= s3_enable;
        end
    end

    // stage 5: records and local time
    // The time counter runs at the outputs, so it resets LATENCY cycles behind
    // zero: the samples at in_data in the first cycle out of reset read T = 0.
    wire [44:0] time_up;

    /* verilator lint_off PINCONNECTEMPTY */
    trc_increment #(
        .WIDTH (45)
    ) u_time (
        .value    (mrg_time),
        .sum      (time_up),
        .all_ones ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire [44:0] time_next = s4_sync ? 45'd0 : time_up;
    wire [19:0] cycle = time_next[19:0];

    // transitions first, then the mark
    reg [MERGE_WIDTH*32-1:0] record;
    integer target;
    always @* begin
        for (target = 0; target < MERGE_WIDTH; target = target + 1) begin
            if (target < s4_written) begin
                record[32*target +: 32] = {1'b0, s4_slot[11*target+5 +: 6], cycle, s4_slot[11*target +: 5]};
            end else begin
                record[32*target +: 32] = {1'b1, s4_mark_channel, cycle, 3'b000, s4_mark_level, 1'b0};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            mrg_time <= 45'd0 - LATENCY;
            mrg_sync <= 1'b0;
            mrg_enabled <= 1'b0;
            mrg_count <= 4'd0;
            mrg_drop_inc <= 10'd0;
            mrg_mark <= 1'b0;
        end else begin
            mrg_time <= time_next;
            mrg_sync <= s4_sync;
            mrg_enabled <= s4_enable;
            mrg_count <= s4_written + {3'd0, s4_mark_valid};
            mrg_drop_inc <= s4_enable ? s4_total - {6'd0, s4_written} : 10'd0;
            mrg_mark <= s4_mark_valid;
        end
    end

    always @(posedge clk) begin
        mrg_rec <= record;
    end

endmodule
