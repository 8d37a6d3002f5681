# Top-level testbench runs: Verilator as sign-off builds it, and poppy in four states
#
# Runs alone as `make -f tools/bench.mk bench` or `bench-sim`, or included by the Makefile.

ifndef SIM
include tools/tools.mk
endif

BENCH_BUILD ?= build/bench
BENCH_SEED ?= 1
BENCH_DESIGN := designs/laterite_trc.json
BENCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS := $(BENCH_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(BENCH_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(BENCH_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

bench_field = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")
BENCH_RTL := $(call bench_field,d['files'])
BENCH_TB := $(call bench_field,d['bench']['files'])
BENCH_TOP := $(call bench_field,[d['bench']['top']])
BENCH_RUNS = python3 tools/bench_runs.py --design $(BENCH_DESIGN)

.PHONY: bench bench-build bench-sim

# sign-off's build: --binary --timing, warnings never stop it
BENCH_BIN := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_DESIGN) tools/bench.mk
	@mkdir -p $(BENCH_BUILD)/verilator
	( time verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) ) \
	  > $(BENCH_BUILD)/verilator_build.log 2>&1 || { tail -20 $(BENCH_BUILD)/verilator_build.log; exit 1; }
	@tail -3 $(BENCH_BUILD)/verilator_build.log

bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	$(BENCH_RUNS) --logs $(BENCH_BUILD)/verilator -- $(BENCH_BIN)

# Four-state runs from X, one compile per run. The kit cells only supply modules, and their
# specify blocks are left out because the RTL is judged without delays. The seed goes to the
# simulator and to the bench's own stimulus.
BENCH_SIM_RUN = $(SIM) sim --threads 1 --build-threads 2 --seed $(BENCH_SEED) -nospecify --top $(BENCH_TOP) \
  $(BENCH_TB) $(BENCH_RTL) $(addprefix -v ,$(BENCH_CELLS)) +seed=$(BENCH_SEED)

bench-sim:
	$(BENCH_RUNS) --logs $(BENCH_BUILD)/sim_seed$(BENCH_SEED) -- $(BENCH_SIM_RUN)
