// Four-state reset run of laterite_trc: no control output may be X or Z after reset
`timescale 1ns/1ps

module laterite_trc_xcheck;

  localparam real CORE_PERIOD = 0.709;
  localparam real SCAN_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 500;

  // inputs, all known from time 0
  // The READY inputs stay low, so a register that only a transfer would clear keeps its X.
  logic [255:0] probe = '0;
  logic         pll_ref = 1'b0;
  logic         trace_ready = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic  [15:0] axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic  [31:0] axi_wdata = '0;
  logic   [3:0] axi_wstrb = '0;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic  [15:0] axi_araddr = '0;
  logic         axi_rready = 1'b0;
  logic         sync_in = 1'b0;
  logic         rst_n = 1'b0;
  logic         div_phase = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic   [7:0] scan_in = '0;

  // outputs
  wire          trace_valid;
  wire  [255:0] trace_data;
  wire    [1:0] trace_instance;
  wire          trace_last;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire    [1:0] axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire   [31:0] axi_rdata;
  wire    [1:0] axi_rresp;
  wire    [7:0] scan_out;

  laterite_trc dut (
    .probe          (probe),
    .pll_ref        (pll_ref),
    .trace_valid    (trace_valid),
    .trace_ready    (trace_ready),
    .trace_data     (trace_data),
    .trace_instance (trace_instance),
    .trace_last     (trace_last),
    .axi_aresetn    (axi_aresetn),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .sync_in        (sync_in),
    .rst_n          (rst_n),
    .div_phase      (div_phase),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  // The sampler model passes pll_ref through as its PLL clock.
  always #(CORE_PERIOD / 2.0) pll_ref = ~pll_ref;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // sampler feed
  initial begin
    trc_sampler_feed::lock = 1'b1;
    foreach (trc_sampler_feed::word[n]) trc_sampler_feed::word[n] = 8'h00;
  end

  // chip divider
  // div_phase is high in every other core cycle, as the chip drives it, so the AXI clock runs at
  // half the core rate and one AXI cycle is two core cycles.
  always @(negedge pll_ref) div_phase <= ~div_phase;

  // resets and checks
  // Every register starts at X. Both resets are held low for exactly their minimum lengths, with
  // the PLL locked and all clocks running. Inputs change on the falling edge and outputs are read
  // there, half a cycle after the rising edge that launched them. scan_out is left out: the chains
  // are stitched only in the layout, so there it shows the last flop of each chain, which no reset
  // needs to clear. Every output is watched to the end, so the report gives each unknown output
  // with the first cycle it was seen.
  int cycle = 0;
  int checked = 0;
  string unknown = "";
  bit seen [string];

  task automatic expect_known(string name, logic [1:0] value);
    if ($isunknown(value) && !seen.exists(name)) begin
      seen[name] = 1'b1;
      unknown = {unknown, unknown == "" ? "" : ", ",
                 $sformatf("%s (%b in cycle %0d)", name, value, checked)};
    end
  endtask

  always @(negedge pll_ref) begin
    cycle <= cycle + 1;
    if (cycle == CORE_RESET_CYCLES) rst_n <= 1'b1;
    if (cycle == 2 * AXI_RESET_CYCLES) axi_aresetn <= 1'b1;
    if (cycle > 2 * AXI_RESET_CYCLES && checked < CHECK_CYCLES) begin
      expect_known("trace_valid", {1'b0, trace_valid});
      expect_known("trace_last", {1'b0, trace_last});
      expect_known("trace_instance", trace_instance);
      expect_known("axi_awready", {1'b0, axi_awready});
      expect_known("axi_wready", {1'b0, axi_wready});
      expect_known("axi_bvalid", {1'b0, axi_bvalid});
      expect_known("axi_bresp", axi_bresp);
      expect_known("axi_arready", {1'b0, axi_arready});
      expect_known("axi_rvalid", {1'b0, axi_rvalid});
      expect_known("axi_rresp", axi_rresp);
      checked <= checked + 1;
    end
    if (checked == CHECK_CYCLES) begin
      if (unknown != "") begin
        $error("xcheck: FAIL, unknown after reset: %s", unknown);
      end else begin
        $display("xcheck: PASS, 10 control outputs known in each of %0d cycles after reset", checked);
      end
      $finish;
    end
  end

  // A run that never reaches the end of its checks has failed.
  initial begin
    #((2 * AXI_RESET_CYCLES + CHECK_CYCLES + 100) * CORE_PERIOD);
    $error("xcheck: FAIL, time-out after %0d checked cycles", checked);
    $finish;
  end

endmodule
