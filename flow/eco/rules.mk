# Make rules of an ECO on the routed levels
#
# The Makefile does not include these rules, which the current layouts do not need; the README names
# the commit at which they run.
#
# An ECO is named on make's command line (make eco ECO_NAME=NAME) and described by eco/NAME/: its RTL
# and bench patches and eco.mk, whose ECO_MODE picks the functional stage on the routed top (the
# changed registers, ECO_PREFIX, ECO_FLOPS, ECO_PICTURE_AREA) or the metal-only stage on both levels
# (metal.mk: ECO_LEVELS, a fix file of each level, ECO_LAYERS_LEVEL). rtl/ and tb/ stay as they are:
# the patches are applied to a copy, which is synthesized with the levels' settings. With no
# ECO_NAME only the generic checks below and their test cases are defined.

# bad-input cases of the ECO's scripts and checks, on committed inputs
.PHONY: test-eco-checks test-eco-equiv test-eco-gatesim test-spare-map test-splice-def
test-eco-checks:
	bash tests/cases/eco/run.sh

test-eco-equiv:
	bash tests/cases/eco_equiv/run.sh

test-eco-gatesim:
	bash tests/cases/eco_gatesim/run.sh

test-spare-map:
	bash tests/cases/eco_spare_map/run.sh

test-splice-def:
	bash tests/cases/eco_splice/run.sh

# equivalence of one fixed netlist with its patched RTL
# Both sides pair registers by name, so the fixed netlist first takes the names of the registers
# that its spare flops hold, from the spare map. ECO_EQUIV_SYNTH holds the synthesis options but
# -top, -out and the sources. Where ECO_EQUIV_FLOW_SYNTH names the ECO's own synthesis, the fresh
# one must equal it, or the fix is older than the patched RTL.
ECO_EQUIV_DIR ?= $(BUILD)/checks_eco/equiv/$(ECO_EQUIV_TOP)

.PHONY: eco-equiv-fixed
eco-equiv-fixed:
	@test -n "$(strip $(ECO_EQUIV_TOP))" -a -n "$(strip $(ECO_EQUIV_NETLIST))" -a -n "$(strip $(ECO_EQUIV_MAP))" \
	  -a -n "$(strip $(ECO_EQUIV_RTL))" \
	  || { echo "eco-equiv: FAIL (ECO_EQUIV_TOP, ECO_EQUIV_NETLIST, ECO_EQUIV_MAP and ECO_EQUIV_RTL must all be given)"; false; }
	$(call own_need,eco-equiv $(ECO_EQUIV_TOP),$(ECO_EQUIV_NETLIST) $(ECO_EQUIV_MAP) $(ECO_EQUIV_RTL))
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/run
	@python3 flow/eco/rename_registers.py --to-register $(addprefix --map ,$(ECO_EQUIV_MAP)) \
	  --netlist $(ECO_EQUIV_NETLIST) --out $(ECO_EQUIV_DIR)/netlist.v > $(ECO_EQUIV_DIR)/rename.log 2>&1 \
	  || { cat $(ECO_EQUIV_DIR)/rename.log; echo "eco-equiv $(ECO_EQUIV_TOP): FAIL (the spare map does not fit the netlist)"; false; }
	@$(call equiv_synth,$(ECO_EQUIV_DIR)/stages) -top $(ECO_EQUIV_TOP) -out $(ECO_EQUIV_DIR) $(ECO_EQUIV_SYNTH) \
	  $(ECO_EQUIV_RTL) > $(ECO_EQUIV_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_EQUIV_DIR)/synth.log; echo "eco-equiv $(ECO_EQUIV_TOP): FAIL (synthesis of the patched RTL)"; false; }
	$(if $(ECO_EQUIV_FLOW_SYNTH),@cmp -s $(ECO_EQUIV_DIR)/synth.v $(ECO_EQUIV_FLOW_SYNTH) \
	  || { echo "eco-equiv $(ECO_EQUIV_TOP): FAIL (the patched RTL now synthesizes to another netlist than $(ECO_EQUIV_FLOW_SYNTH))"; false; })
	@$(EQUIV_CHECK_RUN) --top $(ECO_EQUIV_TOP) --run-dir $(ECO_EQUIV_DIR)/run --netlist $(ECO_EQUIV_DIR)/netlist.v \
	  --stages $(ECO_EQUIV_DIR)/stages $(ECO_EQUIV_OPTIONS) $(ECO_EQUIV_RTL)

