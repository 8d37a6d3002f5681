// AXI4-Lite slave port on axi_clk
//
// One transfer is handled at a time. READY is raised for a single cycle
// once VALID has been registered, so the handshake is certain on the edge
// that ends that cycle and the address and data are taken from the pins
// then. The transfer is passed to the register block on the core side as a
// one-AXI-cycle pulse and the answer comes back as a pulse that the core
// side aligns to an AXI edge. When the synchronized lock is low at an edge
// all READY and VALID outputs go low, and a response still owed is sent
// later as SLVERR.
module trc_axi_slave (
  input             axi_clk,
  input             axi_aresetn,

  // AXI4-Lite
  input             axi_awvalid,
  output reg        axi_awready,
  input      [15:2] axi_awaddr,
  input             axi_wvalid,
  output reg        axi_wready,
  input      [31:0] axi_wdata,
  input       [3:0] axi_wstrb,
  output reg        axi_bvalid,
  input             axi_bready,
  output reg  [1:0] axi_bresp,
  input             axi_arvalid,
  output reg        axi_arready,
  input      [15:2] axi_araddr,
  output reg        axi_rvalid,
  input             axi_rready,
  output reg [31:0] axi_rdata,
  output reg  [1:0] axi_rresp,

  // Core side state
  input             lock,
  input             core_rst,

  // Request to the core side
  output reg        req_pulse,
  output reg        req_write,
  output reg [15:2] req_addr,
  output reg [31:0] req_wdata,
  output reg  [3:0] req_strb,
  output reg        port_reset,

  // Response from the core side
  input             rsp_pulse,
  input       [1:0] rsp_resp,
  input      [31:0] rsp_rdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] ACCEPT = 2'd1;
  localparam [1:0] WAIT = 2'd2;
  localparam [1:0] RESPOND = 2'd3;

  localparam [1:0] SLVERR = 2'b10;

  reg [1:0] state;
  reg       awvalid_q;
  reg       wvalid_q;
  reg       arvalid_q;
  reg       interrupted;

  wire can_accept = lock && !core_rst;
  wire take_write = can_accept && awvalid_q && wvalid_q;
  wire take_read = can_accept && arvalid_q && !awvalid_q;
  wire response_taken = (axi_bvalid && axi_bready) || (axi_rvalid && axi_rready);

  // Input VALID registers
  always @(posedge axi_clk) begin
    if (!axi_aresetn) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q <= axi_wvalid;
      arvalid_q <= axi_arvalid;
    end
  end

  // Reset seen by the core side
  always @(posedge axi_clk) begin
    port_reset <= !axi_aresetn;
  end

  // Transfer state
  always @(posedge axi_clk) begin
    if (!axi_aresetn) begin
      state <= IDLE;
      req_pulse <= 1'b0;
      interrupted <= 1'b0;
    end else begin
      req_pulse <= 1'b0;
      case (state)
        IDLE: begin
          interrupted <= 1'b0;
          if (take_write) begin
            req_write <= 1'b1;
            state <= ACCEPT;
          end else if (take_read) begin
            req_write <= 1'b0;
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          req_pulse <= 1'b1;
          interrupted <= !lock;
          state <= WAIT;
        end
        WAIT: begin
          if (!lock) begin
            interrupted <= 1'b1;
          end
          if (rsp_pulse) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (response_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Address and data from the pins on the handshake edge
  always @(posedge axi_clk) begin
    if (state == ACCEPT) begin
      req_addr <= req_write ? axi_awaddr : axi_araddr;
      req_wdata <= axi_wdata;
      req_strb <= req_write ? axi_wstrb : 4'd0;
    end
  end

  // READY outputs, one cycle each
  always @(posedge axi_clk) begin
    if (!axi_aresetn) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= state == IDLE && take_write;
      axi_wready <= state == IDLE && take_write;
      axi_arready <= state == IDLE && take_read;
    end
  end

  // Response outputs
  wire       owed_error = interrupted || !lock;
  wire [1:0] next_resp = owed_error ? SLVERR : rsp_resp;

  always @(posedge axi_clk) begin
    if (!axi_aresetn) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else if (state == WAIT && rsp_pulse) begin
      axi_bvalid <= lock && req_write;
      axi_rvalid <= lock && !req_write;
    end else if (state == RESPOND && !response_taken) begin
      axi_bvalid <= lock && req_write;
      axi_rvalid <= lock && !req_write;
    end else begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_aresetn) begin
      axi_bresp <= 2'b00;
      axi_rresp <= 2'b00;
    end else if (state == WAIT && rsp_pulse) begin
      axi_bresp <= next_resp;
      axi_rresp <= next_resp;
      axi_rdata <= owed_error ? 32'd0 : rsp_rdata;
    end else if (state == RESPOND && !lock) begin
      axi_bresp <= SLVERR;
      axi_rresp <= SLVERR;
      axi_rdata <= 32'd0;
    end
  end

endmodule
