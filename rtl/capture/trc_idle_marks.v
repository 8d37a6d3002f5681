// Idle marks, forced marks and the per-channel idle counts.
// Marks fill the slots that transitions leave free, in ascending channel
// order. A mark due after MARK_WAIT cycles takes the last slot even from a
// transition, and only the lowest due channel is forced in a cycle. The
// counts, waits and requests close their loop inside this one stage.
module trc_idle_marks #(
    parameter MERGE_WIDTH = 8
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       enable,
    input  wire [15:0]                interval,
    input  wire [MERGE_WIDTH*6-1:0]   slot_channel,
    input  wire [3:0]                 kept,
    output wire [3:0]                 written,
    output wire [3:0]                 mark_count,
    output wire [63:0]                marked,
    output wire [191:0]               position
);

    localparam [3:0] WIDTH = MERGE_WIDTH[3:0];
    localparam [6:0] MARK_WAIT = 7'd64;

    reg  [15:0] count [0:63];
    reg  [6:0]  wait_time [0:63];
    reg  [63:0] request;

    // Ranks use the request register directly, because a disabled group has
    // no free slot and no forced mark; gating it with enable costs a deep
    // fan-out tree inside the loop.
    wire [63:0] active = request;
    wire [63:0] due;

    genvar channel;
    generate
        for (channel = 0; channel < 64; channel = channel + 1) begin : g_due
            assign due[channel] = wait_time[channel] >= MARK_WAIT;
        end
    endgenerate

    // forced mark: lowest due channel
    wire [63:0] overdue = active & due & {64{enable}};
    reg  [63:0] overdue_at_or_below;
    integer k;
    always @* begin
        overdue_at_or_below[0] = overdue[0];
        for (k = 1; k < 64; k = k + 1) begin
            overdue_at_or_below[k] = overdue_at_or_below[k-1] | overdue[k];
        end
    end

    wire        forced = |overdue;
    wire [63:0] forced_channel = overdue & ~{overdue_at_or_below[62:0], 1'b0};

    // slot budget
    wire [3:0] transitions = !enable ? 4'd0 : (forced && kept == WIDTH) ? WIDTH - 4'd1 : kept;
    wire [3:0] free = enable ? WIDTH - transitions : 4'd0;

    assign written = transitions;

    // request ranks
    wire [63:0]  request_base;
    wire [7:0]   requests;
    wire [511:0] below;

    // The binary group counts are not needed here.
    /* verilator lint_off PINCONNECTEMPTY */
    trc_group_base u_base (
        .bits  (active),
        .base  (request_base),
        .all   (requests),
        .count ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    trc_local_rank u_rank (
        .bits  (active),
        .base  (request_base),
        .below (below)
    );

    // marks written: the first free requesters, the last of them yielding
    // to the forced channel when that one ranks further out
    wire       has_free = free != 4'd0;
    wire [3:0] last_slot = has_free ? free - 4'd1 : 4'd0;
    reg  [7:0] free_mask;
    integer m;
    always @* begin
        for (m = 1; m <= 8; m = m + 1) begin
            free_mask[m-1] = free >= m[3:0];
        end
    end

    wire [7:0] taken = requests & free_mask;

    assign mark_count = {taken[7], taken[3] & ~taken[7], (taken[1] & ~taken[3]) | (taken[5] & ~taken[7]),
                         (taken[0] & ~taken[1]) | (taken[2] & ~taken[3]) | (taken[4] & ~taken[5]) | (taken[6] & ~taken[7])};

    generate
        for (channel = 0; channel < 64; channel = channel + 1) begin : g_mark
            wire [8:0] at_least = {below[8*channel +: 8], 1'b1};
            wire [6:0] r = below[8*channel +: 7];
            wire       in_budget = has_free & ~at_least[last_slot];
            wire       at_budget = has_free & at_least[last_slot] & ~at_least[free];
            wire [2:0] rank = {r[3], (r[1] & ~r[3]) | r[5], (r[0] & ~r[1]) | (r[2] & ~r[3]) | (r[4] & ~r[5]) | r[6]};
            assign marked[channel] = forced_channel[channel]
                                   | (active[channel] & (in_budget | (at_budget & (~forced | overdue_at_or_below[channel]))));
            assign position[3*channel +: 3] = (forced_channel[channel] & ~in_budget & ~at_budget) ? last_slot[2:0] : rank;
        end
    endgenerate

    // channels with a transition written
    reg [63:0] transition_written;
    integer s;
    always @* begin
        transition_written = 64'd0;
        for (s = 0; s < MERGE_WIDTH; s = s + 1) begin
            if (s < transitions) begin
                transition_written[slot_channel[6*s +: 6]] = 1'b1;
            end
        end
    end

    wire [63:0] restart = transition_written | marked;

    // idle counts, waits and requests
    wire        interval_off = interval == 16'd0;
    wire        interval_one = interval == 16'd1;
    wire [16:0] threshold = {1'b0, interval} - 17'd1;

    generate
        for (channel = 0; channel < 64; channel = channel + 1) begin : g_count
            wire reach = {1'b0, count[channel]} >= threshold;

            always @(posedge clk) begin
                if (rst || !enable) begin
                    count[channel] <= 16'd0;
                    wait_time[channel] <= 7'd0;
                    request[channel] <= 1'b0;
                end else begin
                    if (restart[channel]) begin
                        count[channel] <= 16'd1;
                    end else if (count[channel] != 16'hFFFF) begin
                        count[channel] <= count[channel] + 16'd1;
                    end
                    if (active[channel] && !restart[channel]) begin
                        if (!due[channel]) begin
                            wait_time[channel] <= wait_time[channel] + 7'd1;
                        end
                    end else begin
                        wait_time[channel] <= 7'd0;
                    end
                    request[channel] <= ~interval_off & (restart[channel] ? interval_one : reach);
                end
            end
        end
    endgenerate

endmodule
