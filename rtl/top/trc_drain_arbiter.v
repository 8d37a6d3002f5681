// Drain arbiter
//
// An instance has lines waiting while its drn_avail, as seen at the north
// end, is above its requests that drn_avail does not yet show. Grants go
// round-robin (0, 1, 2, 3) to instances with lines waiting, for up to 32
// lines each, and one request leaves per cycle while the output FIFO has
// room for every line in flight plus the new one. An instance whose bit of
// mask is 0 counts as having no lines waiting, and its grant ends at once,
// even in a cycle that issues nothing.
module trc_drain_arbiter #(
  parameter DEPTH = 12,
  parameter ROUND_TRIP = 9,
  parameter AVAIL_TRIP = 7
) (
  input            clk,
  input            rst,
  input      [9:0] avail_sw,
  input      [9:0] avail_se,
  input      [9:0] avail_nw,
  input      [9:0] avail_ne,
  input      [4:0] fill,
  input      [3:0] mask,
  output reg [3:0] drn_req,
  output     [9:0] wait_sw,
  output     [9:0] wait_se,
  output     [9:0] wait_nw,
  output     [9:0] wait_ne
);

  // Requests in flight, one entry per cycle of the round trip
  // A request leaves flight_count in the cycle its drn_avail drop reaches
  // the north end (AVAIL_TRIP) and flight_total once its line is in the
  // FIFO (ROUND_TRIP). Holding it in flight_count any longer counts it twice
  // and stalls the last lines of a bank.
  reg [ROUND_TRIP-1:0] flight_valid;
  reg            [1:0] flight_instance [0:ROUND_TRIP-1];
  reg            [3:0] flight_count [0:3];
  reg            [4:0] flight_total;

  reg [1:0] grant;
  reg [5:0] quantum;

  wire [9:0] avail [0:3];
  assign avail[0] = avail_sw;
  assign avail[1] = avail_se;
  assign avail[2] = avail_nw;
  assign avail[3] = avail_ne;

  // Lines waiting and FIFO room
  wire [9:0] unrequested [0:3];
  reg  [3:0] waiting;
  integer k;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_wait
      assign unrequested[g] = avail[g] - {6'd0, flight_count[g]};
    end
  endgenerate

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      waiting[k] = mask[k] && unrequested[k] != 10'd0;
    end
  end

  assign wait_sw = unrequested[0];
  assign wait_se = unrequested[1];
  assign wait_nw = unrequested[2];
  assign wait_ne = unrequested[3];

  wire room = ({1'b0, fill} + {1'b0, flight_total}) < DEPTH;

  // Round-robin choice, starting after the current grant
  reg [3:0] rotated;
  always @(*) begin
    case (grant)
      2'd0: rotated = {waiting[0], waiting[3:1]};
      2'd1: rotated = {waiting[1:0], waiting[3:2]};
      2'd2: rotated = {waiting[2:0], waiting[3]};
      default: rotated = waiting;
    endcase
  end
  reg [1:0] offset;
  always @(*) begin
    casez (rotated)
      4'b???1: offset = 2'd0;
      4'b??10: offset = 2'd1;
      4'b?100: offset = 2'd2;
      default: offset = 2'd3;
    endcase
  end

  wire       keep = waiting[grant] && (quantum != 6'd32);
  wire [1:0] pick = keep ? grant : grant + 2'd1 + offset;
  wire       issue = room && (keep || (|waiting));

  // Request register
  always @(posedge clk) begin
    if (rst) begin
      drn_req <= 4'd0;
    end else begin
      drn_req <= issue ? (4'd1 << pick) : 4'd0;
    end
  end

  // Grant and quantum
  always @(posedge clk) begin
    if (rst) begin
      grant <= 2'd3;
      quantum <= 6'd32;
    end else if (issue) begin
      grant <= pick;
      quantum <= keep ? quantum + 6'd1 : 6'd1;
    end else if (!mask[grant]) begin
      quantum <= 6'd32;
    end
  end

  // In-flight window
  wire                  expire = flight_valid[ROUND_TRIP-1];
  wire                  shown = flight_valid[AVAIL_TRIP-1];
  wire            [1:0] shown_instance = flight_instance[AVAIL_TRIP-1];
  integer j;

  always @(posedge clk) begin
    if (rst) begin
      flight_valid <= {ROUND_TRIP{1'b0}};
    end else begin
      flight_valid <= {flight_valid[ROUND_TRIP-2:0], issue};
    end
  end

  always @(posedge clk) begin
    flight_instance[0] <= pick;
    for (j = 1; j < ROUND_TRIP; j = j + 1) begin
      flight_instance[j] <= flight_instance[j-1];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      flight_total <= 5'd0;
      for (j = 0; j < 4; j = j + 1) begin
        flight_count[j] <= 4'd0;
      end
    end else begin
      flight_total <= flight_total + {4'd0, issue} - {4'd0, expire};
      for (j = 0; j < 4; j = j + 1) begin
        flight_count[j] <= flight_count[j] + {3'd0, issue && pick == j[1:0]} - {3'd0, shown && shown_instance == j[1:0]};
      end
    end
  end

endmodule
