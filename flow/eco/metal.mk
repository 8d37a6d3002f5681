# Make rules of a metal-only ECO on the routed layouts of both levels
#
# eco/NAME/eco.mk sets ECO_MODE = metal and names the levels in ECO_LEVELS, the layers of each level's
# changed nets (ECO_LAYERS_LEVEL), the bench test of the gate-level run (ECO_GATESIM_TEST) and the
# window of each level's picture (ECO_PICTURE_AREA_LEVEL). Each level's fix is eco/NAME/LEVEL.fix.
# The patched RTL is synthesized once per level for sign-off's equivalence check, and the fix is
# made on the level's final database from its spare cells.

ECO_CAP := $(ECO)/trc_capture
ECO_TOP := $(ECO)/laterite_trc

# patched RTL of each level, synthesized with the level's own settings
ECO_CAP_RTL = $(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/capture/*.v rtl/common/*.v)))
ECO_CAP_SYNTH_OPTIONS = -sdc $(CAP_SDC) -param MERGE_WIDTH=$(MERGE_WIDTH) -macro_lib $(PLATFORM_LIB)/fakeram_256x64.lib
ECO_CAP_SYNTH_ARGS = -top trc_capture -out $(ECO_CAP) $(ECO_CAP_SYNTH_OPTIONS) $(ECO_CAP_RTL)
ECO_TOP_RTL = $(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/top/*.v rtl/common/*.v)) rtl/capture/trc_capture.v) \
  $(SAMPLER_VIEWS)/trc_sampler.v
ECO_TOP_SYNTH_OPTIONS = -sdc $(TOP_SDC) -blackbox trc_capture -macro_lib $(SAMPLER_VIEWS)/trc_sampler_SS.lib
ECO_TOP_SYNTH_ARGS = -top laterite_trc -out $(ECO_TOP) $(ECO_TOP_SYNTH_OPTIONS) $(ECO_TOP_RTL)

.PHONY: eco-synth
eco-synth: $(ECO_CAP)/synth.v $(ECO_TOP)/synth.v

$(ECO_CAP)/synth.stamp: $(ECO_SRC)/applied FORCE
	@mkdir -p $(ECO_CAP)
	$(call stamp,$(ECO_CAP_RTL) $(CAP_SDC_FILES) tools/synth.tcl,$(SYNTH_RUN) $(ECO_CAP_SYNTH_ARGS))

$(ECO_CAP)/synth.v: $(ECO_CAP)/synth.stamp
	$(SYNTH_RUN) $(ECO_CAP_SYNTH_ARGS) > $(ECO_CAP)/synth.log 2>&1 || { tail -n 30 $(ECO_CAP)/synth.log; false; }
	@cat $(ECO_CAP)/synth_cells.rpt

$(ECO_TOP)/synth.stamp: $(ECO_SRC)/applied FORCE
	@mkdir -p $(ECO_TOP)
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl,$(SYNTH_RUN) $(ECO_TOP_SYNTH_ARGS))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp
	$(SYNTH_RUN) $(ECO_TOP_SYNTH_ARGS) > $(ECO_TOP)/synth.log 2>&1 || { tail -n 30 $(ECO_TOP)/synth.log; false; }
	@cat $(ECO_TOP)/synth_cells.rpt

# the fix on each level
# Each level's stage runs on its release database: the spare map resolves the fix, the metal
# stage edits the netlist, the router lays the changed nets in a scratch copy, and their wiring
# is spliced into the level's DEF, which the router's checker then reads whole.
ECO_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_BASE_trc_capture := $(CAP)
ECO_BASE_laterite_trc := $(TOP)
ECO_LEFS_trc_capture := $(CAP_GDS_LEFS)
ECO_LEFS_laterite_trc := $(TOP_LEFS)
ECO_CHECK_LAYER_trc_capture := M6
ECO_CHECK_LAYER_laterite_trc := M7
ECO_SCRIPTS := flow/eco/metal.tcl flow/eco/metal_route.tcl flow/eco/metal_db.tcl flow/eco/splice_def.py

define eco_level
$(ECO)/$(1)/fix.tcl $(ECO)/$(1)/fix.json &: $(ECO_BASE_$(1))/final.def $(ECO_DIR)/$(1).fix flow/eco/spare_map.py
	@mkdir -p $(ECO)/$(1)
	python3 flow/eco/spare_map.py --def $(ECO_BASE_$(1))/final.def --fix $(ECO_DIR)/$(1).fix \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(ECO_LEFS_$(1)))) --liberty-dir $(ECO_LIBERTY_DIR) \
	  --tcl $(ECO)/$(1)/fix.tcl --report $(ECO)/$(1)/fix.json > $(ECO)/$(1)/fix.log 2>&1 \
	  || { tail -n 30 $(ECO)/$(1)/fix.log; false; }
	@grep '^spare_map:' $(ECO)/$(1)/fix.log

$(ECO)/$(1)/metal.stamp: $(ECO_BASE_$(1))/final.odb $(ECO)/$(1)/fix.tcl FORCE
	$$(call stamp,$(ECO_BASE_$(1))/final.odb $(ECO)/$(1)/fix.tcl $(ECO_SCRIPTS) $(ECO_LEFS_$(1)),$(PNR_RUN) $(ECO_LAYERS_$(1)))

$(ECO)/$(1)/final.def: $(ECO)/$(1)/metal.stamp
	BUILD_DIR=$(CURDIR)/$(ECO)/$(1) ECO_START=$(CURDIR)/$(ECO_BASE_$(1))/final.odb \
	  ECO_FIX=$(CURDIR)/$(ECO)/$(1)/fix.tcl $(PNR_RUN) flow/eco/metal.tcl > $(ECO)/$(1)/metal.log 2>&1 \
	  || { tail -n 30 $(ECO)/$(1)/metal.log; false; }
	@grep '^eco' $(ECO)/$(1)/metal.log
	ECO_LEFS="$(ECO_LEFS_$(1))" ECO_DEF=$(ECO)/$(1)/eco_logic.def ECO_NETS=$(ECO)/$(1)/eco_nets.txt \
	  ECO_BOTTOM_LAYER=$(firstword $(ECO_LAYERS_$(1))) ECO_TOP_LAYER=$(lastword $(ECO_LAYERS_$(1))) \
	  ECO_DRC=$(ECO)/$(1)/route_drc.rpt ECO_ROUTED=$(ECO)/$(1)/routed.def \
	  $(PNR_RUN) flow/eco/metal_route.tcl > $(ECO)/$(1)/route.log 2>&1 || { tail -n 30 $(ECO)/$(1)/route.log; false; }
	@grep '^metal_route:' $(ECO)/$(1)/route.log
	python3 flow/eco/splice_def.py --base $(ECO)/$(1)/eco_logic.def --routed $(ECO)/$(1)/routed.def \
	  --nets $(ECO)/$(1)/eco_nets.txt --out $$@

$(ECO)/$(1)/final.odb: $(ECO)/$(1)/final.def
	ECO_LEFS="$(ECO_LEFS_$(1))" ECO_DEF=$$< ECO_DRC=$(ECO)/$(1)/final_drc.rpt ECO_ODB=$$@ \
	  ECO_CHECK_TOP_LAYER=$(ECO_CHECK_LAYER_$(1)) $(PNR_RUN) flow/eco/metal_db.tcl > $(ECO)/$(1)/db.log 2>&1 \
	  || { tail -n 30 $(ECO)/$(1)/db.log; false; }
	@grep '^metal_db:' $(ECO)/$(1)/db.log
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

# GDS, the top's with the fixed partition
$(ECO_CAP)/final.gds: $(ECO_CAP)/final.def flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $< --tech $(CAP_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CAP_GDS_LEFS)) $(addprefix --gds ,$(CAP_GDS_CELLS)) \
	  --top trc_capture --allow-empty fakeram_256x64 --out $@ > $(ECO_CAP)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_CAP)/gds.log; false; }
	@grep '^gds:' $(ECO_CAP)/gds.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_CAP)/final.gds flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS) $(ECO_CAP)/final.gds) \
	  --top laterite_trc --allow-empty 'trc_sampler|fakeram_256x64' --out $@ > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/gds.log; false; }
	@grep '^gds:' $(ECO_TOP)/gds.log

# the fixed partition's views for the top, one corner a session, as the partition's own
ECO_CAP_ENV = BUILD_DIR=$(CURDIR)/$(ECO_CAP) SDC_FILE=$(CURDIR)/$(CAP_SDC) FLOW_DIR=$(CURDIR)/flow
ECO_CAP_VIEWS := $(ECO_CAP)/trc_capture.lef $(foreach corner,SS TT FF,$(ECO_CAP)/trc_capture_$(corner).lib)

$(ECO_CAP)/views.stamp: $(ECO_CAP)/final.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_REPORT) $(CAP_FLOW)/abstract.tcl,$(PNR_RUN))

$(ECO_CAP_VIEWS) &: $(ECO_CAP)/views.stamp
	$(foreach corner,SS TT FF,$(ECO_CAP_ENV) STAGE=final CORNER=$(corner) \
	  LIB_FILE=$(CURDIR)/$(ECO_CAP)/trc_capture_$(corner).lib $(PNR_RUN) $(CAP_FLOW)/abstract.tcl \
	  > $(ECO_CAP)/abstract_$(corner).log 2>&1 || { tail -n 30 $(ECO_CAP)/abstract_$(corner).log; exit 1; };)
	@grep -h '^abstract:' $(foreach corner,SS TT FF,$(ECO_CAP)/abstract_$(corner).log)

# timing of both levels at SS and FF in the functional mode, on the fixed layouts and on the
# releases they started from, the top with the partition's views of the same release
ECO_REPORTS := $(foreach level,$(ECO_LEVELS),$(foreach corner,SS FF,$(foreach when,before after,\
  $(ECO)/$(level)/timing_$(when)_$(corner).rpt)))
ECO_REPORT_RUN = FLOW_DIR=$(CURDIR)/flow $(PNR_RUN) flow/eco/metal_report.tcl

$(ECO_CAP)/timing_%.rpt: $(ECO_CAP)/final.odb flow/eco/metal_report.tcl
	BUILD_DIR=$(CURDIR)/$(if $(findstring after,$*),$(ECO_CAP),$(CAP)) SDC_FILE=$(CURDIR)/constraints/trc_capture/func.sdc \
	  ECO_LEVEL=trc_capture CORNER=$(lastword $(subst _, ,$*)) ECO_NETS=$(ECO_CAP)/eco_nets.txt ECO_REPORT=$@ \
	  $(ECO_REPORT_RUN) > $(ECO_CAP)/timing_$*.log 2>&1 || { tail -n 30 $(ECO_CAP)/timing_$*.log; false; }

$(ECO_TOP)/timing_%.rpt: $(ECO_TOP)/final.odb $(ECO_CAP_VIEWS) flow/eco/metal_report.tcl
	BUILD_DIR=$(CURDIR)/$(if $(findstring after,$*),$(ECO_TOP),$(TOP)) SDC_FILE=$(CURDIR)/constraints/laterite_trc/func.sdc \
	  CAPTURE_DIR=$(CURDIR)/$(if $(findstring after,$*),$(ECO_CAP),$(CAP)) SAMPLER_DIR=$(CURDIR)/$(SAMPLER_VIEWS) \
	  ECO_LEVEL=laterite_trc CORNER=$(lastword $(subst _, ,$*)) ECO_NETS=$(ECO_TOP)/eco_nets.txt ECO_REPORT=$@ \
	  $(ECO_REPORT_RUN) > $(ECO_TOP)/timing_$*.log 2>&1 || { tail -n 30 $(ECO_TOP)/timing_$*.log; false; }

.PHONY: eco eco-gds eco-views eco-reports
eco: $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/final.odb)
eco-gds: $(ECO_CAP)/final.gds $(ECO_TOP)/final.gds
eco-views: $(ECO_CAP_VIEWS)
eco-reports: $(ECO_REPORTS)
	@cat $^

# own checks on the fixed layouts: flat timing of both levels with the fix's paths, clock slew,
# timing without the borrowing latches, sample latency and scan shift, the scan ports and the spares
ECO_CHECKS := $(BUILD)/checks_eco
ECO_OWN = OWN_TOP_ODB=$(ECO_TOP)/final.odb OWN_CAP_ODB=$(ECO_CAP)/final.odb OWN_CAP_DIR=$(ECO_CAP) \
  CHECKS=$(ECO_CHECKS) OWN_WORK=$(BUILD)/work_own_eco FLAT_PATH_GROUPS=$(ECO_DIR)/paths.txt
eco_taken = $(shell python3 -c "import json, sys; print(' '.join(c['instance'] for f in sys.argv[1:] for c in json.load(open(f))['cells'].values()))" $(1))

.PHONY: signoff-own-eco eco-checks
signoff-own-eco: $(ECO_CAP)/final.odb $(ECO_TOP)/final.odb $(ECO_CAP_VIEWS)
	@$(MAKE) --no-print-directory signoff-own $(ECO_OWN) \
	  OWN_TARGETS="flat-timing clock-slew timing-detail latency-report scan-shift"

eco-checks: $(ECO_CAP)/final.def $(ECO_TOP)/final.def $(ECO_CAP_VIEWS)
	@mkdir -p $(ECO_CHECKS)
	$(call netlist_check,check_scan_ports,scan_ports_capture_eco,CHECK_LEFS="$(CHECK_CELL_LEFS)" \
	  CHECK_DEF=$(ECO_CAP)/final.def CHECK_TAKEN="$(call eco_taken,$(ECO_CAP)/fix.json)")
	$(call netlist_check,check_scan_ports,scan_ports_top_eco,CHECK_LEFS="$(CHECK_CELL_LEFS) $(ECO_CAP)/trc_capture.lef macros/trc_sampler/trc_sampler.lef" \
	  CHECK_DEF=$(ECO_TOP)/final.def CHECK_TAKEN="$(call eco_taken,$(ECO_TOP)/fix.json)")
	@status=0; \
	$(call spare_report_taken,trc_capture,$(ECO_CAP)/final.def,$(CAP_GDS_LEFS),$(ECO_CAP)/fix.json); \
	$(call spare_report_taken,laterite_trc,$(ECO_TOP)/final.def,$(TOP_LEFS),$(ECO_TOP)/fix.json); \
	exit $$status

define spare_report_taken
	python3 scripts/spare_report.py --def $(2) --settings flow/$(1)/settings.tcl $(addprefix --lef ,$(3)) \
	  --taken $(4) --report $(ECO_CHECKS)/spares_$(1).txt || status=1
endef

# equivalence of each fixed netlist with its patched RTL, as the release checks run
# The checks pair registers by name, so each side gets the other's names for the fix's flops from the
# spare map: sign-off reads the patched synthesis with the spare flops' names, and our own check reads
# the fixed netlist with the registers' names.
$(ECO)/%/synth_matched.v: $(ECO)/%/synth.v $(ECO)/%/fix.json flow/eco/rename_registers.py
	python3 flow/eco/rename_registers.py --map $(ECO)/$*/fix.json --to-spare --netlist $< --out $@

.PHONY: eco-equiv eco-equiv-capture eco-equiv-top eco-matched
eco-matched: $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/synth_matched.v)
eco-equiv: eco-equiv-capture eco-equiv-top

