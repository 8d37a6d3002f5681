// Latch-based clock gate for multiclock proofs
module trc_clock_gate (
    input clk,
    input enable,
    input test_enable,
    output gated_clk
);

    reg enable_latch;

    always @(*)
        if (!clk)
            enable_latch = enable | test_enable;

    assign gated_clk = clk & enable_latch;

endmodule