# gate-level run of fixed netlists on a testbench, which must end with BENCH PASS
ECO_GATESIM_WORK ?= $(BUILD)/work_own_eco/gatesim

.PHONY: eco-gatesim
eco-gatesim:
	@test -n "$(strip $(ECO_GATESIM_TOP))" || { echo "eco_gatesim: FAIL (no testbench named in ECO_GATESIM_TOP)"; false; }
	$(call own_need,eco_gatesim,$(ECO_GATESIM_FILES) $(ECO_GATESIM_NETLISTS))
	@$(MAKE) -s --no-print-directory own-cells
	@mkdir -p $(ECO_GATESIM_WORK)
	@$(call netlist_sim,$(ECO_GATESIM_TOP),$(ECO_GATESIM_FILES) $(ECO_GATESIM_NETLISTS) $(OWN_SIM_CELLS),$(ECO_GATESIM_WORK),$(ECO_GATESIM_PLUSARGS)) \
	  > $(ECO_GATESIM_WORK)/sim.log 2>&1; status=$$?; tail -n 2 $(ECO_GATESIM_WORK)/sim.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(ECO_GATESIM_WORK)/sim.log \
	  && echo "eco_gatesim: PASS, $(ECO_GATESIM_TOP)$(if $(strip $(ECO_GATESIM_PLUSARGS)), $(strip $(ECO_GATESIM_PLUSARGS))) on $(notdir $(ECO_GATESIM_NETLISTS))" \
	  || { echo "eco_gatesim: FAIL"; false; }

