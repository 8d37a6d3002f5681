// Counts of a 64-bit vector by groups of eight, in thermometer code.
// Every group gets the saturated count of the set bits in the groups below it
// (its base), and the whole vector's count is given saturated and, by group,
// in binary.
module trc_group_base (
    input  wire [63:0] bits,
    output wire [63:0] base,
    output wire [7:0]  all,
    output wire [31:0] count
);

    wire [63:0] group_count;
    wire [63:0] running;

    genvar group;
    genvar position;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            wire [63:0] single;
            // only the full sum of the group is used
            /* verilator lint_off UNUSEDSIGNAL */
            wire [63:0] within_group;
            /* verilator lint_on UNUSEDSIGNAL */
            for (position = 0; position < 8; position = position + 1) begin : g_bit
                assign single[8*position +: 8] = {7'd0, bits[8*group+position]};
            end

            trc_thermo_prefix u_count (
                .item (single),
                .sum  (within_group)
            );

            wire [7:0] t = within_group[63:56];
            assign group_count[8*group +: 8] = t;
            assign count[4*group +: 4] = {t[7], t[3] & ~t[7], (t[1] & ~t[3]) | (t[5] & ~t[7]),
                                          (t[0] & ~t[1]) | (t[2] & ~t[3]) | (t[4] & ~t[5]) | (t[6] & ~t[7])};
        end
    endgenerate

    trc_thermo_prefix u_base (
        .item (group_count),
        .sum  (running)
    );

    assign base = {running[55:0], 8'd0};
    assign all = running[63:56];

endmodule
