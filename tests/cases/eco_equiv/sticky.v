// A sticky status bit with a write-1-to-clear and its read, as the patched RTL of a metal-only fix
module sticky (
    input clk,
    input rst,
    input scan_en,
    input scan_in,
    output scan_out,
    input write,
    input hit_status,
    input wdata5,
    input read,
    input drop,
    output reg rdata5
);

    reg line_lost;

    always @(posedge clk) begin
        if (rst)
            line_lost <= 1'b0;
        else
            line_lost <= drop | (line_lost & ~(write & hit_status & wdata5));
    end

    always @(posedge clk)
        rdata5 <= read & hit_status & line_lost;

    assign scan_out = 1'b0;

endmodule
