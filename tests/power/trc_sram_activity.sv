// SRAM activity monitor, bound into every trc_bank_ctrl beside the locked bench

package trc_sram_activity_run;
    longint first_access = -1;
    longint last_write = -1;
endpackage

module trc_sram_activity (
    input clk,
    input [1:0] bank_write,
    input [1:0] bank_read,
    input [7:0] sram_ce,
    input [7:0] sram_we
);

    // One word a cycle: bits 1:0 bank writes, 3:2 bank reads, 15:8 SRAM ce, 23:16 SRAM we. A bit
    // that is X in a four-state run counts as 0.
    int unsigned trace [$];
    longint first_access = -1;
    longint last_write = -1;

    always @(posedge clk) begin
        trace.push_back({8'd0, sram_we, sram_ce, 4'd0, bank_read, bank_write});
        if (((|sram_ce) === 1'b1) && (first_access < 0))
            first_access = trace.size() - 1;
        if ((|bank_write) === 1'b1)
            last_write = trace.size() - 1;
        if (((|sram_ce) === 1'b1) && (trc_sram_activity_run::first_access < 0))
            trc_sram_activity_run::first_access = trace.size() - 1;
        if (((|bank_write) === 1'b1) && (trace.size() - 1 > trc_sram_activity_run::last_write))
            trc_sram_activity_run::last_write = trace.size() - 1;
    end

    function automatic bit bit_of(int unsigned word, int index);
        return word[index];
    endfunction

    // counts of one window, cycles from first to last
    function automatic void report(string path, string scope, string window, longint first, longint last);
        longint cycles = last >= first ? last - first + 1 : 0;

        for (int b = 0; b < 2; b++) begin
            longint written = 0;
            longint read = 0;
            for (longint c = first; c <= last; c++) begin
                written += bit_of(trace[c], b);
                read += bit_of(trace[c], 2 + b);
            end
            $display("SRAM_ACTIVITY %s %s %s g_bank[%0d] cycles %0d write %0d read %0d idle %0d",
                     path, scope, window, b, cycles, written, read, cycles - written - read);
        end

        for (int m = 0; m < 8; m++) begin
            longint written = 0;
            longint read = 0;
            longint starts = 0;
            for (longint c = first; c <= last; c++) begin
                bit enabled = bit_of(trace[c], 8 + m);
                written += enabled & bit_of(trace[c], 16 + m);
                read += enabled & ~bit_of(trace[c], 16 + m);
                starts += enabled & (c == first || !bit_of(trace[c - 1], 8 + m));
            end
            $display("SRAM_ACTIVITY %s %s %s g_bank[%0d].g_sram[%0d] cycles %0d write %0d read %0d idle %0d ce_starts %0d",
                     path, scope, window, m / 4, m % 4, cycles, written, read, cycles - written - read, starts);
        end
    endfunction

    // the bank controller's path, without this instance's own name
    function automatic string parent(string path);
        for (int i = path.len() - 1; i > 0; i--)
            if (path[i] == ".")
                return path.substr(0, i - 1);
        return path;
    endfunction

    // The idle stretches run from power-up to the first access and from the cycle after the last
    // write to the end, once for this instance and once for the subsystem, whose stretches are
    // bounded by the first access and the last write of any instance. Variables of a final block
    // are static and take their initial values at time zero, so they are assigned here.
    final begin
        string path;
        longint end_cycle;
        longint run_first;
        longint run_last;

        path = parent($sformatf("%m"));
        end_cycle = trace.size() - 1;
        run_first = trc_sram_activity_run::first_access;
        run_last = trc_sram_activity_run::last_write;

        report(path, "instance", "run", 0, end_cycle);
        report(path, "instance", "before_first_access", 0, (first_access < 0 ? end_cycle : first_access - 1));
        report(path, "instance", "after_last_write", (last_write < 0 ? 0 : last_write + 1), end_cycle);
        report(path, "subsystem", "before_first_access", 0, (run_first < 0 ? end_cycle : run_first - 1));
        report(path, "subsystem", "after_last_write", (run_last < 0 ? 0 : run_last + 1), end_cycle);
        $display("SRAM_ACTIVITY_MARKS %s first_access %0d last_write %0d run_first_access %0d run_last_write %0d cycles %0d",
                 path, first_access, last_write, run_first, run_last, trace.size());
    end

endmodule

bind trc_bank_ctrl trc_sram_activity u_sram_activity (
    .clk(clk),
    .bank_write(bank_write),
    .bank_read(bank_read),
    .sram_ce({g_bank[1].g_sram[3].u_sram.ce, g_bank[1].g_sram[2].u_sram.ce,
              g_bank[1].g_sram[1].u_sram.ce, g_bank[1].g_sram[0].u_sram.ce,
              g_bank[0].g_sram[3].u_sram.ce, g_bank[0].g_sram[2].u_sram.ce,
              g_bank[0].g_sram[1].u_sram.ce, g_bank[0].g_sram[0].u_sram.ce}),
    .sram_we({g_bank[1].g_sram[3].u_sram.we, g_bank[1].g_sram[2].u_sram.we,
              g_bank[1].g_sram[1].u_sram.we, g_bank[1].g_sram[0].u_sram.we,
              g_bank[0].g_sram[3].u_sram.we, g_bank[0].g_sram[2].u_sram.we,
              g_bank[0].g_sram[1].u_sram.we, g_bank[0].g_sram[0].u_sram.we})
);
