// Compaction of one phase's 64 transition flags into MERGE_WIDTH candidates.
// Candidate i is the transition of rank i, so candidates keep channel order.
// The group bases come from the stage before, which leaves the prefix count
// inside each group of eight, the selection and the encoding to this stage.
module trc_phase_compact #(
    parameter MERGE_WIDTH = 8
) (
    input  wire [63:0]              hit,
    input  wire [63:0]              level,
    input  wire [63:0]              glitch,
    input  wire [63:0]              base,
    output reg  [MERGE_WIDTH*8-1:0] candidate
);

    wire [511:0] below;

    trc_local_rank u_rank (
        .bits  (hit),
        .base  (base),
        .below (below)
    );

    // rank equal to i, from the thermometer code
    wire [8*64-1:0] at_rank;

    genvar channel;
    generate
        for (channel = 0; channel < 64; channel = channel + 1) begin : g_channel
            wire [8:0] at_least = {below[8*channel +: 8], 1'b1};
            assign at_rank[8*channel +: 8] = at_least[7:0] & ~at_least[8:1] & {8{hit[channel]}};
        end
    endgenerate

    // candidate i: {channel, level, glitch} of the transition of rank i
    integer slot;
    integer source;
    always @* begin
        candidate = {MERGE_WIDTH*8{1'b0}};
        for (slot = 0; slot < MERGE_WIDTH; slot = slot + 1) begin
            for (source = 0; source < 64; source = source + 1) begin
                if (at_rank[8*source + slot]) begin
                    candidate[8*slot +: 8] = candidate[8*slot +: 8] | {source[5:0], level[source], glitch[source]};
                end
            end
        end
    end

endmodule
