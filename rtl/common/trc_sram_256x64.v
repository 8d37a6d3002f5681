// 256 x 64 single-port SRAM, one platform macro, clocked only in the cycles that access it
module trc_sram_256x64 (
    input clk,
    input test_enable,
    input ce,
    input we,
    input [7:0] addr,
    input [63:0] wdata,
    output [63:0] rdata
);

    // The macro's clock pin costs the same energy on every edge whether ce is set or not, so its clock
    // is gated by the access. ce stays on the macro too, since shift mode runs the clock freely.
    wire sram_clk;

    trc_clock_gate u_gate (
        .clk(clk),
        .enable(ce),
        .test_enable(test_enable),
        .gated_clk(sram_clk)
    );

    fakeram_256x64 u_macro (
        .clk(sram_clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

    // gated clock against the access
    // An access without its edge loses a write or a read, and an edge without an access outside
    // shift mode costs the macro's full clock energy for nothing. Both are errors.
`ifndef SYNTHESIS
    reg access = 1'b0;
    reg free_running = 1'b0;
    reg clocked = 1'b0;

    always @(posedge clk) begin
        access <= ce;
        free_running <= test_enable;
    end

    always @(posedge sram_clk)
        clocked <= 1'b1;

    always @(negedge clk) begin
        if (access === 1'b1)
            assert (clocked) else $error("SRAM access without its clock edge");
        if (access === 1'b0 && free_running === 1'b0)
            assert (!clocked) else $error("SRAM clock edge without an access");
        clocked <= 1'b0;
    end
`endif

endmodule
