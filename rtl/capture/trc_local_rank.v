// Rank of every bit of a 64-bit vector among the set bits below it, in
// thermometer code saturating at 8, from the group bases of trc_group_base and
// a prefix count within_group each group of eight.
module trc_local_rank (
    input  wire [63:0]  bits,
    input  wire [63:0]  base,
    output wire [511:0] below
);

    genvar group;
    genvar position;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            wire [63:0] single;
            // the sum of the whole group ranks nothing
            /* verilator lint_off UNUSEDSIGNAL */
            wire [63:0] within_group;
            /* verilator lint_on UNUSEDSIGNAL */
            for (position = 0; position < 8; position = position + 1) begin : g_bit
                assign single[8*position +: 8] = {7'd0, bits[8*group+position]};
            end

            trc_thermo_prefix u_inside (
                .item (single),
                .sum  (within_group)
            );

            for (position = 0; position < 8; position = position + 1) begin : g_rank
                if (position == 0) begin : g_first
                    assign below[8*(8*group) +: 8] = base[8*group +: 8];
                end else begin : g_later
                    trc_thermo_add u_add (
                        .a   (base[8*group +: 8]),
                        .b   (within_group[8*(position-1) +: 8]),
                        .sum (below[8*(8*group+position) +: 8])
                    );
                end
            end
        end
    endgenerate

endmodule
