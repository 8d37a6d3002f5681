// Shared drain return path from the S1 stations to the north end
//
// The arbiter sends at most one request per cycle and every instance
// answers after the same number of cycles, so at most one S1 station holds
// a line in any cycle. The four are merged into one spine register by the
// far pair, which feeds one register at the north end.
module trc_drain_return (
  input               clk,
  input               rst,
  input         [3:0] s1_valid,
  input         [3:0] s1_last,
  input      [1023:0] s1_data,
  output reg          line_valid,
  output reg          line_last,
  output reg    [1:0] line_instance,
  output reg  [255:0] line_data
);

  reg         spine_valid;
  reg         spine_last;
  reg   [1:0] spine_instance;
  reg [255:0] spine_data;

  reg   [1:0] select_instance;
  reg         select_last;
  reg [255:0] select_data;

  // One-hot merge of the four stations
  integer k;
  always @(*) begin
    select_instance = 2'd0;
    select_last = 1'b0;
    select_data = 256'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (s1_valid[k]) begin
        select_instance = select_instance | k[1:0];
        select_last = select_last | s1_last[k];
        select_data = select_data | s1_data[256*k +: 256];
      end
    end
  end

  // Spine register by the far pair
  always @(posedge clk) begin
    if (rst) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= |s1_valid;
    end
  end

  always @(posedge clk) begin
    spine_last <= select_last;
    spine_instance <= select_instance;
    spine_data <= select_data;
  end

  // North register
  always @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= spine_valid;
    end
  end

  always @(posedge clk) begin
    line_last <= spine_last;
    line_instance <= spine_instance;
    line_data <= spine_data;
  end

endmodule
