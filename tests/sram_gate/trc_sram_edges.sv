// SRAM clock edges and drained lines, bound beside the locked bench

// Rising edges at the clk pin of every macro in one partition, and the lines its bank controller
// writes, reads and drops. Nothing here looks at an SRAM's ce.
module trc_sram_edges (
    input clk,
    input rst,
    input scan_en,
    input test_mode,
    input [7:0] sram_clk,
    input [1:0] bank_write,
    input [1:0] bank_read,
    input drop
);

    // counting window
    // It opens at the end of the first reset and stays open through later ones, but for cycles with
    // scan_en or test_mode at 1. It is sampled on the falling edge, so a rising edge counts by what
    // the flops see at it. scan_en and test_mode reach the partition unregistered, so they are the
    // bench's own.
    bit reset_seen = 0;
    bit reset_done = 0;
    bit counting = 0;
    longint cycles = 0;
    longint excluded = 0;

    always @(negedge clk) begin
        if (rst === 1'b1)
            reset_seen = 1;
        if (reset_seen && rst === 1'b0)
            reset_done = 1;
        counting = reset_done && scan_en === 1'b0 && test_mode === 1'b0;
    end

    // edges of each macro, bit 4b+s for bank b and slice s
    longint edges [8];

    initial
        foreach (edges[m])
            edges[m] = 0;

    for (genvar m = 0; m < 8; m++) begin : g_pin
        always @(posedge sram_clk[m])
            if (counting)
                edges[m]++;
    end

    // lines of the bank controller
    longint written = 0;
    longint read = 0;
    longint dropped = 0;

    always @(posedge clk) begin
        if (counting) begin
            cycles++;
            written += (bank_write[0] === 1'b1) + (bank_write[1] === 1'b1);
            read += (bank_read[0] === 1'b1) + (bank_read[1] === 1'b1);
            dropped += drop === 1'b1;
        end
        else if (reset_done) begin
            excluded++;
        end
    end

    // The loop declares no variable, because that would open a scope of its own and add it to %m.
    int index;

    final begin
        for (index = 0; index < 8; index++)
            $display("SRAM_EDGES %m bank %0d slice %0d edges %0d", index / 4, index % 4, edges[index]);
        $display("SRAM_LINES %m written %0d read %0d dropped %0d cycles %0d excluded %0d",
                 written, read, dropped, cycles, excluded);
    end

endmodule

// Lines that leave on the trace stream, by instance tag
module trc_trace_lines (
    input clk,
    input rst,
    input scan_en,
    input test_mode,
    input trace_valid,
    input trace_ready,
    input [1:0] trace_instance
);

    // counting window, as in trc_sram_edges
    bit reset_seen = 0;
    bit reset_done = 0;
    bit counting = 0;
    longint lines [4];

    initial
        foreach (lines[k])
            lines[k] = 0;

    always @(negedge clk) begin
        if (rst === 1'b1)
            reset_seen = 1;
        if (reset_seen && rst === 1'b0)
            reset_done = 1;
        counting = reset_done && scan_en === 1'b0 && test_mode === 1'b0;
    end

    // The bench drives trace_ready on the falling edge, so both sides are steady here.
    always @(posedge clk)
        if (counting && trace_valid === 1'b1 && trace_ready === 1'b1)
            lines[trace_instance]++;

    int index;

    final begin
        for (index = 0; index < 4; index++)
            $display("TRACE_LINES %m instance %0d lines %0d", index, lines[index]);
    end

endmodule

bind trc_capture trc_sram_edges u_sram_edges (
    .clk(clk),
    .rst(u_bank_ctrl.rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .sram_clk({u_bank_ctrl.g_bank[1].g_sram[3].u_sram.u_macro.clk, u_bank_ctrl.g_bank[1].g_sram[2].u_sram.u_macro.clk,
               u_bank_ctrl.g_bank[1].g_sram[1].u_sram.u_macro.clk, u_bank_ctrl.g_bank[1].g_sram[0].u_sram.u_macro.clk,
               u_bank_ctrl.g_bank[0].g_sram[3].u_sram.u_macro.clk, u_bank_ctrl.g_bank[0].g_sram[2].u_sram.u_macro.clk,
               u_bank_ctrl.g_bank[0].g_sram[1].u_sram.u_macro.clk, u_bank_ctrl.g_bank[0].g_sram[0].u_sram.u_macro.clk}),
    .bank_write(u_bank_ctrl.bank_write),
    .bank_read(u_bank_ctrl.bank_read),
    .drop(u_bank_ctrl.drop)
);

bind laterite_trc trc_trace_lines u_trace_lines (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .trace_valid(trace_valid),
    .trace_ready(trace_ready),
    .trace_instance(trace_instance)
);
