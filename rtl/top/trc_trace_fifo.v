// Output FIFO and trace stream registers
//
// Lines from the drain return path are written into a small register array
// and moved into the trace output registers whenever those are empty or
// being taken. The arbiter only requests a line while the array has room
// for it and every line already in flight, so a write never finds it full.
// DRAIN_LINES counts transferred lines per instance one cycle after the
// transfer, which keeps trace_ready away from the counters.
module trc_trace_fifo #(
  parameter DEPTH = 12
) (
  input              clk,
  input              rst,

  // Line from the drain return path
  input              line_valid,
  input              line_last,
  input        [1:0] line_instance,
  input      [255:0] line_data,
  output reg   [4:0] fill,
  output             stream_stall,

  // Trace stream
  input              trace_ready,
  output reg         trace_valid,
  output reg [255:0] trace_data,
  output reg   [1:0] trace_instance,
  output reg         trace_last,

  // DRAIN_LINES
  output reg  [31:0] lines_sw,
  output reg  [31:0] lines_se,
  output reg  [31:0] lines_nw,
  output reg  [31:0] lines_ne
);

  reg [258:0] entries [0:DEPTH-1];
  reg   [3:0] write_index;
  reg   [3:0] read_index;
  reg         sent;
  reg   [1:0] sent_instance;

  wire         load = (!trace_valid || trace_ready) && (fill != 5'd0);

  // STREAM_STALL's set (release 1.3): the array is full and the stream holds the output registers, so
  // no line can move on and the arbiter has no room to request
  assign stream_stall = (fill >= DEPTH) && trace_valid && !trace_ready;
  wire [258:0] head = entries[read_index];

  // Storage
  always @(posedge clk) begin
    if (line_valid) begin
      entries[write_index] <= {line_last, line_instance, line_data};
    end
  end

  // Pointers and fill level
  always @(posedge clk) begin
    if (rst) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      fill <= 5'd0;
    end else begin
      if (line_valid) begin
        write_index <= (write_index == DEPTH - 1) ? 4'd0 : write_index + 4'd1;
      end
      if (load) begin
        read_index <= (read_index == DEPTH - 1) ? 4'd0 : read_index + 4'd1;
      end
      fill <= fill + {4'd0, line_valid} - {4'd0, load};
    end
  end

  // Trace output registers
  always @(posedge clk) begin
    if (rst) begin
      trace_valid <= 1'b0;
    end else if (load) begin
      trace_valid <= 1'b1;
    end else if (trace_ready) begin
      trace_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      trace_data <= head[255:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      trace_last <= 1'b0;
      trace_instance <= 2'd0;
    end else if (load) begin
      trace_last <= head[258];
      trace_instance <= head[257:256];
    end
  end

  // DRAIN_LINES
  always @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= trace_valid && trace_ready;
    end
    sent_instance <= trace_instance;
  end

  always @(posedge clk) begin
    if (rst) begin
      lines_sw <= 32'd0;
      lines_se <= 32'd0;
      lines_nw <= 32'd0;
      lines_ne <= 32'd0;
    end else if (sent) begin
      case (sent_instance)
        2'd0: lines_sw <= lines_sw + 32'd1;
        2'd1: lines_se <= lines_se + 32'd1;
        2'd2: lines_nw <= lines_nw + 32'd1;
        default: lines_ne <= lines_ne + 32'd1;
      endcase
    end
  end

endmodule
