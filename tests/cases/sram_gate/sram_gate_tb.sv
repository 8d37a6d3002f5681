// One gated SRAM against a free-running copy, over random accesses, shift phases and resets
`timescale 1ns/1ps

module sram_gate_tb;

    localparam integer CYCLES = 600;

    reg clk = 1'b0;
    reg scan_en = 1'b0;
    reg ce = 1'b0;
    reg we = 1'b0;
    reg [7:0] addr = 8'd0;
    reg [63:0] wdata = 64'd0;
    wire [63:0] rdata;
    wire [63:0] reference_rdata;

    always #0.5 clk = ~clk;

    trc_sram_256x64 dut (
        .clk(clk),
        .test_enable(scan_en),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata)
    );

    fakeram_256x64 reference (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(reference_rdata)
    );

    // stimulus
    // A phase is a run of cycles in one mode. In reset the bank controller holds ce low, so only
    // the address and data move. The run starts by writing the 16 addresses that it uses, so that
    // every read returns known data and a lost edge shows in the read data too.
    localparam [1:0] FUNCTIONAL = 2'd0;
    localparam [1:0] SHIFT = 2'd1;
    localparam [1:0] RESET = 2'd2;
    localparam [1:0] FILL = 2'd3;

    reg [1:0] mode = FILL;
    integer phase_left = 15;
    integer cycle = 0;
    integer writes = 0;
    integer reads = 0;
    integer shift_cycles = 0;
    integer resets = 0;
    integer shift_phases = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (phase_left == 0) begin
            case ($urandom_range(9))
                0, 1: begin
                    mode <= SHIFT;
                    phase_left <= $urandom_range(12, 3);
                end
                2: begin
                    mode <= RESET;
                    phase_left <= $urandom_range(8, 2);
                end
                default: begin
                    mode <= FUNCTIONAL;
                    phase_left <= $urandom_range(40, 10);
                end
            endcase
        end else begin
            phase_left <= phase_left - 1;
        end
    end

    always @(posedge clk) begin
        addr <= mode == FILL ? 8'd15 - phase_left : $urandom_range(15);
        wdata <= {$urandom, $urandom};
        we <= mode == FILL ? 1'b1 : $urandom_range(1);
        scan_en <= mode == SHIFT;
        case (mode)
            FILL: ce <= 1'b1;
            FUNCTIONAL: ce <= $urandom_range(3) == 0;
            SHIFT: ce <= $urandom_range(1);
            default: ce <= 1'b0;
        endcase
    end

    // counts and read data
    // The free-running copy sees every edge and acts only on ce, so both must hold the same line
    // at every falling edge, also in the cycles that the gate stops.
    integer compared = 0;
    integer mismatches = 0;
    reg last_mode_shift = 1'b0;
    reg last_mode_reset = 1'b0;

    always @(negedge clk) begin
        if (cycle > 0) begin
            if (ce && we)
                writes = writes + 1;
            if (ce && !we)
                reads = reads + 1;
            if (scan_en)
                shift_cycles = shift_cycles + 1;
            if (mode == SHIFT && !last_mode_shift)
                shift_phases = shift_phases + 1;
            if (mode == RESET && !last_mode_reset)
                resets = resets + 1;
            last_mode_shift = mode == SHIFT;
            last_mode_reset = mode == RESET;
            if (rdata !== reference_rdata) begin
                mismatches = mismatches + 1;
                $error("cycle %0d: read data %h, the free-running copy has %h", cycle, rdata, reference_rdata);
            end else if (^rdata !== 1'bx) begin
                compared = compared + 1;
            end
        end
    end

    initial begin
        wait (cycle == CYCLES);
        @(negedge clk);
        #0.1;
        $display("sram_gate: %0d cycles, %0d writes, %0d reads, %0d shift cycles in %0d phases, %0d resets",
                 CYCLES, writes, reads, shift_cycles, shift_phases, resets);
        $display("sram_gate: read data equal to the free-running copy in %0d cycles with known data, %0d mismatches",
                 compared, mismatches);
        if (compared < CYCLES - 40 || resets < 2 || shift_phases < 2)
            $error("sram_gate: the run is too short to judge");
        $finish;
    end

endmodule
