// Increment by one with the carries from a Sklansky prefix AND.
module trc_increment #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] value,
    output wire [WIDTH-1:0] sum,
    output wire             all_ones
);

    localparam integer LEVELS = $clog2(WIDTH);

    wire [WIDTH-1:0] level [0:LEVELS];

    assign level[0] = value;

    genvar step;
    genvar index;
    generate
        for (step = 0; step < LEVELS; step = step + 1) begin : g_step
            for (index = 0; index < WIDTH; index = index + 1) begin : g_index
                if (((index >> step) & 1) == 1) begin : g_and
                    localparam integer LOW = ((index >> step) << step) - 1;
                    assign level[step+1][index] = level[step][index] & level[step][LOW];
                end else begin : g_pass
                    assign level[step+1][index] = level[step][index];
                end
            end
        end
    endgenerate

    assign sum = value ^ {level[LEVELS][WIDTH-2:0], 1'b1};
    assign all_ones = level[LEVELS][WIDTH-1];

endmodule
