# Laterite-TRC capture partition (trc_capture): limits from the specification
kind = "block"
kit = "asap7"
cells = 124000                 # ceiling: twice the planned 62,000 cells of one capture instance

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% VDD budget; the top holds the other 2%

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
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

[routing]
top_layer = "M6"
top_supply_layer = "M6"


# Outline at RTL freeze: 118.1 x 204.1 um, the instance at the specification's 62% utilization
[[goal]]
figure = "die_area_um2"
max = 24200
