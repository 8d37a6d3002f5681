// Two line banks of 256 lines, each four 256 x 64 SRAMs side by side, between the packer and the drain.
// A line tagged first opens an empty bank, later lines append to the bank being written, and a line or
// close token tagged handover passes the bank to the drain. A line that finds no bank is dropped and
// reported back. The drain side reads handed-over banks in hand-over order while the read-ahead buffer has
// room, and a bank is empty again from the edge at which its last line is read out of the SRAM.
module trc_bank_ctrl (
    input clk,
    input rst,
    input scan_en,

    input line_valid,
    input line_close,
    input line_first,
    input line_handover,
    input [1:0] line_epoch,
    input [255:0] line_data,

    output spare_empty,
    output reg drop_event,
    output reg [1:0] drop_epoch,

    output handover,
    output [8:0] handover_lines,
    output reg handover_event,

    input read_credit,
    output read_issue,
    output reg read_valid,
    output reg read_last,
    output [255:0] read_data,

    output [3:0] bank_state
);

    localparam [1:0] EMPTY = 2'd0;
    localparam [1:0] WRITING = 2'd1;
    localparam [1:0] HANDED = 2'd2;

    reg [1:0] state0;
    reg [1:0] state1;
    reg [7:0] write_ptr;
    reg [7:0] last_addr0;
    reg [7:0] last_addr1;
    reg read_bank;
    reg [7:0] read_ptr;
    reg read_sel;

    // write side
    wire empty0 = state0 == EMPTY;
    wire empty1 = state1 == EMPTY;
    wire writing = (state0 == WRITING) | (state1 == WRITING);
    wire write_bank_open = state1 == WRITING;
    wire open_ok = line_valid & line_first & ~writing & (empty0 | empty1);
    wire append_ok = line_valid & ~line_first & writing;
    wire write = open_ok | append_ok;
    wire target = open_ok ? ~empty0 : write_bank_open;
    wire [7:0] write_addr = open_ok ? 8'd0 : write_ptr;
    wire drop = line_valid & ~write;
    wire handover_write = write & line_handover;
    wire handover_close = line_close & writing;
    assign handover = handover_write | handover_close;
    wire handover_bank = handover_write ? target : write_bank_open;
    wire [7:0] handover_last = handover_write ? write_addr : write_ptr - 8'd1;

    assign handover_lines = {1'b0, handover_last} + 9'd1;

    assign spare_empty = writing ? (write_bank_open ? empty0 : empty1) : (empty0 & empty1);

    // read side
    wire read_handed = (read_bank ? state1 : state0) == HANDED;
    wire [7:0] read_last_addr = read_bank ? last_addr1 : last_addr0;
    assign read_issue = read_handed & read_credit;
    wire read_final = read_issue & (read_ptr == read_last_addr);

    always @(posedge clk) begin
        if (rst) begin
            state0 <= EMPTY;
            state1 <= EMPTY;
            write_ptr <= 8'd0;
            read_bank <= 1'b0;
            read_ptr <= 8'd0;
            drop_event <= 1'b0;
            handover_event <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            if (write)
                write_ptr <= write_addr + 8'd1;

            if (write & ~target)
                state0 <= line_handover ? HANDED : WRITING;
            else if (handover_close & ~write_bank_open)
                state0 <= HANDED;
            else if (read_final & ~read_bank)
                state0 <= EMPTY;

            if (write & target)
                state1 <= line_handover ? HANDED : WRITING;
            else if (handover_close & write_bank_open)
                state1 <= HANDED;
            else if (read_final & read_bank)
                state1 <= EMPTY;

            if (read_final)
                read_ptr <= 8'd0;
            else if (read_issue)
                read_ptr <= read_ptr + 8'd1;

            if (handover & ~(read_handed & ~read_final))
                read_bank <= handover_bank;
            else if (read_final)
                read_bank <= ~read_bank;

            drop_event <= drop;
            handover_event <= handover;
            read_valid <= read_issue;
        end
    end

    always @(posedge clk) begin
        drop_epoch <= line_epoch;
        read_last <= read_final;
        read_sel <= read_bank;
        if (handover & ~handover_bank)
            last_addr0 <= handover_last;
        if (handover & handover_bank)
            last_addr1 <= handover_last;
    end

    // SRAM ports
    wire [1:0] bank_write = {write & target, write & ~target};
    wire [1:0] bank_read = {read_issue & read_bank, read_issue & ~read_bank};
    wire [255:0] bank_rdata [0:1];

    genvar b;
    genvar s;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            wire [7:0] addr = bank_write[b] ? write_addr : read_ptr;
            for (s = 0; s < 4; s = s + 1) begin : g_sram
                trc_sram_256x64 u_sram (
                    .clk(clk),
                    .test_enable(scan_en),
                    .ce(bank_write[b] | bank_read[b]),
                    .we(bank_write[b]),
                    .addr(addr),
                    .wdata(line_data[64*s +: 64]),
                    .rdata(bank_rdata[b][64*s +: 64])
                );
            end
        end
    endgenerate

    assign read_data = read_sel ? bank_rdata[1] : bank_rdata[0];
    assign bank_state = {state1, state0};

    // tag checks
    // They hold from the first reset on. Inside the top's netlist the partition's reset comes from
    // a station flop, which can start low before the reset controller has acted.
`ifndef SYNTHESIS
    reg checking = 1'b0;

    always @(posedge clk) begin
        if (rst)
            checking <= 1'b1;
        if (checking && !rst && line_valid && line_first)
            assert (!writing);
        if (checking && !rst && append_ok && write_ptr == 8'd255)
            assert (line_handover);
        if (checking && !rst)
            assert (!(line_valid && line_close));
    end
`endif

endmodule
