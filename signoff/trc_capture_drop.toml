# The partition's static drop with each SRAM at the specification's 3 mW over its workload power
include = ["signoff/trc_capture.toml"]
name = "trc_capture_drop"

[power]
macro_mw.fakeram_256x64 = 3.0
