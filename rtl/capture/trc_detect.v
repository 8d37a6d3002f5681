// Transition and glitch detection for 64 channels of eight phases.
// Each channel keeps its last level and the phase steps from its last
// transition to phase 0 of the current cycle (saturating at 255). A
// transition's width is the distance back to the previous transition, so it
// is a glitch when a transition lies fewer than GLITCH_WIDTH steps behind it.
module trc_detect (
    input  wire         clk,
    input  wire         rst,
    input  wire [511:0] word,
    input  wire [511:0] glitch_width,
    output wire [63:0]  level,
    output wire [511:0] glitch
);

    genvar channel;
    genvar phase;
    genvar step;
    generate
        for (channel = 0; channel < 64; channel = channel + 1) begin : g_channel
            reg        last_level;
            reg  [7:0] distance;
            wire [7:0] w = word[8*channel +: 8];
            wire [7:0] width = glitch_width[8*channel +: 8];
            wire [7:0] change = w ^ {w[6:0], last_level};

            assign level[channel] = last_level;

            // width limit against the steps back to the previous cycles
            // With width 8u + v and distance 8k + r, the first transition at
            // phase p is a glitch when u - k is 2 or more, or 1 and
            // 8 + v > r + p, or 0 and v > r + p. Splitting the comparison
            // keeps an 8-bit subtraction off this path.
            wire [5:0] high_gap = {1'b0, width[7:3]} - {1'b0, distance[7:3]};
            wire [3:0] low_gap = {1'b0, width[2:0]} - {1'b0, distance[2:0]};
            wire       gap_far = ~high_gap[5] & (high_gap[4:1] != 4'd0);
            wire       gap_one = high_gap == 6'd1;
            wire       gap_zero = high_gap == 6'd0;

            // widths 1 to 7 inside the cycle
            wire [7:1] short;
            for (phase = 1; phase < 8; phase = phase + 1) begin : g_short
                assign short[phase] = (width > phase);
            end

            for (phase = 0; phase < 8; phase = phase + 1) begin : g_phase
                localparam [3:0] STEPS = phase;
                localparam [3:0] STEPS_LESS_EIGHT = phase + 8;
                wire low_over = $signed(low_gap) > $signed(STEPS);
                wire low_over_eight = $signed(low_gap) > $signed(STEPS_LESS_EIGHT);
                wire first_short = gap_far | (gap_one & low_over_eight) | (gap_zero & low_over);
                wire [7:0] near;
                assign near[0] = 1'b0;
                for (step = 1; step < 8; step = step + 1) begin : g_step
                    if (step <= phase) begin : g_in
                        assign near[step] = change[phase-step] & short[step];
                    end else begin : g_out
                        assign near[step] = 1'b0;
                    end
                end
                assign glitch[8*channel+phase] = change[phase] & (first_short | (|near));
            end

            // steps from the last transition to the next cycle
            reg [3:0] after_last;
            integer p;
            always @* begin
                after_last = 4'd0;
                for (p = 0; p < 8; p = p + 1) begin
                    if (change[p]) begin
                        after_last = 4'd8 - p[3:0];
                    end
                end
            end

            // next distance, saturating at 255
            wire [7:0] distance_next = (|change) ? {4'd0, after_last}
                                     : (distance[7:3] == 5'd31) ? 8'd255
                                     : {distance[7:3] + 5'd1, distance[2:0]};

            // The reset is the last gate of each input, because the reset net
            // is the latest arrival here.
            always @(posedge clk) begin
                last_level <= w[7] & ~rst;
                distance <= distance_next | {8{rst}};
            end
        end
    endgenerate

endmodule
