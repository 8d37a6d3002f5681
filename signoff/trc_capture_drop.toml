# The partition's static drop with each SRAM accessed in every cycle, as in a bank fill while the other
# bank is read: 2 x 1.345 pJ x 1.41 GHz + 0.13 mW = 3.92 mW, over the specification's 3 mW, added to each
# SRAM's workload power
include = ["signoff/trc_capture.toml"]
name = "trc_capture_drop"

[power]
macro_mw.fakeram_256x64 = 3.92
