# Paths of the sticky status bits, timed in the flat timing of the release 1.3 layouts
line_lost_next * u_capture_*/spare_bank_2_sdfhx1_0
line_lost_read u_capture_*/spare_bank_2_sdfhx1_0 u_capture_*/u_cfg_regs.rsp_rdata?5?*
status_read_partition * u_capture_*/u_cfg_regs.rsp_rdata?5?*
stream_stall_next * spare_arbiter_2_sdfhx1_0
stream_stall_set u_trace_fifo.* spare_arbiter_2_sdfhx1_0
stream_stall_read spare_arbiter_2_sdfhx1_0 u_axi_regs.answer_rdata?2?*
status_read_top * u_axi_regs.answer_rdata?2?*
