# Port groups of trc_capture

# Every one of these is registered at the boundary, and the top's S1 station holds the other end.
set boundary_inputs [get_ports {rst smp_data[*] smp_sync cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_strb[*] cfg_req_wdata[*] cfg_req_tag[*] drn_req}]
set boundary_outputs [get_ports {cfg_rsp_valid cfg_rsp_tag[*] cfg_rsp_rdata[*] drn_valid drn_data[*] drn_last drn_avail[*]}]

# scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set driven_inputs [concat $boundary_inputs $scan_inputs [get_ports {scan_en test_mode}]]
