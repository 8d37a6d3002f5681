// Merge of the eight phase candidate lists into MERGE_WIDTH slots.
// Phase p's candidates start at the slot offset given by the clipped counts of
// the phases before it, so the slots hold the first transitions of the cycle
// by phase and then channel. Counts and offsets come in thermometer code from
// the stage before, so a slot only decodes offsets and selects.
module trc_phase_merge #(
    parameter MERGE_WIDTH = 8
) (
    input  wire [8*MERGE_WIDTH*8-1:0] candidate,
    input  wire [63:0]                clipped,
    input  wire [63:0]                offset,
    input  wire [55:0]                phase_total,
    output reg  [MERGE_WIDTH*11-1:0]  slot,
    output wire [9:0]                 total
);

    // offset of each phase equal to b, for b below MERGE_WIDTH
    wire [63:0] offset_at;

    genvar phase;
    genvar value;
    generate
        for (phase = 0; phase < 8; phase = phase + 1) begin : g_offset
            wire [8:0] at_least = {offset[8*phase +: 8], 1'b1};
            for (value = 0; value < 8; value = value + 1) begin : g_value
                assign offset_at[8*phase + value] = at_least[value] & ~at_least[value+1];
            end
        end
    endgenerate

    // exact transition count for the drop counter
    wire [7:0] total_01 = {1'b0, phase_total[6:0]} + {1'b0, phase_total[13:7]};
    wire [7:0] total_23 = {1'b0, phase_total[20:14]} + {1'b0, phase_total[27:21]};
    wire [7:0] total_45 = {1'b0, phase_total[34:28]} + {1'b0, phase_total[41:35]};
    wire [7:0] total_67 = {1'b0, phase_total[48:42]} + {1'b0, phase_total[55:49]};
    wire [8:0] total_0_3 = {1'b0, total_01} + {1'b0, total_23};
    wire [8:0] total_4_7 = {1'b0, total_45} + {1'b0, total_67};

    assign total = {1'b0, total_0_3} + {1'b0, total_4_7};

    // slot s takes candidate i of the phase whose offset is s - i
    integer target;
    integer source;
    integer index;
    always @* begin
        slot = {MERGE_WIDTH*11{1'b0}};
        for (target = 0; target < MERGE_WIDTH; target = target + 1) begin
            for (source = 0; source < 8; source = source + 1) begin
                for (index = 0; index <= target; index = index + 1) begin
                    if (clipped[8*source + index] && offset_at[8*source + target - index]) begin
                        slot[11*target +: 11] = slot[11*target +: 11]
                            | {candidate[8*(MERGE_WIDTH*source+index)+2 +: 6], source[2:0],
                               candidate[8*(MERGE_WIDTH*source+index) +: 2]};
                    end
                end
            end
        end
    end

endmodule
