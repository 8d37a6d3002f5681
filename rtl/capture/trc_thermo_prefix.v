// Inclusive prefix sums of eight thermometer counts, saturating at 8, in
// three Sklansky levels: at level l every item in the upper half of a block of
// 2^(l+1) adds the sum that ends the lower half.
module trc_thermo_prefix (
    input  wire [63:0] item,
    output wire [63:0] sum
);

    wire [63:0] level [0:3];

    assign level[0] = item;

    genvar step;
    genvar index;
    generate
        for (step = 0; step < 3; step = step + 1) begin : g_step
            for (index = 0; index < 8; index = index + 1) begin : g_index
                if (((index >> step) & 1) == 1) begin : g_add
                    localparam integer LOW = ((index >> step) << step) - 1;
                    trc_thermo_add u_add (
                        .a   (level[step][8*LOW +: 8]),
                        .b   (level[step][8*index +: 8]),
                        .sum (level[step+1][8*index +: 8])
                    );
                end else begin : g_pass
                    assign level[step+1][8*index +: 8] = level[step][8*index +: 8];
                end
            end
        end
    endgenerate

    assign sum = level[3];

endmodule