# $(call eco_netlist,LEVEL) writes the fixed netlist of a level from its final database.
define eco_netlist
	@mkdir -p $(ECO_CHECKS)/equiv_netlists/$(1)
	@NETLIST_ODB=$(CURDIR)/$(ECO)/$(1)/final.odb NETLIST_FILE=$(CURDIR)/$(ECO_CHECKS)/equiv_netlists/$(1)/fixed.v \
	  $(EQUIV_NETLIST_RUN) > $(ECO_CHECKS)/equiv_netlists/$(1)/fixed.log 2>&1 \
	  || { tail -n 20 $(ECO_CHECKS)/equiv_netlists/$(1)/fixed.log; false; }
endef

eco-equiv-capture: $(ECO_CAP)/final.odb $(ECO_CAP)/synth.v $(ECO_CAP)/fix.json
	$(call eco_netlist,trc_capture)
	@$(MAKE) --no-print-directory eco-equiv-fixed ECO_EQUIV_TOP=trc_capture ECO_EQUIV_DIR=$(ECO_CHECKS)/equiv/trc_capture \
	  ECO_EQUIV_NETLIST=$(ECO_CHECKS)/equiv_netlists/trc_capture/fixed.v ECO_EQUIV_MAP=$(ECO_CAP)/fix.json \
	  ECO_EQUIV_RTL="$(ECO_CAP_RTL)" ECO_EQUIV_SYNTH="$(ECO_CAP_SYNTH_OPTIONS)" ECO_EQUIV_FLOW_SYNTH=$(ECO_CAP)/synth.v \
	  ECO_EQUIV_OPTIONS="$(addprefix --lib ,$(EQUIV_CELL_LIBS) $(CHECK_LIB_DIR)/fakeram_256x64.lib) --clock clk $(EQUIV_SCAN_OPTIONS)"