ECO_NAME ?=
ECO_MODE ?= functional
ifneq ($(ECO_NAME),)
ECO_DIR := eco/$(ECO_NAME)
include $(ECO_DIR)/eco.mk
ECO := $(BUILD)/eco_$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*/*.v tb/*.sv tb/*.f tb/models/*))
ECO_ENV = BUILD_DIR=$(CURDIR)/$(ECO) SDC_FILE=$(CURDIR)/$(TOP_SDC) CAPTURE_DIR=$(CURDIR)/$(CAP) \
  SAMPLER_DIR=$(CURDIR)/$(SAMPLER_VIEWS) $(if $(LAYOUT_HOOKS),LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# patched copy of the RTL and the bench
$(ECO)/src.stamp: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

ifeq ($(ECO_MODE),metal)
include flow/eco/metal.mk
else

.PHONY: eco-synth eco eco-gds
eco-synth: $(ECO)/synth.v
eco: $(ECO)/final.odb $(ECO)/final.png
eco-gds: $(ECO)/final.gds

# synthesis of the patched top, with the release's settings
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/top/*.v rtl/common/*.v)) rtl/capture/trc_capture.v) \
  $(SAMPLER_VIEWS)/trc_sampler.v
ECO_SYNTH_ARGS = -top laterite_trc -out $(ECO) -sdc $(TOP_SDC) -blackbox trc_capture \
  -macro_lib $(SAMPLER_VIEWS)/trc_sampler_SS.lib $(ECO_RTL)

$(ECO)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SDC_FILES) tools/synth.tcl,$(SYNTH_RUN) $(ECO_SYNTH_ARGS))

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(SYNTH_RUN) $(ECO_SYNTH_ARGS) > $(ECO)/synth.log 2>&1 || { tail -n 30 $(ECO)/synth.log; false; }
	@cat $(ECO)/synth_cells.rpt

# the changed registers' cones, as a patch for the layout
ECO_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(ECO)/cones.tcl $(ECO)/cones.json &: $(ECO)/synth.v $(TOP)/synth.v $(ECO_DIR)/registers.txt flow/eco/cones.py \
    scripts/scan_shift.py $(CAP)/trc_capture.lef
	python3 flow/eco/cones.py --base $(TOP)/synth.v --patched $(ECO)/synth.v --registers $(ECO_DIR)/registers.txt \
	  --top laterite_trc --prefix $(ECO_PREFIX) --tcl $(ECO)/cones.tcl --report $(ECO)/cones.json \
	  $(addprefix --lef ,$(ECO_CELL_LEFS) $(CAP)/trc_capture.lef $(SAMPLER_VIEWS)/trc_sampler.lef)

# ECO stage on release 1.0's final database, then fill and the final results as the top's flow
# writes them
$(ECO)/eco.stamp: $(TOP)/final.odb $(ECO)/cones.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) flow/eco/eco.tcl flow/common/scan.tcl,$(PNR_RUN))

$(ECO)/eco.odb $(ECO)/eco.def $(ECO)/eco_removed.txt &: $(ECO)/eco.stamp
	$(ECO_ENV) ECO_START=$(CURDIR)/$(TOP)/final.odb ECO_PATCH=$(CURDIR)/$(ECO)/cones.tcl ECO_PREFIX=$(ECO_PREFIX) \
	  $(PNR_RUN) flow/eco/eco.tcl > $(ECO)/eco.log 2>&1 || { tail -n 30 $(ECO)/eco.log; false; }
	@grep '^eco' $(ECO)/eco.log

$(ECO)/final.stamp: $(ECO)/eco.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/final.tcl,$(PNR_RUN))

$(ECO)/final.odb $(ECO)/final.def &: $(ECO)/final.stamp
	$(ECO_ENV) $(PNR_RUN) $(TOP_FLOW)/final.tcl > $(ECO)/final.log 2>&1 || { tail -n 30 $(ECO)/final.log; false; }
	@grep '^final:' $(ECO)/final.log

$(ECO)/final.gds: $(ECO)/final.def $(CAP)/final.gds flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS) $(CAP)/final.gds) \
	  --top laterite_trc --allow-empty 'trc_sampler|fakeram_256x64' --out $@ > $(ECO)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO)/gds.log; false; }
	@grep '^gds:' $(ECO)/gds.log

$(ECO)/final.png: $(ECO)/final.def $(TOP_FLOW)/picture.tcl
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.1 \
	  $(VIEW_RUN) $(TOP_FLOW)/picture.tcl > $(ECO)/final_picture.log 2>&1 \
	  || { tail -n 30 $(ECO)/final_picture.log; false; }
	@test -s $@

# sign-off's [frozen] table: the new flops and the removed dead gates, against the committed one
ECO_FROZEN := $(ECO_DIR)/frozen.toml
ECO_FROZEN_ARGS = --start $(TOP)/final.def --removed $(ECO)/eco_removed.txt --cones $(ECO)/cones.json \
  --flops '$(ECO_FLOPS)' --generator 'make eco-frozen'

.PHONY: eco-frozen eco-frozen-update
eco-frozen: $(ECO)/eco_removed.txt $(ECO)/cones.json scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO)/frozen.toml --check $(ECO_FROZEN)

eco-frozen-update: $(ECO)/eco_removed.txt $(ECO)/cones.json scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

# own checks on the ECO layout: flat timing of both levels, clock slew, timing without the
# borrowing latches, sample latency and scan shift, then power and VDDA, Vt mix and floorplan
ECO_CHECKS := $(BUILD)/checks_eco
ECO_OWN = OWN_TOP_ODB=$(ECO)/final.odb CHECKS=$(ECO_CHECKS) OWN_WORK=$(BUILD)/work_own_eco \
  FLAT_PATH_GROUPS=$(ECO_DIR)/paths.txt

.PHONY: signoff-own-eco eco-check-power eco-check-targets eco-check-floorplan eco-measured-report
signoff-own-eco:
	@$(MAKE) --no-print-directory signoff-own $(ECO_OWN) \
	  OWN_TARGETS="flat-timing clock-slew timing-detail latency-report scan-shift"

eco-check-power:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/check_power.py --level laterite_trc_eco --report $(SIGNOFF_REPORTS)/laterite_trc_eco \
	  --volts $(SUPPLY_VOLTS) $(POWER_ARGS_laterite_trc) | tee $(ECO_CHECKS)/measured_power.txt

eco-check-targets:
	python3 scripts/check_targets.py --level trc_capture=$(TARGETS_CAP_DEF) --level laterite_trc=$(ECO)/final.def \
	  --macro fakeram_256x64 --macro trc_capture --macro trc_sampler --max-slvt-pct $(MAX_SLVT_PCT)

eco-check-floorplan: $(ECO)/final.def
	python3 scripts/check_floorplan.py --top $(ECO)/final.def --partition $(CAP)/placed.def \
	  --partition-floorplan $(CAP)/floorplan.def --top-settings $(TOP_FLOW)/settings.tcl \
	  --partition-settings flow/trc_capture/settings.tcl $(addprefix --lef ,$(TOP_LEFS))

eco-measured-report: eco-check-power
	@$(MAKE) --no-print-directory measured-report $(ECO_OWN) MEASURED_POWER=$(ECO_CHECKS)/measured_power.txt \
	  MEASURED_LATENCY=$(ECO_CHECKS)/latency.txt

# The ECO's last netlist against the patched RTL, as the top's equivalence check runs.
.PHONY: eco-equiv
eco-equiv: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory equiv-top TOP_DIR=$(ECO) TOP_RTL="$(ECO_RTL)" TOP_SYNTH_ARGS="$(ECO_SYNTH_ARGS)" \
	  CHECKS=$(ECO_CHECKS) EQUIV_TOP_ODB=$(ECO)/final.odb

# hand-off views of the ECO top, loaded against its sign-off, with its pins against release 1.0's
ECO_HANDOFF := $(BUILD)/handoff_eco
ECO_HANDOFF_VARS = HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP_DIR=$(ECO) \
  HANDOFF_SIGNOFF=$(SIGNOFF_REPORTS)/laterite_trc_eco/report.json

.PHONY: eco-handoff
eco-handoff:
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-load $(ECO_HANDOFF_VARS)
	@$(MAKE) --no-print-directory $(BUILD)/handoff/lef/laterite_trc.lef
	@$(MAKE) --no-print-directory check-lef-pins LEF_PINS_REF=$(BUILD)/handoff/lef/laterite_trc.lef \
	  LEF_PINS_NEW=$(ECO_HANDOFF)/lef/laterite_trc.lef

# pictures of the ECO top for the run records: the whole layout, and the new cells alone in the
# ECO's window
.PHONY: eco-record-picture
eco-record-picture: $(ECO)/final.def $(TOP_FLOW)/picture.tcl flow/eco/picture.tcl
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_FILE=$(CURDIR)/runs/pictures/laterite_trc_eco_routed.png \
	  PICTURE_RESOLUTION=0.4 $(VIEW_RUN) $(TOP_FLOW)/picture.tcl > $(ECO)/record_picture.log 2>&1 \
	  || { tail -n 30 $(ECO)/record_picture.log; false; }
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_FILE=$(CURDIR)/runs/pictures/laterite_trc_eco_arbiter.png \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_RESOLUTION=0.12 PICTURE_KEEP="$(ECO_PREFIX)_* $(ECO_FLOPS)" \
	  $(VIEW_RUN) flow/eco/picture.tcl > $(ECO)/record_picture_arbiter.log 2>&1 \
	  || { tail -n 30 $(ECO)/record_picture_arbiter.log; false; }

endif
endif
