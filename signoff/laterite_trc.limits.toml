# Laterite-TRC subsystem top (laterite_trc): limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the planned 25,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # VDDA's 2% at the sampler, and the top's 2% share of the 3% VDD budget

[timing]

# Core clock from the sampler's PLL, divided AXI clock, scan shift clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
optional = true
uncertainty_ns = [0.008, 0.021]

# AXI4-Lite, timed on axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Trace stream outputs
[[timing.port]]
name = "trace_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Chip sync
[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Other functional ports (rst_n, div_phase, trace_ready)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.trc_sampler = 18.0

# Drain throughput of the workload run: lines out per 1000 cycles while lines wait and trace_ready is high
[[goal]]
figure = "bench_drain_lines_per_kcycle"
min = 1000

# Outline at RTL freeze: 368.6 x 420.1 um, four instances at 62% utilization, the spine and one channel
[[goal]]
figure = "die_area_um2"
max = 155500
