# STREAM_STALL, top STATUS bit 2, on spare_arbiter_2, spare_grid_0_8 and spare_registers_0
# (doc/plan.rst, Release 1.3)

# registers of the register block, the reset control and the output FIFO
register state[0:2] u_axi_regs.state[%d]$_DFFE_PP_ near 1
register write u_axi_regs.write$_DFFE_PP_
register addr[2:15] u_axi_regs.addr[%d]$_DFFE_PP_ near 4
register strobe0 u_axi_regs.strb[0]$_DFFE_PP_
register wdata2 u_axi_regs.wdata[2]$_DFFE_PP_
register rst u_reset_ctrl.core_rst$_DFF_P_
register rst_n_q u_reset_ctrl.rst_n_q$_DFF_P_
register fill[0:4] u_trace_fifo.fill[%d]$_DFF_P_ near 12
register valid u_trace_fifo.trace_valid$_DFFE_PP_
port ready trace_ready

# taps
tap status_low = (addr & 3084) == 4
tap status_high = (addr & 1008) == 0
tap top_read = state == 1 and (addr >> 12) == 0 and not write
tap run = not rst
tap top_decode = state == 1 and (addr >> 12) == 0 and not rst
tap write_pos = write
tap strobe0_n = not strobe0
tap wdata2_n = not wdata2
tap reset_hold = not rst_n_q
tap fill4_n = (fill & 16) == 0
tap fill3_n = (fill & 8) == 0
tap fill2_n = (fill & 4) == 0
tap valid = valid
# trace_ready is taken from its input buffer, ahead of the hold buffers that the FIFO's paths need, and
# passes three spare buffers on the way to the set instead: a tap on the hold chain slowed the FIFO's own
# path from trace_ready to trace_valid from +46.8 to -0.5 ps at SS.
tap ready = ready at input76
pin rdata2_old = u_axi_regs.answer_rdata[2]$_DFFE_PP_/D

# hold delay of trace_ready on its way south
group spare_grid_0_8
gate ready_early BUFx2 A=ready
group spare_registers_0
gate ready_middle BUFx2 A=ready_early
group spare_arbiter_2
gate ready_late BUFx2 A=ready_middle

# set and sticky bit, by the FIFO's fill registers, so that trace_ready passes three gates to the flop
group spare_arbiter_2
gate fifo_full OAI21xp5 A1=fill3_n A2=fill2_n B=fill4_n
gate stall_valid_n NAND2xp5 A=fifo_full B=valid
gate stall_set NOR2xp67 A=stall_valid_n B=ready_late
gate stall INVx2 A=stream_stall_n
gate stall_next_n AOI22xp5 A1=stall A2=stall_clear_n B1=stall_set B2=stall_set
gate stall_next NOR2xp67 A=reset_hold B=stall_next_n
flop stream_stall_n SDFHx1 D=stall_next leaf=u_trace_fifo.fill[3]$_DFF_P_ register=u_reset_ctrl.stream_stall$_DFF_P_

# status word decode
group spare_registers_0
gate status_word_n NAND2xp5 A=status_low B=status_high

# W1C clear
group spare_grid_0_8
gate clear_decode_n NAND2xp5 A=top_decode B=write_pos
gate clear_word NOR2xp67 A=clear_decode_n B=status_word_n
gate clear_data NOR2xp67 A=strobe0_n B=wdata2_n
gate stall_clear_n NAND2xp5 A=clear_word B=clear_data

# read
group spare_registers_0
gate read_select_n NAND2xp5 A=top_read B=run
gate status_read NOR2xp67 A=read_select_n B=status_word_n
gate rdata2_read AOI21xp5 A1=stall A2=status_read B=rdata2_old
gate rdata2_next INVx2 A=rdata2_read
move u_axi_regs.answer_rdata[2]$_DFFE_PP_/D rdata2_next