eco-equiv-top: $(ECO_TOP)/final.odb $(ECO_TOP)/synth.v $(ECO_TOP)/fix.json
	$(call eco_netlist,laterite_trc)
	@$(MAKE) --no-print-directory eco-equiv-fixed ECO_EQUIV_TOP=laterite_trc ECO_EQUIV_DIR=$(ECO_CHECKS)/equiv/laterite_trc \
	  ECO_EQUIV_NETLIST=$(ECO_CHECKS)/equiv_netlists/laterite_trc/fixed.v ECO_EQUIV_MAP=$(ECO_TOP)/fix.json \
	  ECO_EQUIV_RTL="$(ECO_TOP_RTL)" ECO_EQUIV_SYNTH="$(ECO_TOP_SYNTH_OPTIONS)" ECO_EQUIV_FLOW_SYNTH=$(ECO_TOP)/synth.v \
	  ECO_EQUIV_OPTIONS="$(addprefix --lib ,$(EQUIV_CELL_LIBS) macros/trc_sampler/trc_sampler_SS.lib) \
	  --blackbox trc_capture --blackbox trc_sampler --clock scan_clk --control-rule off $(EQUIV_TOP_SCAN_OPTIONS)"

# power and drop of the fixed levels from their sign-off runs, the Vt mix, and the measured report
.PHONY: eco-check-power eco-check-targets eco-measured-report
eco-check-power:
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	python3 scripts/check_power.py --level trc_capture_eco --report $(SIGNOFF_REPORTS)/trc_capture_eco \
	  --volts $(SUPPLY_VOLTS) $(POWER_ARGS_trc_capture) || status=1; \
	python3 scripts/check_power.py --level laterite_trc_eco --report $(SIGNOFF_REPORTS)/laterite_trc_eco \
	  --volts $(SUPPLY_VOLTS) $(subst $(SIGNOFF_REPORTS)/trc_capture,$(SIGNOFF_REPORTS)/trc_capture_eco,$(POWER_ARGS_laterite_trc)) \
	  | tee $(ECO_CHECKS)/measured_power.txt || status=1; \
	exit $$status

