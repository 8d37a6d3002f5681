# Project checks beyond sign-off on the routed levels: flat timing, sample latency and scan shift

include tools/own_sim.mk

CHECKS ?= $(BUILD)/checks
OWN_WORK ?= $(BUILD)/work_own
OWN_TOP_ODB ?= $(BUILD)/laterite_trc/final.odb
OWN_CAP_ODB ?= $(BUILD)/trc_capture/final.odb
OWN_CAP_DIR ?= $(BUILD)/trc_capture
OWN_NETLISTS = $(OWN_WORK)/netlists
OWN_ASAP7 := $(FLOW_HOME)/platforms/asap7
OWN_LEFS := $(foreach vt,L R SL,$(OWN_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(OWN_ASAP7)/lef/fakeram_256x64.lef macros/trc_sampler/trc_sampler.lef

.PHONY: flat-timing latency-report scan-shift signoff-own own-netlists test-own-checks prove-packer-mutant \
  prove-marks-mutant

# $(call own_need,CHECK,FILES) fails the check at once when an input is missing.
own_need = @for file in $(2); do test -r $$file || { echo "$(1): FAIL (cannot read $$file)"; exit 1; }; done

# netlists and parasitics
# Both levels are extracted from their final DEF with the platform's rules and the cut layers'
# resistance, as sign-off extracts them, by the open tool: the layout tool's own extraction left
# the vias without resistance and moved the top's shift hold at FF by 2 ps. One SPEF of each
# level serves every corner, since the platform has one rule set.
OWN_TOP_DEF ?= $(patsubst %.odb,%.def,$(OWN_TOP_ODB))
OWN_CAP_DEF ?= $(patsubst %.odb,%.def,$(OWN_CAP_ODB))
OWN_TECH_LEFS := $(OWN_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(OWN_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(OWN_ASAP7)/lef/fakeram_256x64.lef
own_extract = EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_SPEF=$(3) $(VIEW_RUN) scripts/extract.tcl > $(3:.spef=_spef.log) 2>&1 \
  || { tail -n 5 $(3:.spef=_spef.log); exit 1; }

own-netlists:
	$(call own_need,netlists,$(OWN_TOP_ODB) $(OWN_CAP_ODB) $(OWN_TOP_DEF) $(OWN_CAP_DEF))
	@mkdir -p $(OWN_NETLISTS)
	@FLAT_STEP=netlist FLAT_ODB=$(OWN_TOP_ODB) FLAT_NETLIST=$(OWN_NETLISTS)/laterite_trc.v \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(OWN_NETLISTS)/laterite_trc.log 2>&1 || { tail -n 5 $(OWN_NETLISTS)/laterite_trc.log; exit 1; }
	@FLAT_STEP=netlist FLAT_ODB=$(OWN_CAP_ODB) FLAT_NETLIST=$(OWN_NETLISTS)/trc_capture.v \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(OWN_NETLISTS)/trc_capture.log 2>&1 \
	  || { tail -n 5 $(OWN_NETLISTS)/trc_capture.log; exit 1; }
	@$(call own_extract,$(OWN_TOP_DEF),$(OWN_TECH_LEFS) $(OWN_CAP_DIR)/trc_capture.lef macros/trc_sampler/trc_sampler.lef,$(OWN_NETLISTS)/laterite_trc.spef)
	@$(call own_extract,$(OWN_CAP_DEF),$(OWN_TECH_LEFS),$(OWN_NETLISTS)/trc_capture.spef)
	@# Verilator refuses a net named like an instance, as the lockup latches' nets are.
	@perl -pe 's/\b(scan_(?:lockup|retime)_[0-9_]+)\b(?!\s*\()/$${1}_net/g' $(OWN_NETLISTS)/laterite_trc.v \
	  > $(OWN_NETLISTS)/laterite_trc_sim.v

# flat timing
# One session per mode and corner. FLAT_NAMED=1 takes the netlists already written.
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_TOP_NETLIST ?= $(OWN_NETLISTS)/laterite_trc.v
FLAT_CAPTURE_NETLIST ?= $(OWN_NETLISTS)/trc_capture.v
FLAT_TOP_SPEF ?= $(OWN_NETLISTS)/laterite_trc.spef
FLAT_CAPTURE_SPEF ?= $(OWN_NETLISTS)/trc_capture.spef
FLAT_SDC_DIR ?= constraints/laterite_trc
FLAT_PATH_GROUPS ?=
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: $(FLAT_RUNS)
$(FLAT_RUNS): flat-timing-%:
	@mkdir -p $(CHECKS)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	FLAT_STEP=timing FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc \
	  FLAT_PATH_GROUPS=$(FLAT_PATH_GROUPS) \
	  FLAT_SAMPLER_DIR=macros/trc_sampler FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_CAPTURE_NETLIST=$(FLAT_CAPTURE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_CAPTURE_SPEF=$(FLAT_CAPTURE_SPEF) FLAT_REPORT=$(CHECKS)/flat_timing_$*.rpt \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$*.log 2>&1; status=$$?; \
	grep '^flat_timing:' $(CHECKS)/flat_timing_$*.log || tail -n 5 $(CHECKS)/flat_timing_$*.log; \
	test $$status -eq 0 && grep -q '^flat_timing: PASS' $(CHECKS)/flat_timing_$*.log

flat-timing: $(if $(FLAT_NAMED),,own-netlists)
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory $$run FLAT_NAMED=1 || status=1; done; \
	exit $$status

# netlist simulations
# The LVT and SLVT cell models come from the four-state checks' rule.
.PHONY: own-cells
own-cells:
	@$(MAKE) -s --no-print-directory $(XCHECK_VT_CELLS) > /dev/null

# The kit's sequential models update their outputs in the same step as the clock edge, which races
# through the delay-free clock tree. Our own models of those cells take their place.
OWN_SIM_CELLS = $(foreach file,$(XCHECK_KIT_CELLS) $(XCHECK_VT_CELLS),$(if $(findstring _SEQ_,$(notdir $(file))),,$(file))) \
  tests/models/asap7_seq.v
OWN_SIM_MODELS := tb/trc_sampler_feed.sv tb/models/trc_sampler.v tb/models/fakeram_256x64.v
OWN_SIM_NETLISTS = $(OWN_NETLISTS)/laterite_trc_sim.v $(OWN_NETLISTS)/trc_capture.v
OWN_TRACE_NETLISTS = $(OWN_NETLISTS)/laterite_trc.v $(OWN_NETLISTS)/trc_capture.v

# sample and sync latency
# latency-sim runs the simulation alone, on LATENCY_NETLISTS with the probes already written.
LATENCY_WORK = $(OWN_WORK)/latency
LATENCY_LIMIT := 4
LATENCY_NETLISTS ?= $(OWN_SIM_NETLISTS)
LATENCY_REPORT ?= $(CHECKS)/latency.txt

.PHONY: latency-sim
latency-report: own-netlists own-cells
	@mkdir -p $(LATENCY_WORK) $(CHECKS)
	@python3 scripts/latency_report.py $(addprefix --netlist ,$(OWN_TRACE_NETLISTS)) $(addprefix --lef ,$(OWN_LEFS)) \
	  --probes $(LATENCY_WORK)/latency_probes.svh
	@$(MAKE) --no-print-directory latency-sim

latency-sim:
	$(call own_need,latency,$(LATENCY_NETLISTS) $(LATENCY_WORK)/latency_probes.svh)
	@mkdir -p $(dir $(LATENCY_REPORT))
	@$(call netlist_sim,latency_tb,+incdir+$(LATENCY_WORK) $(OWN_SIM_MODELS) tests/latency/latency_tb.sv \
	  $(LATENCY_NETLISTS) $(OWN_SIM_CELLS),$(LATENCY_WORK)) > $(LATENCY_WORK)/sim.log 2>&1 \
	  || { tail -n 5 $(LATENCY_WORK)/sim.log; echo "latency: FAIL (simulation)"; exit 1; }
	@python3 scripts/latency_report.py $(addprefix --netlist ,$(OWN_TRACE_NETLISTS)) --log $(LATENCY_WORK)/sim.log \
	  --report $(LATENCY_REPORT) --limit $(LATENCY_LIMIT)

# scan shift
# scan-shift-sim runs the shift alone, on SCAN_NETLISTS against the lengths in SCAN_PLUSARGS.
SCAN_WORK = $(OWN_WORK)/scan
SCAN_SYNC_FIRST_STAGE := *sync*stage1*
SCAN_NETLISTS ?= $(OWN_SIM_NETLISTS)
SCAN_PLUSARGS ?= $(SCAN_WORK)/plusargs.txt
SCAN_LOG ?= $(CHECKS)/scan_shift.log

.PHONY: scan-shift-sim
scan-shift: own-netlists own-cells
	@mkdir -p $(SCAN_WORK) $(CHECKS)
	@python3 scripts/scan_shift.py --top laterite_trc $(addprefix --netlist ,$(OWN_TRACE_NETLISTS)) \
	  $(addprefix --lef ,$(OWN_LEFS)) --sync-first-stage '$(SCAN_SYNC_FIRST_STAGE)' \
	  --plusargs $(SCAN_WORK)/plusargs.txt --report $(CHECKS)/scan_chains.txt
	@$(MAKE) --no-print-directory scan-shift-sim

scan-shift-sim:
	$(call own_need,scan_shift,$(SCAN_NETLISTS) $(SCAN_PLUSARGS))
	@mkdir -p $(SCAN_WORK) $(dir $(SCAN_LOG))
	@$(call netlist_sim,scan_shift_tb,$(OWN_SIM_MODELS) tests/scan/scan_shift_tb.sv $(SCAN_NETLISTS) $(OWN_SIM_CELLS),$(SCAN_WORK),$$(cat $(SCAN_PLUSARGS))) \
	  > $(SCAN_LOG) 2>&1; status=$$?; \
	  grep '^scan_shift:' $(SCAN_LOG) || tail -n 5 $(SCAN_LOG); \
	  test $$status -eq 0 && grep -q '^scan_shift: PASS' $(SCAN_LOG)

# equivalence of the packer's surviving mutant, by proof
prove-packer-mutant:
	@bash tests/formal/packer_mutant/run.sh

# equivalence of the idle marks' surviving mutant, by proof
prove-marks-mutant:
	@bash tests/formal/marks_mutant/run.sh

# all of them, one line each
OWN_TARGETS := flat-timing clock-slew timing-detail chip-edge latency-report scan-shift checks prove-packer-mutant prove-marks-mutant

signoff-own:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; \
	for target in $(OWN_TARGETS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS)/$$target.out 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "$$target: $$result in $$(( $$(date +%s) - start )) s, $$(grep -v '^make' $(CHECKS)/$$target.out | tail -n 1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# each check shown failing on a bad input
test-own-checks:
	@status=0; \
	for case in flat_timing latency scan_shift clock_slew chip_edge measured_report; do bash tests/cases/$$case/run.sh || status=1; done; \
	exit $$status

# measured report: sample latency with its register chains, and VDDA at the sampler
# It reads the latency simulation's report and the power check of the top's last sign-off run.
MEASURED_REPORT ?= $(CHECKS)/measured_report.txt
MEASURED_LATENCY ?= $(LATENCY_REPORT)
MEASURED_POWER ?=
measured_power = $(or $(MEASURED_POWER),$(CHECKS)/measured_power.txt)

.PHONY: measured-report test-measured-report
measured-report:
	$(call own_need,measured_report,$(OWN_TRACE_NETLISTS) $(MEASURED_LATENCY))
	@mkdir -p $(CHECKS)
	$(if $(MEASURED_POWER),,@$(MAKE) --no-print-directory check-power POWER_LEVELS=laterite_trc > $(measured_power) 2>&1 || true)
	@python3 scripts/measured_report.py $(addprefix --netlist ,$(OWN_TRACE_NETLISTS)) $(addprefix --lef ,$(OWN_LEFS)) \
	  --latency $(MEASURED_LATENCY) --power $(measured_power) --report $(MEASURED_REPORT)

test-measured-report:
	@bash tests/cases/measured_report/run.sh
