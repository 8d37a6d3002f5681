// Idle counts, mark requests and the one idle mark of each cycle.
// A request that has waited MARK_WAIT cycles comes first: the lowest such
// channel takes the first free slot, or in a full group the last slot instead
// of its transition. Otherwise the lowest requester takes a free slot. Requests and waits are
// registers, so the loop through the counts is a find-first-set of 64 bits.
module trc_idle_marks #(
    parameter MERGE_WIDTH = 8
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     enable,
    input  wire                     enable_next,
    input  wire [15:0]              interval,
    input  wire [MERGE_WIDTH*6-1:0] slot_channel,
    input  wire [3:0]               kept,
    output wire [3:0]               written,
    output wire                     mark_valid,
    output wire [5:0]               mark_channel,
    output wire [63:0]              marked
);

    localparam [3:0] WIDTH = MERGE_WIDTH[3:0];

    reg [16:0] count [0:63];
    reg [5:0]  wait_time [0:63];
    reg [63:0] request;
    reg [63:0] due;

    // The loop is kept free of enable, which has a large fan-out. A request
    // is cleared ahead of a disabled group (enable_next), and the counts are
    // held at 0 during one, so a disabled group can neither mark nor restart.
    wire full = kept == WIDTH;

    // lowest requester, and lowest requester past its wait
    wire [63:0] free_choice;
    wire [63:0] forced_choice;
    wire        free_any;
    wire        forced_any;

    trc_first_set u_free (
        .bits  (request),
        .first (free_choice),
        .any   (free_any)
    );

    trc_first_set u_forced (
        .bits  (request & due),
        .first (forced_choice),
        .any   (forced_any)
    );

    wire forced = full & forced_any;

    assign marked = (full || forced_any) ? forced_choice : free_choice;
    assign mark_valid = full ? forced_any : free_any;

    // channel number of the mark
    genvar bit_index;
    genvar channel;
    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_encode
            wire [63:0] select;
            for (channel = 0; channel < 64; channel = channel + 1) begin : g_channel
                assign select[channel] = marked[channel] & channel[bit_index];
            end
            assign mark_channel[bit_index] = |select;
        end
    endgenerate

    // transitions written, one fewer when a mark is forced
    assign written = !enable ? 4'd0 : forced ? WIDTH - 4'd1 : kept;

    // channels with a transition written
    reg [63:0] transition_written;
    integer s;
    always @* begin
        transition_written = 64'd0;
        for (s = 0; s < MERGE_WIDTH - 1; s = s + 1) begin
            if (s < kept) begin
                transition_written[slot_channel[6*s +: 6]] = 1'b1;
            end
        end
        if (full && !forced_any) begin
            transition_written[slot_channel[6*(MERGE_WIDTH-1) +: 6]] = 1'b1;
        end
    end

    wire [63:0] restart = transition_written | marked;

    // Each group of eight channels is cleared from its own copy of enable,
    // which also takes the reset, to keep both large fan-outs off these
    // registers. The state is then cleared from the second cycle of a reset.
    reg [7:0] group_enable;

    always @(posedge clk) begin
        if (rst) begin
            group_enable <= 8'd0;
        end else begin
            group_enable <= {8{enable_next}};
        end
    end

    // interval terms, registered to keep the decrement off the request path
    reg        interval_off;
    reg        interval_one;
    reg [16:0] threshold;

    always @(posedge clk) begin
        interval_off <= interval == 16'd0;
        interval_one <= interval == 16'd1;
        threshold <= {1'b0, interval} - 17'd1;
    end

    // idle counts, waits and requests
    // A count stops at 2^16 on its top bit, so saturation needs no wide AND.
    generate
        for (channel = 0; channel < 64; channel = channel + 1) begin : g_count
            wire [16:0] count_up = count[channel] + 17'd1;
            wire        reach = count[channel] >= threshold;

            wire request_next = enable_next & ~interval_off & (restart[channel] ? interval_one : reach);
            wire waiting = request[channel] & ~restart[channel];

            always @(posedge clk) begin
                if (!group_enable[channel/8]) begin
                    count[channel] <= 17'd0;
                    wait_time[channel] <= 6'd0;
                    due[channel] <= 1'b0;
                    request[channel] <= 1'b0;
                end else begin
                    if (restart[channel]) begin
                        count[channel] <= 17'd1;
                    end else if (!count[channel][16]) begin
                        count[channel] <= count_up;
                    end
                    if (!waiting) begin
                        wait_time[channel] <= 6'd0;
                        due[channel] <= 1'b0;
                    end else if (!due[channel]) begin
                        wait_time[channel] <= wait_time[channel] + 6'd1;
                        due[channel] <= wait_time[channel] == 6'd63;
                    end
                    request[channel] <= request_next;
                end
            end
        end
    endgenerate

endmodule
