// Read-ahead line buffer between the banks and the drain port.
// Reads are issued while lines in the buffer plus the read in flight leave room, and read data is written
// into the buffer at the edge after the SRAM read. A handed-over bank's lines count as available from the
// edge after the hand-over. The first request can reach us no sooner than seven cycles after that, by which
// time the bank's first line is in the buffer. A request with no line available is ignored.
module trc_read_ahead #(
    parameter DEPTH = 32
) (
    input clk,
    input rst,
    input scan_en,

    input handover,
    input [8:0] handover_lines,

    output read_credit,
    input read_issue,
    input read_valid,
    input read_last,
    input [255:0] read_data,

    input request,
    output reg pop_valid,
    output reg pop_last,
    output reg [255:0] pop_data,
    output reg [9:0] avail
);

    // pointers wrap on their own, so DEPTH must be a power of two
    localparam INDEX_BITS = $clog2(DEPTH);

    reg [INDEX_BITS:0] credit_used;
    reg [INDEX_BITS-1:0] write_ptr;
    reg [INDEX_BITS-1:0] read_ptr;

    wire accept = request & (avail != 10'd0);

    assign read_credit = credit_used < DEPTH;

    // counters
    always @(posedge clk) begin
        if (rst) begin
            credit_used <= {(INDEX_BITS+1){1'b0}};
            write_ptr <= {INDEX_BITS{1'b0}};
            read_ptr <= {INDEX_BITS{1'b0}};
            avail <= 10'd0;
            pop_valid <= 1'b0;
        end else begin
            credit_used <= credit_used + {{INDEX_BITS{1'b0}}, read_issue} - {{INDEX_BITS{1'b0}}, accept};
            if (read_valid)
                write_ptr <= write_ptr + 1'b1;
            if (accept)
                read_ptr <= read_ptr + 1'b1;
            avail <= avail + (handover ? {1'b0, handover_lines} : 10'd0) - {9'd0, accept};
            pop_valid <= accept;
        end
    end

    // line buffer, one clock gate per entry
    wire [255:0] entry_data [0:DEPTH-1];
    reg [DEPTH-1:0] entry_last;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire entry_clk;
            reg [255:0] data;

            trc_clock_gate u_gate (
                .clk(clk),
                .enable(read_valid & (write_ptr == e)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= read_data;
            end

            assign entry_data[e] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (read_valid)
            entry_last[write_ptr] <= read_last;
    end

    // pop stage
    always @(posedge clk) begin
        if (accept) begin
            pop_data <= entry_data[read_ptr];
            pop_last <= entry_last[read_ptr];
        end
    end

    // an accepted request must find its line
    reg [INDEX_BITS:0] held;

    always @(posedge clk) begin
        if (rst)
            held <= {(INDEX_BITS+1){1'b0}};
        else
            held <= held + {{INDEX_BITS{1'b0}}, read_valid} - {{INDEX_BITS{1'b0}}, accept};
    end

    // checked from the first reset on, as in the bank controller
`ifndef SYNTHESIS
    reg checking = 1'b0;

    always @(posedge clk) begin
        if (rst)
            checking <= 1'b1;
        if (checking && !rst && accept)
            assert (held != {(INDEX_BITS+1){1'b0}});
    end
`endif

endmodule
