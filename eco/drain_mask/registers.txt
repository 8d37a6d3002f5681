# Registers of release 1.0 whose next state the drain mask changes; the new drain_mask flops are found as
# the registers that only the patched synthesis has. Patterns as fnmatch reads them: [[] and []] stand for brackets.
u_axi_regs.answer_rdata[[]0[]]*
u_axi_regs.answer_rdata[[]1[]]*
u_axi_regs.answer_rdata[[]2[]]*
u_axi_regs.answer_rdata[[]3[]]*
u_drain_arbiter.drn_req*
u_drain_arbiter.grant*
u_drain_arbiter.quantum*
u_drain_arbiter.flight_valid[[]0[]]*
u_drain_arbiter.flight_instance[[]0[]]*
u_drain_arbiter.flight_count*
u_drain_arbiter.flight_total*
