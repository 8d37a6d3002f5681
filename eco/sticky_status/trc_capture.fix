# LINE_LOST, instance STATUS bit 5, on spare_bank_2 (doc/plan.rst, Release 1.3)

# registers of the register block
register valid cfg_valid_q$_SDFF_PP0_
register write cfg_write_q$_DFF_P_
register rst rst_q$_DFF_P_
register strobe0 cfg_strb_q[0]$_DFF_P_
register wdata5 cfg_wdata_q[5]$_DFF_P_
register drop u_bank_ctrl.drop_event$_SDFF_PP0_
register addr[0:9] cfg_addr_q[%d]$_DFF_P_ near 3

# taps
tap write_n = not (valid and write)
tap status_n = addr != 3
tap strobe0 = strobe0
tap wdata5_n = not wdata5
tap drop_n = not drop
tap run = not rst
tap read = valid and not write and not rst
pin rdata5_old = u_cfg_regs.rsp_rdata[5]$_SDFF_PP0_/D

# clear, sticky bit and read
group spare_bank_2
gate status_write NOR2xp67 A=write_n B=status_n
gate status_write_n NAND2xp5 A=status_write B=strobe0
gate lost_clear NOR2xp67 A=status_write_n B=wdata5_n
gate lost_hold OAI21xp5 A1=line_lost_n A2=lost_clear B=drop_n
gate lost_next_n NAND2xp5 A=run B=lost_hold
gate lost_next INVx2 A=lost_next_n
flop line_lost_n SDFHx1 D=lost_next leaf=u_cfg_regs.rsp_rdata[5]$_SDFF_PP0_ register=u_cfg_regs.line_lost$_SDFF_PP0_
gate lost_read AOI22xp5 A1=status_n A2=status_n B1=line_lost_n B2=line_lost_n
gate rdata5_read AOI21xp5 A1=read A2=lost_read B=rdata5_old
gate rdata5_next INVx2 A=rdata5_read
move u_cfg_regs.rsp_rdata[5]$_SDFF_PP0_/D rdata5_next
