// Saturating sum of two counts in thermometer code (bit k-1 set for a count of at least k, up to 8).
module trc_thermo_add (
    input  wire [7:0] a,
    input  wire [7:0] b,
    output reg  [7:0] sum
);

    integer k;
    integer i;
    always @* begin
        for (k = 1; k <= 8; k = k + 1) begin
            sum[k-1] = a[k-1] | b[k-1];
            for (i = 1; i < k; i = i + 1) begin
                sum[k-1] = sum[k-1] | (a[i-1] & b[k-i-1]);
            end
        end
    end

endmodule
