// Lowest set bit of a 64-bit vector, one-hot, from a Sklansky prefix OR.
module trc_first_set (
    input  wire [63:0] bits,
    output wire [63:0] first,
    output wire        any
);

    wire [63:0] level [0:6];

    assign level[0] = bits;

    genvar step;
    genvar index;
    generate
        for (step = 0; step < 6; step = step + 1) begin : g_step
            for (index = 0; index < 64; index = index + 1) begin : g_index
                if (((index >> step) & 1) == 1) begin : g_or
                    localparam integer LOW = ((index >> step) << step) - 1;
                    assign level[step+1][index] = level[step][index] | level[step][LOW];
                end else begin : g_pass
                    assign level[step+1][index] = level[step][index];
                end
            end
        end
    endgenerate

    assign first = bits & ~{level[6][62:0], 1'b0};
    assign any = level[6][63];

endmodule
