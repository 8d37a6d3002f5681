# Port groups of laterite_trc

# AXI4-Lite
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# trace stream
set trace_inputs [get_ports trace_ready]
set trace_outputs [get_ports {trace_valid trace_data[*] trace_instance[*] trace_last}]

# chip controls
set chip_inputs [get_ports {sync_in rst_n div_phase}]

# scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Every port that carries data, so not the clocks, the mode pins or the analog probe and pll_ref.
set data_inputs [concat $axi_inputs $trace_inputs $chip_inputs $scan_inputs]
set data_outputs [concat $axi_outputs $trace_outputs $scan_outputs]
set driven_inputs [concat $data_inputs [get_ports {scan_clk scan_en test_mode probe[*] pll_ref}]]
