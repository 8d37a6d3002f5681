# Release 1.3: the STATUS sticky bits LINE_LOST (partition) and STREAM_STALL (top), made on release
# 1.2's routed layouts from spare cells alone
ECO_MODE := metal
ECO_LEVELS := trc_capture laterite_trc

# routing layers of each level's changed nets (doc/plan.rst, Release 1.3)
ECO_LAYERS_trc_capture := M2 M6
ECO_LAYERS_laterite_trc := M2 M5

# the gate-level run's test, which sets and clears each bit, and the pictures' windows (um)
ECO_GATESIM_TEST := +test=sticky
ECO_PICTURE_AREA_trc_capture := 62 140 118 185
ECO_PICTURE_AREA_laterite_trc := 120 350 175 420

# sticky-bit mutants of the patched RTL, each against the bench's sticky parts
STICKY_MUTANTS_BUILD ?= $(BUILD)/sticky_mutants

.PHONY: sticky-mutants
sticky-mutants:
	MUTANTS_BUILD=$(STICKY_MUTANTS_BUILD) JOBS=4 bash tests/sticky_mutants/run.sh
