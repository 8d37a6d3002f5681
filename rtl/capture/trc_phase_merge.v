// Merge of the eight phase candidate lists into MERGE_WIDTH slots.
// Phase p's candidates start at the slot offset given by the clipped counts of
// the phases before it, so the slots hold the first transitions of the cycle
// by phase and then channel. Offsets saturate at MERGE_WIDTH, which keeps any
// later phase out of the slots.
module trc_phase_merge #(
    parameter MERGE_WIDTH = 8
) (
    input  wire [8*MERGE_WIDTH*8-1:0] candidate,
    input  wire [31:0]                taken,
    input  wire [55:0]                phase_total,
    output reg  [MERGE_WIDTH*11-1:0]  slot,
    output wire [3:0]                 kept,
    output wire [9:0]                 total
);

    localparam [6:0] WIDTH = MERGE_WIDTH[6:0];

    wire [6:0] count [0:7];
    wire [6:0] offset [0:7];

    genvar phase;
    generate
        for (phase = 0; phase < 8; phase = phase + 1) begin : g_count
            assign count[phase] = {3'd0, taken[4*phase +: 4]};
        end
    endgenerate

    // prefix sums of the clipped phase counts
    wire [6:0] sum_01 = count[0] + count[1];
    wire [6:0] sum_23 = count[2] + count[3];
    wire [6:0] sum_45 = count[4] + count[5];
    wire [6:0] sum_67 = count[6] + count[7];
    wire [6:0] sum_0_2 = sum_01 + count[2];
    wire [6:0] sum_0_3 = sum_01 + sum_23;
    wire [6:0] sum_0_4 = sum_0_3 + count[4];
    wire [6:0] sum_0_5 = sum_0_3 + sum_45;
    wire [6:0] sum_0_6 = sum_0_5 + count[6];
    wire [6:0] sum_0_7 = sum_0_5 + sum_67;

    assign offset[0] = 7'd0;
    assign offset[1] = count[0];
    assign offset[2] = (sum_01 > WIDTH) ? WIDTH : sum_01;
    assign offset[3] = (sum_0_2 > WIDTH) ? WIDTH : sum_0_2;
    assign offset[4] = (sum_0_3 > WIDTH) ? WIDTH : sum_0_3;
    assign offset[5] = (sum_0_4 > WIDTH) ? WIDTH : sum_0_4;
    assign offset[6] = (sum_0_5 > WIDTH) ? WIDTH : sum_0_5;
    assign offset[7] = (sum_0_6 > WIDTH) ? WIDTH : sum_0_6;

    assign kept = (sum_0_7 > WIDTH) ? MERGE_WIDTH[3:0] : sum_0_7[3:0];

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
                    if (index < taken[4*source +: 4] && offset[source] == target[6:0] - index[6:0]) begin
                        slot[11*target +: 11] = slot[11*target +: 11]
                            | {candidate[8*(MERGE_WIDTH*source+index)+2 +: 6], source[2:0],
                               candidate[8*(MERGE_WIDTH*source+index) +: 2]};
                    end
                end
            end
        end
    end

endmodule
