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
            wire [8:0] margin = {1'b0, width} - {1'b0, distance};
            wire       margin_high = ~margin[8] & (margin[7:3] != 5'd0);

            // widths 1 to 7 inside the cycle
            wire [7:1] short;
            for (phase = 1; phase < 8; phase = phase + 1) begin : g_short
                assign short[phase] = (width > phase);
            end

            for (phase = 0; phase < 8; phase = phase + 1) begin : g_phase
                wire first_short = margin_high | (~margin[8] & (margin[2:0] > phase));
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

            always @(posedge clk) begin
                if (rst) begin
                    last_level <= 1'b0;
                    distance <= 8'd255;
                end else begin
                    last_level <= w[7];
                    if (|change) begin
                        distance <= {4'd0, after_last};
                    end else if (distance > 8'd247) begin
                        distance <= 8'd255;
                    end else begin
                        distance <= distance + 8'd8;
                    end
                end
            end
        end
    endgenerate

endmodule
