# Paths of the drain mask, timed in the flat timing of the ECO layout
mask_to_arbiter u_axi_regs.drain_mask* u_drain_arbiter.*
mask_readback u_axi_regs.drain_mask* u_axi_regs.answer_rdata*
mask_write u_axi_regs.* u_axi_regs.drain_mask*
into_arbiter * u_drain_arbiter.*
