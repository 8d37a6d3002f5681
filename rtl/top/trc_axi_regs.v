// Register block on the core clock
//
// A transfer from the AXI port is taken at the AXI edge that follows its
// request pulse. Top registers are read or written here; an instance window
// becomes a configuration request down the spine, and the response that
// comes back with the same tag completes it. The answer is held until the
// cycle before an AXI edge and then shown for that one cycle. While the core
// side is in reset every transfer is answered with SLVERR, and a transfer
// is dropped without an answer if the AXI port has been reset since.
module trc_axi_regs (
  input             clk,
  input             rst,

  // AXI port
  input             axi_edge,
  input             axi_edge_next,
  input             req_pulse,
  input             req_write,
  input      [15:2] req_addr,
  input      [31:0] req_wdata,
  input       [3:0] req_strb,
  input             port_reset,
  output reg        rsp_pulse,
  output reg  [1:0] rsp_resp,
  output reg [31:0] rsp_rdata,

  // Top register sources
  input             lock,
  input             lock_lost,
  output reg        lock_lost_clear,
  input             stream_stall,
  output            stream_stall_clear,
  input      [63:0] timestamp,
  input      [31:0] lines_sw,
  input      [31:0] lines_se,
  input      [31:0] lines_nw,
  input      [31:0] lines_ne,
  input       [9:0] wait_sw,
  input       [9:0] wait_se,
  input       [9:0] wait_nw,
  input       [9:0] wait_ne,
  output reg  [3:0] drain_mask,

  // Configuration requests, shared fields and one valid per instance
  output reg  [3:0] cfg_req_valid,
  output reg        cfg_req_write,
  output reg  [9:0] cfg_req_addr,
  output reg  [3:0] cfg_req_strb,
  output reg [31:0] cfg_req_wdata,
  output reg  [3:0] cfg_req_tag,

  // Configuration responses after the spine
  input       [3:0] cfg_rsp_valid,
  input      [15:0] cfg_rsp_tag,
  input     [127:0] cfg_rsp_rdata
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DECODE = 3'd1;
  localparam [2:0] FORWARD = 3'd2;
  localparam [2:0] WAIT = 3'd3;
  localparam [2:0] REPLY = 3'd4;

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;
  localparam [1:0] DECERR = 2'b11;

  localparam [31:0] ID_VALUE = 32'h4C54_5243;

  reg  [2:0] state;
  reg        write;
  reg [15:2] addr;
  reg [31:0] wdata;
  reg  [3:0] strb;
  reg  [1:0] target;
  reg  [3:0] tag;
  reg [31:0] timestamp_high;
  reg  [1:0] answer_resp;
  reg [31:0] answer_rdata;

  wire        port_dropped = axi_edge && port_reset;
  wire [9:0]  word = addr[11:2];
  wire        top_window = addr[15:12] == 4'd0;
  wire        decode_error = addr[15:12] >= 4'd5;
  wire        status_word = word == 10'h001;
  wire        ts_low_word = word == 10'h002;
  wire        mask_word = word == 10'h00C;

  // Top register read data
  reg [31:0] top_rdata;
  always @(*) begin
    case (word)
      10'h000: top_rdata = ID_VALUE;
      10'h001: top_rdata = {29'd0, stream_stall, lock_lost, lock};
      10'h002: top_rdata = timestamp[31:0];
      10'h003: top_rdata = timestamp_high;
      10'h004: top_rdata = lines_sw;
      10'h005: top_rdata = lines_se;
      10'h006: top_rdata = lines_nw;
      10'h007: top_rdata = lines_ne;
      10'h008: top_rdata = {22'd0, wait_sw};
      10'h009: top_rdata = {22'd0, wait_se};
      10'h00A: top_rdata = {22'd0, wait_nw};
      10'h00B: top_rdata = {22'd0, wait_ne};
      10'h00C: top_rdata = {28'd0, drain_mask};
      default: top_rdata = 32'd0;
    endcase
  end

  // Response of the selected instance
  wire        instance_valid = cfg_rsp_valid[target];
  wire  [3:0] instance_tag = cfg_rsp_tag[4*target +: 4];
  wire [31:0] instance_rdata = cfg_rsp_rdata[32*target +: 32];
  wire        instance_answer = instance_valid && instance_tag == tag;

  // Transfer state
  always @(posedge clk) begin
    if (port_dropped) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (axi_edge && req_pulse) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (rst || decode_error || top_window) begin
            state <= REPLY;
          end else begin
            state <= FORWARD;
          end
        end
        FORWARD: begin
          state <= rst ? REPLY : WAIT;
        end
        WAIT: begin
          if (rst || instance_answer) begin
            state <= REPLY;
          end
        end
        default: begin
          if (axi_edge_next) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request capture
  always @(posedge clk) begin
    if (state == IDLE && axi_edge && req_pulse) begin
      write <= req_write;
      addr <= req_addr;
      wdata <= req_wdata;
      strb <= req_strb;
    end
  end

  always @(posedge clk) begin
    if (state == DECODE) begin
      target <= addr[13:12] - 2'd1;
    end
  end

  // Answer
  always @(posedge clk) begin
    if (rst && state != IDLE && state != REPLY) begin
      answer_resp <= SLVERR;
      answer_rdata <= 32'd0;
    end else if (state == DECODE && decode_error) begin
      answer_resp <= DECERR;
      answer_rdata <= 32'd0;
    end else if (state == DECODE && top_window) begin
      answer_resp <= OKAY;
      answer_rdata <= write ? 32'd0 : top_rdata;
    end else if (state == WAIT && instance_answer) begin
      answer_resp <= OKAY;
      answer_rdata <= write ? 32'd0 : instance_rdata;
    end
  end

  // Response pulse, shown only in the cycle before an AXI edge
  always @(posedge clk) begin
    rsp_pulse <= state == REPLY && axi_edge_next && !port_dropped;
    if (state == REPLY && axi_edge_next) begin
      rsp_resp <= answer_resp;
      rsp_rdata <= answer_rdata;
    end
  end

  // Top register side effects
  always @(posedge clk) begin
    lock_lost_clear <= state == DECODE && !rst && write && status_word && top_window && strb[0] && wdata[1];
  end

  // STREAM_STALL's clear (release 1.3) acts at the edge that decodes the write
  assign stream_stall_clear = state == DECODE && !rst && write && status_word && top_window && strb[0] && wdata[2];

  always @(posedge clk) begin
    if (rst) begin
      timestamp_high <= 32'd0;
    end else if (state == DECODE && !write && top_window && ts_low_word) begin
      timestamp_high <= timestamp[63:32];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      drain_mask <= 4'hF;
    end else if (state == DECODE && write && top_window && mask_word && strb[0]) begin
      drain_mask <= wdata[3:0];
    end
  end

  // Configuration request
  always @(posedge clk) begin
    if (rst) begin
      tag <= 4'd0;
      cfg_req_valid <= 4'd0;
    end else begin
      cfg_req_valid <= (state == FORWARD) ? (4'd1 << target) : 4'd0;
      if (state == FORWARD) begin
        tag <= tag + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (state == FORWARD) begin
      cfg_req_write <= write;
      cfg_req_addr <= word;
      cfg_req_strb <= strb;
      cfg_req_wdata <= wdata;
      cfg_req_tag <= tag + 4'd1;
    end
  end

endmodule
