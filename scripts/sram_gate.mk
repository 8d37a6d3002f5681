# SRAM clock edges against the lines drained, on the workload run
# The monitor is built beside the locked bench from the sources that BENCH_DESIGN names, so the mutant
# run points it at a mutated copy of rtl/ with a design file and a folder of its own.

include tools/monitor_bench.mk

.PHONY: sram-gate-check sram-gate-mutants test-sram-edges

SRAM_GATE_DIR ?= $(BUILD)/sram_gate/rtl
SRAM_GATE_MONITOR := tests/sram_gate/trc_sram_edges.sv
SRAM_GATE_PERIOD := $(call bench_field,[str(d['clocks'][0]['period_ns'])])
SRAM_GATE_SECONDS ?= 600

$(SRAM_GATE_DIR)/built: $(SRAM_GATE_MONITOR) $(BENCH_RTL) $(BENCH_TB) $(BENCH_DESIGN) tools/monitor_bench.mk
	$(call monitor_bench_build,$(SRAM_GATE_DIR),$(SRAM_GATE_MONITOR))
	touch $@

# The run's exit status goes to the check, which fails on any status but 0.
sram-gate-check: $(SRAM_GATE_DIR)/built
	timeout $(SRAM_GATE_SECONDS) $(call monitor_bench_run,$(SRAM_GATE_DIR),+test=workload +period_ns=$(SRAM_GATE_PERIOD)) \
	  > $(SRAM_GATE_DIR)/run.log 2>&1; \
	python3 tests/sram_gate/sram_edges.py --log $(SRAM_GATE_DIR)/run.log --exit-status $$? \
	  | tee $(SRAM_GATE_DIR)/check.log

sram-gate-mutants:
	bash tests/sram_gate/run_mutants.sh

test-sram-edges:
	bash tests/sram_gate/cases/run.sh
