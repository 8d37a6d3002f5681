// Laterite-TRC subsystem top
//
// The sampler's phase words are registered at S0 on its north edge and at
// each instance's S1 station, so every capture instance registers a sample
// three core edges after the sampler launches it. Configuration requests,
// drain requests, sync and reset travel down the spine through two
// registers, and responses, drain lines and drn_avail come back up through
// two more before the north end. The AXI port runs on axi_clk, which is
// core_clk gated to alternate edges, so its crossings are synchronous.
module laterite_trc (
  // Sampler
  input  [255:0] probe,
  input          pll_ref,

  // Trace stream
  output         trace_valid,
  input          trace_ready,
  output [255:0] trace_data,
  output   [1:0] trace_instance,
  output         trace_last,

  // AXI4-Lite
  input          axi_aresetn,
  input          axi_awvalid,
  output         axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input   [15:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input          axi_wvalid,
  output         axi_wready,
  input   [31:0] axi_wdata,
  input    [3:0] axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output   [1:0] axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input   [15:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output         axi_rvalid,
  input          axi_rready,
  output  [31:0] axi_rdata,
  output   [1:0] axi_rresp,

  // Chip control
  input          sync_in,
  input          rst_n,
  input          div_phase,

  // Test
  input          scan_clk,
  input          scan_en,
  input          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input    [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output   [7:0] scan_out
);

  localparam FIFO_DEPTH = 12;
  localparam DRAIN_ROUND_TRIP = 9;
  localparam DRAIN_AVAIL_TRIP = 7;

  // Clocks
  wire pll_clk;
  wire pll_lock;
  wire core_clk;
  wire axi_clk;
  wire gate_enable;
  wire gate_enable_next;

  trc_clock_mux u_clock_mux (
    .pll_clk  (pll_clk),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  trc_clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Sampler
  wire [2047:0] sample;

  trc_sampler u_sampler (
    .probe    (probe),
    .pll_ref  (pll_ref),
    .clk      (core_clk),
    .sample   (sample),
    .pll_clk  (pll_clk),
    .pll_lock (pll_lock)
  );

  // Lock and reset
  wire lock;
  wire rst_n_q;
  wire core_rst;
  wire lock_lost;
  wire lock_lost_clear;
  wire stream_stall;
  wire stream_stall_set;
  wire stream_stall_clear;

  trc_sync2 u_lock_sync (
    .clk (core_clk),
    .d   (pll_lock),
    .q   (lock)
  );

  trc_reset_ctrl u_reset_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .lock            (lock),
    .lock_lost_clear (lock_lost_clear),
    .stream_stall_set   (stream_stall_set),
    .stream_stall_clear (stream_stall_clear),
    .rst_n_q         (rst_n_q),
    .core_rst        (core_rst),
    .lock_lost       (lock_lost),
    .stream_stall    (stream_stall)
  );

  trc_axi_clock_ctrl u_axi_clock_ctrl (
    .clk              (core_clk),
    .rst_n_q          (rst_n_q),
    .div_phase        (div_phase),
    .lock             (lock),
    .gate_enable      (gate_enable),
    .gate_enable_next (gate_enable_next)
  );

  // Sync and timestamp base
  wire        sync_q;
  wire [63:0] timestamp;

  trc_timestamp u_timestamp (
    .clk       (core_clk),
    .rst       (core_rst),
    .sync_in   (sync_in),
    .sync_q    (sync_q),
    .timestamp (timestamp)
  );

  // Station S0
  wire [2047:0] sample_s0;

  trc_station_s0 u_station_s0 (
    .clk      (core_clk),
    .sample   (sample),
    .sample_q (sample_s0)
  );

  // Configuration requests from the register block
  wire  [3:0] cfg_req_valid;
  wire        cfg_req_write;
  wire  [9:0] cfg_req_addr;
  wire  [3:0] cfg_req_strb;
  wire [31:0] cfg_req_wdata;
  wire  [3:0] cfg_req_tag;

  // Drain requests from the arbiter
  wire [3:0] drn_req;

  // Returns after the stations, instance k in slice k
  wire    [3:0] cfg_rsp_valid;
  wire   [15:0] cfg_rsp_tag;
  wire  [127:0] cfg_rsp_rdata;
  wire    [3:0] line_s1_valid;
  wire    [3:0] line_s1_last;
  wire [1023:0] line_s1_data;
  wire    [9:0] avail [0:3];
  // Instance 0, sw
  wire         sw_rst;
  wire [511:0] sw_smp_data;
  wire         sw_smp_sync;
  wire         sw_cfg_req_valid;
  wire         sw_cfg_req_write;
  wire   [9:0] sw_cfg_req_addr;
  wire   [3:0] sw_cfg_req_strb;
  wire  [31:0] sw_cfg_req_wdata;
  wire   [3:0] sw_cfg_req_tag;
  wire         sw_cfg_rsp_valid;
  wire   [3:0] sw_cfg_rsp_tag;
  wire  [31:0] sw_cfg_rsp_rdata;
  wire         sw_drn_req;
  wire         sw_drn_valid;
  wire [255:0] sw_drn_data;
  wire         sw_drn_last;
  wire   [9:0] sw_drn_avail;
  // verilator lint_off UNUSEDSIGNAL
  wire   [7:0] sw_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  trc_station_s1 u_station_s1_sw (
    .clk               (core_clk),
    .sample_in         (sample_s0[511:0]),
    .sync_in           (sync_q),
    .smp_data          (sw_smp_data),
    .smp_sync          (sw_smp_sync),
    .rst_in            (core_rst),
    .rst_out           (sw_rst),
    .cfg_req_valid_in  (cfg_req_valid[0]),
    .cfg_req_write_in  (cfg_req_write),
    .cfg_req_addr_in   (cfg_req_addr),
    .cfg_req_strb_in   (cfg_req_strb),
    .cfg_req_wdata_in  (cfg_req_wdata),
    .cfg_req_tag_in    (cfg_req_tag),
    .cfg_req_valid     (sw_cfg_req_valid),
    .cfg_req_write     (sw_cfg_req_write),
    .cfg_req_addr      (sw_cfg_req_addr),
    .cfg_req_strb      (sw_cfg_req_strb),
    .cfg_req_wdata     (sw_cfg_req_wdata),
    .cfg_req_tag       (sw_cfg_req_tag),
    .cfg_rsp_valid     (sw_cfg_rsp_valid),
    .cfg_rsp_tag       (sw_cfg_rsp_tag),
    .cfg_rsp_rdata     (sw_cfg_rsp_rdata),
    .cfg_rsp_valid_out (cfg_rsp_valid[0]),
    .cfg_rsp_tag_out   (cfg_rsp_tag[3:0]),
    .cfg_rsp_rdata_out (cfg_rsp_rdata[31:0]),
    .drn_req_in        (drn_req[0]),
    .drn_req           (sw_drn_req),
    .drn_valid         (sw_drn_valid),
    .drn_data          (sw_drn_data),
    .drn_last          (sw_drn_last),
    .drn_avail         (sw_drn_avail),
    .drn_valid_out     (line_s1_valid[0]),
    .drn_data_out      (line_s1_data[255:0]),
    .drn_last_out      (line_s1_last[0]),
    .drn_avail_out     (avail[0])
  );

  trc_capture u_capture_sw (
    .clk           (core_clk),
    .rst           (sw_rst),
    .smp_data      (sw_smp_data),
    .smp_sync      (sw_smp_sync),
    .cfg_req_valid (sw_cfg_req_valid),
    .cfg_req_write (sw_cfg_req_write),
    .cfg_req_addr  (sw_cfg_req_addr),
    .cfg_req_strb  (sw_cfg_req_strb),
    .cfg_req_wdata (sw_cfg_req_wdata),
    .cfg_req_tag   (sw_cfg_req_tag),
    .cfg_rsp_valid (sw_cfg_rsp_valid),
    .cfg_rsp_tag   (sw_cfg_rsp_tag),
    .cfg_rsp_rdata (sw_cfg_rsp_rdata),
    .drn_req       (sw_drn_req),
    .drn_valid     (sw_drn_valid),
    .drn_data      (sw_drn_data),
    .drn_last      (sw_drn_last),
    .drn_avail     (sw_drn_avail),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (sw_scan_out)
  );
  // Instance 1, se
  wire         se_rst;
  wire [511:0] se_smp_data;
  wire         se_smp_sync;
  wire         se_cfg_req_valid;
  wire         se_cfg_req_write;
  wire   [9:0] se_cfg_req_addr;
  wire   [3:0] se_cfg_req_strb;
  wire  [31:0] se_cfg_req_wdata;
  wire   [3:0] se_cfg_req_tag;
  wire         se_cfg_rsp_valid;
  wire   [3:0] se_cfg_rsp_tag;
  wire  [31:0] se_cfg_rsp_rdata;
  wire         se_drn_req;
  wire         se_drn_valid;
  wire [255:0] se_drn_data;
  wire         se_drn_last;
  wire   [9:0] se_drn_avail;
  // verilator lint_off UNUSEDSIGNAL
  wire   [7:0] se_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  trc_station_s1 u_station_s1_se (
    .clk               (core_clk),
    .sample_in         (sample_s0[1023:512]),
    .sync_in           (sync_q),
    .smp_data          (se_smp_data),
    .smp_sync          (se_smp_sync),
    .rst_in            (core_rst),
    .rst_out           (se_rst),
    .cfg_req_valid_in  (cfg_req_valid[1]),
    .cfg_req_write_in  (cfg_req_write),
    .cfg_req_addr_in   (cfg_req_addr),
    .cfg_req_strb_in   (cfg_req_strb),
    .cfg_req_wdata_in  (cfg_req_wdata),
    .cfg_req_tag_in    (cfg_req_tag),
    .cfg_req_valid     (se_cfg_req_valid),
    .cfg_req_write     (se_cfg_req_write),
    .cfg_req_addr      (se_cfg_req_addr),
    .cfg_req_strb      (se_cfg_req_strb),
    .cfg_req_wdata     (se_cfg_req_wdata),
    .cfg_req_tag       (se_cfg_req_tag),
    .cfg_rsp_valid     (se_cfg_rsp_valid),
    .cfg_rsp_tag       (se_cfg_rsp_tag),
    .cfg_rsp_rdata     (se_cfg_rsp_rdata),
    .cfg_rsp_valid_out (cfg_rsp_valid[1]),
    .cfg_rsp_tag_out   (cfg_rsp_tag[7:4]),
    .cfg_rsp_rdata_out (cfg_rsp_rdata[63:32]),
    .drn_req_in        (drn_req[1]),
    .drn_req           (se_drn_req),
    .drn_valid         (se_drn_valid),
    .drn_data          (se_drn_data),
    .drn_last          (se_drn_last),
    .drn_avail         (se_drn_avail),
    .drn_valid_out     (line_s1_valid[1]),
    .drn_data_out      (line_s1_data[511:256]),
    .drn_last_out      (line_s1_last[1]),
    .drn_avail_out     (avail[1])
  );

  trc_capture u_capture_se (
    .clk           (core_clk),
    .rst           (se_rst),
    .smp_data      (se_smp_data),
    .smp_sync      (se_smp_sync),
    .cfg_req_valid (se_cfg_req_valid),
    .cfg_req_write (se_cfg_req_write),
    .cfg_req_addr  (se_cfg_req_addr),
    .cfg_req_strb  (se_cfg_req_strb),
    .cfg_req_wdata (se_cfg_req_wdata),
    .cfg_req_tag   (se_cfg_req_tag),
    .cfg_rsp_valid (se_cfg_rsp_valid),
    .cfg_rsp_tag   (se_cfg_rsp_tag),
    .cfg_rsp_rdata (se_cfg_rsp_rdata),
    .drn_req       (se_drn_req),
    .drn_valid     (se_drn_valid),
    .drn_data      (se_drn_data),
    .drn_last      (se_drn_last),
    .drn_avail     (se_drn_avail),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (se_scan_out)
  );
  // Instance 2, nw
  wire         nw_rst;
  wire [511:0] nw_smp_data;
  wire         nw_smp_sync;
  wire         nw_cfg_req_valid;
  wire         nw_cfg_req_write;
  wire   [9:0] nw_cfg_req_addr;
  wire   [3:0] nw_cfg_req_strb;
  wire  [31:0] nw_cfg_req_wdata;
  wire   [3:0] nw_cfg_req_tag;
  wire         nw_cfg_rsp_valid;
  wire   [3:0] nw_cfg_rsp_tag;
  wire  [31:0] nw_cfg_rsp_rdata;
  wire         nw_drn_req;
  wire         nw_drn_valid;
  wire [255:0] nw_drn_data;
  wire         nw_drn_last;
  wire   [9:0] nw_drn_avail;
  // verilator lint_off UNUSEDSIGNAL
  wire   [7:0] nw_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  trc_station_s1 u_station_s1_nw (
    .clk               (core_clk),
    .sample_in         (sample_s0[1535:1024]),
    .sync_in           (sync_q),
    .smp_data          (nw_smp_data),
    .smp_sync          (nw_smp_sync),
    .rst_in            (core_rst),
    .rst_out           (nw_rst),
    .cfg_req_valid_in  (cfg_req_valid[2]),
    .cfg_req_write_in  (cfg_req_write),
    .cfg_req_addr_in   (cfg_req_addr),
    .cfg_req_strb_in   (cfg_req_strb),
    .cfg_req_wdata_in  (cfg_req_wdata),
    .cfg_req_tag_in    (cfg_req_tag),
    .cfg_req_valid     (nw_cfg_req_valid),
    .cfg_req_write     (nw_cfg_req_write),
    .cfg_req_addr      (nw_cfg_req_addr),
    .cfg_req_strb      (nw_cfg_req_strb),
    .cfg_req_wdata     (nw_cfg_req_wdata),
    .cfg_req_tag       (nw_cfg_req_tag),
    .cfg_rsp_valid     (nw_cfg_rsp_valid),
    .cfg_rsp_tag       (nw_cfg_rsp_tag),
    .cfg_rsp_rdata     (nw_cfg_rsp_rdata),
    .cfg_rsp_valid_out (cfg_rsp_valid[2]),
    .cfg_rsp_tag_out   (cfg_rsp_tag[11:8]),
    .cfg_rsp_rdata_out (cfg_rsp_rdata[95:64]),
    .drn_req_in        (drn_req[2]),
    .drn_req           (nw_drn_req),
    .drn_valid         (nw_drn_valid),
    .drn_data          (nw_drn_data),
    .drn_last          (nw_drn_last),
    .drn_avail         (nw_drn_avail),
    .drn_valid_out     (line_s1_valid[2]),
    .drn_data_out      (line_s1_data[767:512]),
    .drn_last_out      (line_s1_last[2]),
    .drn_avail_out     (avail[2])
  );

  trc_capture u_capture_nw (
    .clk           (core_clk),
    .rst           (nw_rst),
    .smp_data      (nw_smp_data),
    .smp_sync      (nw_smp_sync),
    .cfg_req_valid (nw_cfg_req_valid),
    .cfg_req_write (nw_cfg_req_write),
    .cfg_req_addr  (nw_cfg_req_addr),
    .cfg_req_strb  (nw_cfg_req_strb),
    .cfg_req_wdata (nw_cfg_req_wdata),
    .cfg_req_tag   (nw_cfg_req_tag),
    .cfg_rsp_valid (nw_cfg_rsp_valid),
    .cfg_rsp_tag   (nw_cfg_rsp_tag),
    .cfg_rsp_rdata (nw_cfg_rsp_rdata),
    .drn_req       (nw_drn_req),
    .drn_valid     (nw_drn_valid),
    .drn_data      (nw_drn_data),
    .drn_last      (nw_drn_last),
    .drn_avail     (nw_drn_avail),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (nw_scan_out)
  );
  // Instance 3, ne
  wire         ne_rst;
  wire [511:0] ne_smp_data;
  wire         ne_smp_sync;
  wire         ne_cfg_req_valid;
  wire         ne_cfg_req_write;
  wire   [9:0] ne_cfg_req_addr;
  wire   [3:0] ne_cfg_req_strb;
  wire  [31:0] ne_cfg_req_wdata;
  wire   [3:0] ne_cfg_req_tag;
  wire         ne_cfg_rsp_valid;
  wire   [3:0] ne_cfg_rsp_tag;
  wire  [31:0] ne_cfg_rsp_rdata;
  wire         ne_drn_req;
  wire         ne_drn_valid;
  wire [255:0] ne_drn_data;
  wire         ne_drn_last;
  wire   [9:0] ne_drn_avail;
  // verilator lint_off UNUSEDSIGNAL
  wire   [7:0] ne_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  trc_station_s1 u_station_s1_ne (
    .clk               (core_clk),
    .sample_in         (sample_s0[2047:1536]),
    .sync_in           (sync_q),
    .smp_data          (ne_smp_data),
    .smp_sync          (ne_smp_sync),
    .rst_in            (core_rst),
    .rst_out           (ne_rst),
    .cfg_req_valid_in  (cfg_req_valid[3]),
    .cfg_req_write_in  (cfg_req_write),
    .cfg_req_addr_in   (cfg_req_addr),
    .cfg_req_strb_in   (cfg_req_strb),
    .cfg_req_wdata_in  (cfg_req_wdata),
    .cfg_req_tag_in    (cfg_req_tag),
    .cfg_req_valid     (ne_cfg_req_valid),
    .cfg_req_write     (ne_cfg_req_write),
    .cfg_req_addr      (ne_cfg_req_addr),
    .cfg_req_strb      (ne_cfg_req_strb),
    .cfg_req_wdata     (ne_cfg_req_wdata),
    .cfg_req_tag       (ne_cfg_req_tag),
    .cfg_rsp_valid     (ne_cfg_rsp_valid),
    .cfg_rsp_tag       (ne_cfg_rsp_tag),
    .cfg_rsp_rdata     (ne_cfg_rsp_rdata),
    .cfg_rsp_valid_out (cfg_rsp_valid[3]),
    .cfg_rsp_tag_out   (cfg_rsp_tag[15:12]),
    .cfg_rsp_rdata_out (cfg_rsp_rdata[127:96]),
    .drn_req_in        (drn_req[3]),
    .drn_req           (ne_drn_req),
    .drn_valid         (ne_drn_valid),
    .drn_data          (ne_drn_data),
    .drn_last          (ne_drn_last),
    .drn_avail         (ne_drn_avail),
    .drn_valid_out     (line_s1_valid[3]),
    .drn_data_out      (line_s1_data[1023:768]),
    .drn_last_out      (line_s1_last[3]),
    .drn_avail_out     (avail[3])
  );

  trc_capture u_capture_ne (
    .clk           (core_clk),
    .rst           (ne_rst),
    .smp_data      (ne_smp_data),
    .smp_sync      (ne_smp_sync),
    .cfg_req_valid (ne_cfg_req_valid),
    .cfg_req_write (ne_cfg_req_write),
    .cfg_req_addr  (ne_cfg_req_addr),
    .cfg_req_strb  (ne_cfg_req_strb),
    .cfg_req_wdata (ne_cfg_req_wdata),
    .cfg_req_tag   (ne_cfg_req_tag),
    .cfg_rsp_valid (ne_cfg_rsp_valid),
    .cfg_rsp_tag   (ne_cfg_rsp_tag),
    .cfg_rsp_rdata (ne_cfg_rsp_rdata),
    .drn_req       (ne_drn_req),
    .drn_valid     (ne_drn_valid),
    .drn_data      (ne_drn_data),
    .drn_last      (ne_drn_last),
    .drn_avail     (ne_drn_avail),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (ne_scan_out)
  );
  // Drain
  wire         line_valid;
  wire         line_last;
  wire   [1:0] line_instance;
  wire [255:0] line_data;
  wire   [4:0] fifo_fill;
  wire  [31:0] lines_sw;
  wire  [31:0] lines_se;
  wire  [31:0] lines_nw;
  wire  [31:0] lines_ne;
  wire   [3:0] drain_mask;
  wire   [9:0] wait_sw;
  wire   [9:0] wait_se;
  wire   [9:0] wait_nw;
  wire   [9:0] wait_ne;

  trc_drain_arbiter #(
    .DEPTH      (FIFO_DEPTH),
    .ROUND_TRIP (DRAIN_ROUND_TRIP),
    .AVAIL_TRIP (DRAIN_AVAIL_TRIP)
  ) u_drain_arbiter (
    .clk      (core_clk),
    .rst      (core_rst),
    .avail_sw (avail[0]),
    .avail_se (avail[1]),
    .avail_nw (avail[2]),
    .avail_ne (avail[3]),
    .fill     (fifo_fill),
    .mask     (drain_mask),
    .drn_req  (drn_req),
    .wait_sw  (wait_sw),
    .wait_se  (wait_se),
    .wait_nw  (wait_nw),
    .wait_ne  (wait_ne)
  );

  trc_drain_return u_drain_return (
    .clk           (core_clk),
    .rst           (core_rst),
    .s1_valid      (line_s1_valid),
    .s1_last       (line_s1_last),
    .s1_data       (line_s1_data),
    .line_valid    (line_valid),
    .line_last     (line_last),
    .line_instance (line_instance),
    .line_data     (line_data)
  );

  trc_trace_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_trace_fifo (
    .clk            (core_clk),
    .rst            (core_rst),
    .line_valid     (line_valid),
    .line_last      (line_last),
    .line_instance  (line_instance),
    .line_data      (line_data),
    .fill           (fifo_fill),
    .stream_stall   (stream_stall_set),
    .trace_ready    (trace_ready),
    .trace_valid    (trace_valid),
    .trace_data     (trace_data),
    .trace_instance (trace_instance),
    .trace_last     (trace_last),
    .lines_sw       (lines_sw),
    .lines_se       (lines_se),
    .lines_nw       (lines_nw),
    .lines_ne       (lines_ne)
  );

  // AXI port and register block
  wire        req_pulse;
  wire        req_write;
  wire [15:2] req_addr;
  wire [31:0] req_wdata;
  wire  [3:0] req_strb;
  wire        port_reset;
  wire        rsp_pulse;
  wire  [1:0] rsp_resp;
  wire [31:0] rsp_rdata;

  trc_axi_slave u_axi_slave (
    .axi_clk     (axi_clk),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr[15:2]),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr[15:2]),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .lock        (lock),
    .core_rst    (core_rst),
    .req_pulse   (req_pulse),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .port_reset  (port_reset),
    .rsp_pulse   (rsp_pulse),
    .rsp_resp    (rsp_resp),
    .rsp_rdata   (rsp_rdata)
  );

  trc_axi_regs u_axi_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .axi_edge        (gate_enable),
    .axi_edge_next   (gate_enable_next),
    .req_pulse       (req_pulse),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strb        (req_strb),
    .port_reset      (port_reset),
    .rsp_pulse       (rsp_pulse),
    .rsp_resp        (rsp_resp),
    .rsp_rdata       (rsp_rdata),
    .lock            (lock),
    .lock_lost       (lock_lost),
    .lock_lost_clear (lock_lost_clear),
    .stream_stall       (stream_stall),
    .stream_stall_clear (stream_stall_clear),
    .timestamp       (timestamp),
    .lines_sw        (lines_sw),
    .lines_se        (lines_se),
    .lines_nw        (lines_nw),
    .lines_ne        (lines_ne),
    .wait_sw         (wait_sw),
    .wait_se         (wait_se),
    .wait_nw         (wait_nw),
    .wait_ne         (wait_ne),
    .drain_mask      (drain_mask),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_strb    (cfg_req_strb),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_req_tag     (cfg_req_tag),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_tag     (cfg_rsp_tag),
    .cfg_rsp_rdata   (cfg_rsp_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
