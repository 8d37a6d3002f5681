// 32-bit event counter that saturates, and restarts from the increment when written
module trc_sat_counter #(
    parameter INC_WIDTH = 1
) (
    input clk,
    input rst,
    input clear,
    input [INC_WIDTH-1:0] inc,
    output reg [31:0] count
);

    wire [32:0] sum = {1'b0, count} + {{(33-INC_WIDTH){1'b0}}, inc};

    always @(posedge clk) begin
        if (rst)
            count <= 32'd0;
        else if (clear)
            count <= {{(32-INC_WIDTH){1'b0}}, inc};
        else if (sum[32])
            count <= 32'hFFFF_FFFF;
        else
            count <= sum[31:0];
    end

endmodule
