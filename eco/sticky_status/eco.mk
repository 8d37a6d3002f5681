# Release 1.3: the STATUS sticky bits LINE_LOST (partition) and STREAM_STALL (top), made on release
# 1.2's routed layouts from spare cells alone
ECO_MODE := metal
ECO_LEVELS := trc_capture laterite_trc

# routing layers of each level's changed nets (doc/plan.rst, Release 1.3)
ECO_LAYERS_trc_capture := M2 M6
ECO_LAYERS_laterite_trc := M2 M5
