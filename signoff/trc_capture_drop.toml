# The partition's static drop with the specification's 3 mW added to each SRAM's workload power
include = ["signoff/trc_capture.toml"]
name = "trc_capture_drop"

[power]
macro_mw.fakeram_256x64 = 3.0
