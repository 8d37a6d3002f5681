// Sample and sync latency of the routed top, from the sampler's launch to each partition's input register
`timescale 1ns/1ps

module latency_tb;

  localparam int INSTANCES = 4;
  localparam int BITS = 512;
  localparam int CYCLES = 40;
  localparam int HISTORY = 16;
  localparam real PERIOD = 0.709;

  logic pll_ref = 1'b0;
  logic rst_n = 1'b0;
  logic sync_in = 1'b0;

  laterite_trc dut (
    .probe       ('0),
    .pll_ref     (pll_ref),
    .trace_valid (),
    .trace_ready (1'b1),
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
    .sync_in     (sync_in),
    .rst_n       (rst_n),
    .div_phase   (1'b0),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  always #(PERIOD / 2) pll_ref = ~pll_ref;

  // input registers of the partitions, as seen at their ports
  logic [BITS-1:0] held [INSTANCES];
  logic held_sync [INSTANCES];
  `include "latency_probes.svh"

  // A word depends on the launch and the probe, so every launch in the history differs.
  function automatic logic [7:0] word_of(longint launch, int probe);
    longint unsigned mixed = (launch + 1) * 64'h9E3779B97F4A7C15 ^ (probe + 1) * 64'hC2B2AE3D27D4EB4F;
    mixed ^= mixed >> 29;
    mixed *= 64'hBF58476D1CE4E5B9;
    return mixed[39:32];
  endfunction

  function automatic logic [BITS-1:0] slice_of(longint launch, int partition);
    logic [BITS-1:0] bits;
    for (int probe = 0; probe < 64; probe++) begin
      bits[8*probe +: 8] = word_of(launch, 64 * partition + probe);
    end
    return bits;
  endfunction

  // feed for the next rise, half a period ahead
  always @(negedge pll_ref) begin
    for (int probe = 0; probe < 256; probe++) begin
      trc_sampler_feed::word[probe] = word_of(trc_sampler_feed::launches, probe);
    end
  end

  int edge_count = 0;
  longint launch_edge [longint];
  int data_latency [INSTANCES][$];
  int sync_latency [INSTANCES];
  logic idle_sync [INSTANCES];
  int sync_edge = -1;
  int unmatched = 0;

  always @(posedge pll_ref) begin
    edge_count++;
    #0.2;
    launch_edge[trc_sampler_feed::launches - 1] = edge_count;
    if (edge_count > 40) begin
      for (int partition = 0; partition < INSTANCES; partition++) begin
        int found;
        found = -1;
        for (longint launch = trc_sampler_feed::launches - 1;
             launch >= 0 && launch >= trc_sampler_feed::launches - HISTORY; launch--) begin
          if (held[partition] === slice_of(launch, partition)) begin
            found = edge_count - launch_edge[launch];
          end
        end
        if (found < 0) begin
          unmatched++;
        end
        data_latency[partition].push_back(found);
        if (sync_edge < 0) begin
          idle_sync[partition] = held_sync[partition];
        end else if (sync_latency[partition] < 0 && held_sync[partition] !== idle_sync[partition]) begin
          sync_latency[partition] = edge_count - sync_edge;
        end
      end
    end
  end

  initial begin
    trc_sampler_feed::lock = 1'b1;
    for (int partition = 0; partition < INSTANCES; partition++) begin
      sync_latency[partition] = -1;
    end
    repeat (20) @(posedge pll_ref);
    #0.3 rst_n = 1'b1;
    repeat (40) @(posedge pll_ref);

    // sync_in high for exactly the edge sync_edge
    #0.3 sync_in = 1'b1;
    @(posedge pll_ref);
    // The count is read after the edge's increment, which another process makes at the same time.
    #0.1 sync_edge = edge_count;
    #0.2 sync_in = 1'b0;
    repeat (CYCLES) @(posedge pll_ref);
    #0.3;

    for (int partition = 0; partition < INSTANCES; partition++) begin
      int low, high;
      low = 1000;
      high = -1;
      for (int index = 0; index < data_latency[partition].size(); index++) begin
        low = data_latency[partition][index] < low ? data_latency[partition][index] : low;
        high = data_latency[partition][index] > high ? data_latency[partition][index] : high;
      end
      $display("latency: partition %0d samples %0d to %0d cycles over %0d cycles, sync %0d cycles", partition, low,
        high, data_latency[partition].size(), sync_latency[partition]);
    end
    $display("latency: %0d cycles held no recent sample", unmatched);
    $finish;
  end

endmodule
