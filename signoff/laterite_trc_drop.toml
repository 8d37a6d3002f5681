# The top's static drop with each partition at the power of its own drop run, which make drop-include
# writes to the file under build/
include = ["signoff/laterite_trc.toml", "build/drop/trc_capture_power.toml"]
name = "laterite_trc_drop"