eco-check-targets:
	python3 scripts/check_targets.py --level trc_capture=$(ECO_CAP)/final.def --level laterite_trc=$(ECO_TOP)/final.def \
	  --macro fakeram_256x64 --macro trc_capture --macro trc_sampler --max-slvt-pct $(MAX_SLVT_PCT)

eco-measured-report: eco-check-power
	@$(MAKE) --no-print-directory measured-report $(ECO_OWN) MEASURED_POWER=$(ECO_CHECKS)/measured_power.txt \
	  MEASURED_LATENCY=$(ECO_CHECKS)/latency.txt

# hand-off views of the fixed levels, loaded against their sign-off, with both LEFs' pins against
# those of the layouts that the fix started from
ECO_HANDOFF := $(BUILD)/handoff_eco
ECO_HANDOFF_VARS = HANDOFF=$(ECO_HANDOFF) HANDOFF_CAP_DIR=$(ECO_CAP) HANDOFF_TOP_DIR=$(ECO_TOP) \
  HANDOFF_SIGNOFF=$(SIGNOFF_REPORTS)/laterite_trc_eco/report.json

.PHONY: eco-handoff
eco-handoff:
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-load $(ECO_HANDOFF_VARS)
	@$(MAKE) --no-print-directory $(BUILD)/handoff/lef/laterite_trc.lef $(BUILD)/handoff/lef/trc_capture.lef
	@$(MAKE) --no-print-directory check-lef-pins LEF_PINS_REF=$(BUILD)/handoff/lef/laterite_trc.lef \
	  LEF_PINS_NEW=$(ECO_HANDOFF)/lef/laterite_trc.lef
	@$(MAKE) --no-print-directory check-lef-pins LEF_PINS_REF=$(BUILD)/handoff/lef/trc_capture.lef \
	  LEF_PINS_NEW=$(ECO_HANDOFF)/lef/trc_capture.lef

