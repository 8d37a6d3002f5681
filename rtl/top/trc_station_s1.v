// Station S1: spine registers between the north end and one capture instance
//
// Samples take one register here (after S0). Everything from the north end
// (sync, reset, configuration and drain requests) takes two: a spine
// register and the S1 register. The configuration response and drn_avail
// return through the S1 register and a spine register; the drain line
// takes the S1 register only and joins the shared return path after it.
module trc_station_s1 (
  input              clk,

  // Samples and sync
  input      [511:0] sample_in,
  input              sync_in,
  output reg [511:0] smp_data,
  output reg         smp_sync,

  // Reset
  input              rst_in,
  output reg         rst_out,

  // Configuration request
  input              cfg_req_valid_in,
  input              cfg_req_write_in,
  input        [9:0] cfg_req_addr_in,
  input        [3:0] cfg_req_strb_in,
  input       [31:0] cfg_req_wdata_in,
  input        [3:0] cfg_req_tag_in,
  output reg         cfg_req_valid,
  output reg         cfg_req_write,
  output reg   [9:0] cfg_req_addr,
  output reg   [3:0] cfg_req_strb,
  output reg  [31:0] cfg_req_wdata,
  output reg   [3:0] cfg_req_tag,

  // Configuration response
  input              cfg_rsp_valid,
  input        [3:0] cfg_rsp_tag,
  input       [31:0] cfg_rsp_rdata,
  output reg         cfg_rsp_valid_out,
  output reg   [3:0] cfg_rsp_tag_out,
  output reg  [31:0] cfg_rsp_rdata_out,

  // Drain
  input              drn_req_in,
  output reg         drn_req,
  input              drn_valid,
  input      [255:0] drn_data,
  input              drn_last,
  input        [9:0] drn_avail,
  output reg         drn_valid_out,
  output reg [255:0] drn_data_out,
  output reg         drn_last_out,
  output reg   [9:0] drn_avail_out
);

  reg        sync_spine;
  reg        rst_spine;
  reg        cfg_req_valid_spine;
  reg        cfg_req_write_spine;
  reg  [9:0] cfg_req_addr_spine;
  reg  [3:0] cfg_req_strb_spine;
  reg [31:0] cfg_req_wdata_spine;
  reg  [3:0] cfg_req_tag_spine;
  reg        drn_req_spine;
  reg        cfg_rsp_valid_s1;
  reg  [3:0] cfg_rsp_tag_s1;
  reg [31:0] cfg_rsp_rdata_s1;
  reg  [9:0] drn_avail_s1;

  // Samples
  always @(posedge clk) begin
    smp_data <= sample_in;
  end

  // Reset pipeline
  always @(posedge clk) begin
    rst_spine <= rst_in;
    rst_out <= rst_spine;
  end

  // Down path, spine stage
  always @(posedge clk) begin
    if (rst_in) begin
      sync_spine <= 1'b0;
      cfg_req_valid_spine <= 1'b0;
      drn_req_spine <= 1'b0;
    end else begin
      sync_spine <= sync_in;
      cfg_req_valid_spine <= cfg_req_valid_in;
      drn_req_spine <= drn_req_in;
    end
  end

  always @(posedge clk) begin
    cfg_req_write_spine <= cfg_req_write_in;
    cfg_req_addr_spine <= cfg_req_addr_in;
    cfg_req_strb_spine <= cfg_req_strb_in;
    cfg_req_wdata_spine <= cfg_req_wdata_in;
    cfg_req_tag_spine <= cfg_req_tag_in;
  end

  // Down path, S1 stage
  always @(posedge clk) begin
    if (rst_spine) begin
      smp_sync <= 1'b0;
      cfg_req_valid <= 1'b0;
      drn_req <= 1'b0;
    end else begin
      smp_sync <= sync_spine;
      cfg_req_valid <= cfg_req_valid_spine;
      drn_req <= drn_req_spine;
    end
  end

  always @(posedge clk) begin
    cfg_req_write <= cfg_req_write_spine;
    cfg_req_addr <= cfg_req_addr_spine;
    cfg_req_strb <= cfg_req_strb_spine;
    cfg_req_wdata <= cfg_req_wdata_spine;
    cfg_req_tag <= cfg_req_tag_spine;
  end

  // Up path, S1 stage
  always @(posedge clk) begin
    if (rst_spine) begin
      cfg_rsp_valid_s1 <= 1'b0;
      drn_valid_out <= 1'b0;
      drn_avail_s1 <= 10'd0;
    end else begin
      cfg_rsp_valid_s1 <= cfg_rsp_valid;
      drn_valid_out <= drn_valid;
      drn_avail_s1 <= drn_avail;
    end
  end

  always @(posedge clk) begin
    cfg_rsp_tag_s1 <= cfg_rsp_tag;
    cfg_rsp_rdata_s1 <= cfg_rsp_rdata;
    drn_data_out <= drn_data;
    drn_last_out <= drn_last;
  end

  // Up path, spine stage
  always @(posedge clk) begin
    if (rst_in) begin
      cfg_rsp_valid_out <= 1'b0;
      drn_avail_out <= 10'd0;
    end else begin
      cfg_rsp_valid_out <= cfg_rsp_valid_s1;
      drn_avail_out <= drn_avail_s1;
    end
  end

  always @(posedge clk) begin
    cfg_rsp_tag_out <= cfg_rsp_tag_s1;
    cfg_rsp_rdata_out <= cfg_rsp_rdata_s1;
  end

endmodule
