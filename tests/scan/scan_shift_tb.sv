// Scan shift of the routed top with its partitions' netlists
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 200;
  localparam int SPARE = 100;
  localparam real PERIOD = 5.0;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  laterite_trc dut (
    .probe       ('0),
    .pll_ref     (1'b0),
    .trace_valid (),
    .trace_ready (1'b0),
    .trace_data  (),
    .trace_instance (),
    .trace_last  (),
    .axi_aresetn (1'b0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  ('0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .sync_in     (1'b0),
    .rst_n       (1'b0),
    .div_phase   (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // expected chains
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN];
  int errors [CHAINS];
  int longest = 0;
  bit seen [CHAINS][$];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_shift: FAIL, no +length%0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("scan_shift: FAIL, no +invert%0d", chain);
        $fatal(1);
      end
      errors[chain] = 0;
      longest = length[chain] > longest ? length[chain] : longest;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
  end

  // Where a lost pattern did come out, to tell a wrong length from a broken chain
  task automatic find_pattern(int chain);
    for (int shift = 0; shift + PATTERN <= seen[chain].size(); shift++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int bit_index;
        for (bit_index = 0; bit_index < PATTERN; bit_index++) begin
          if (seen[chain][shift + bit_index] !== (pattern[chain][bit_index] ^ polarity[0])) break;
        end
        if (bit_index == PATTERN) begin
          $display("scan_shift: chain %0d carries the pattern after %0d cycles%s", chain, shift,
            polarity != invert[chain] ? ", inverted" : "");
          return;
        end
      end
    end
    $display("scan_shift: chain %0d never carries the pattern", chain);
  endtask

  // Bit k goes in just after edge k and is taken at edge k+1. After a chain of n flops it shows at
  // scan_out from edge k+n, and is strobed just before the next edge.
  int cycle = 0;
  always @(posedge scan_clk) begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] <= cycle < PATTERN ? pattern[chain][cycle] : 1'($urandom);
    end
    #3;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_index;
      seen[chain].push_back(scan_out[chain]);
      bit_index = cycle - length[chain];
      if (bit_index >= 0 && bit_index < PATTERN) begin
        if (scan_out[chain] !== (pattern[chain][bit_index] ^ invert[chain])) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("scan_shift: chain %0d bit %0d out %b, expected %b", chain, bit_index, scan_out[chain],
              pattern[chain][bit_index] ^ invert[chain]);
          end
        end
      end
    end
    cycle++;
    if (cycle == longest + PATTERN + SPARE) begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift: chain %0d length %0d, %0d of %0d bits wrong", chain, length[chain], errors[chain],
          PATTERN);
        failed += errors[chain] != 0;
        if (errors[chain] != 0) begin
          find_pattern(chain);
        end
      end
      if (failed) begin
        $display("scan_shift: FAIL, %0d chains lost the pattern", failed);
        $fatal(1);
      end
      $display("scan_shift: PASS, %0d chains", CHAINS);
      $finish;
    end
  end

endmodule