# gate-level run of both fixed netlists on the bench test that eco.mk names in ECO_GATESIM_TEST
# Without that test no testbench is named, so the run fails instead of running the bench's default.
ECO_GATESIM_TOP ?= $(if $(ECO_GATESIM_TEST),laterite_trc_tb)
ECO_GATESIM_FILES ?= $(addprefix $(ECO_SRC)/tb/,trc_sampler_feed.sv models/trc_sampler.v models/fakeram_256x64.v \
  trc_ref_model.sv laterite_trc_tb.sv)
ECO_GATESIM_NETLISTS ?= $(BUILD)/work_own_eco/netlists/laterite_trc_sim.v $(BUILD)/work_own_eco/netlists/trc_capture.v
ECO_GATESIM_PLUSARGS ?= $(ECO_GATESIM_TEST) +seed=1

eco-gatesim: $(ECO_SRC)/applied

# pictures for the run records: each fixed level's changed wires and the cells they join, in the
# window that eco.mk gives for the level (ECO_PICTURE_AREA_LEVEL, um)
.PHONY: eco-pictures
eco-pictures: $(ECO_CAP)/final.def $(ECO_TOP)/final.def flow/eco/metal_picture.tcl
	PICTURE_LEFS="$(CAP_GDS_LEFS)" PICTURE_DEF=$(ECO_CAP)/final.def PICTURE_NETS=$(ECO_CAP)/eco_nets.txt \
	  PICTURE_AREA="$(ECO_PICTURE_AREA_trc_capture)" PICTURE_RESOLUTION=0.04 \
	  PICTURE_FILE=$(CURDIR)/runs/pictures/trc_capture_eco_fix.png $(VIEW_RUN) flow/eco/metal_picture.tcl \
	  > $(ECO_CAP)/picture.log 2>&1 || { tail -n 30 $(ECO_CAP)/picture.log; false; }
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_NETS=$(ECO_TOP)/eco_nets.txt \
	  PICTURE_AREA="$(ECO_PICTURE_AREA_laterite_trc)" PICTURE_RESOLUTION=0.06 \
	  PICTURE_FILE=$(CURDIR)/runs/pictures/laterite_trc_eco_fix.png $(VIEW_RUN) flow/eco/metal_picture.tcl \
	  > $(ECO_TOP)/picture.log 2>&1 || { tail -n 30 $(ECO_TOP)/picture.log; false; }
