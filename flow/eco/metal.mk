# Make rules of a metal-only ECO on release 1.2's routed layouts
#
# eco/NAME/eco.mk sets ECO_MODE = metal and names the levels in ECO_LEVELS. Each level's fix is
# eco/NAME/LEVEL.fix. The patched RTL is synthesized once per level for sign-off's equivalence
# check, and the fix is made on the level's final database from its spare cells.

ECO_CAP := $(ECO)/trc_capture
ECO_TOP := $(ECO)/laterite_trc

# patched RTL of each level, synthesized with the level's own settings
ECO_CAP_RTL = $(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/capture/*.v rtl/common/*.v)))
ECO_CAP_SYNTH_ARGS = -top trc_capture -out $(ECO_CAP) -sdc $(CAP_SDC) -param MERGE_WIDTH=$(MERGE_WIDTH) \
  -macro_lib $(PLATFORM_LIB)/fakeram_256x64.lib $(ECO_CAP_RTL)
ECO_TOP_RTL = $(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/top/*.v rtl/common/*.v)) rtl/capture/trc_capture.v) \
  $(SAMPLER_VIEWS)/trc_sampler.v
ECO_TOP_SYNTH_ARGS = -top laterite_trc -out $(ECO_TOP) -sdc $(TOP_SDC) -blackbox trc_capture \
  -macro_lib $(SAMPLER_VIEWS)/trc_sampler_SS.lib $(ECO_TOP_RTL)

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

# timing of both levels at SS and FF, the top with the fixed partition's views
ECO_REPORTS := $(foreach level,$(ECO_LEVELS),$(foreach corner,SS FF,$(ECO)/$(level)/eco_timing_$(corner).rpt))

$(ECO_CAP)/eco_timing_%.rpt: $(ECO_CAP)/final.odb flow/eco/metal_report.tcl
	$(ECO_CAP_ENV) ECO_LEVEL=trc_capture CORNER=$* $(PNR_RUN) flow/eco/metal_report.tcl \
	  > $(ECO_CAP)/report_$*.log 2>&1 || { tail -n 30 $(ECO_CAP)/report_$*.log; false; }

$(ECO_TOP)/eco_timing_%.rpt: $(ECO_TOP)/final.odb $(ECO_CAP_VIEWS) flow/eco/metal_report.tcl
	BUILD_DIR=$(CURDIR)/$(ECO_TOP) SDC_FILE=$(CURDIR)/$(TOP_SDC) CAPTURE_DIR=$(CURDIR)/$(ECO_CAP) \
	  SAMPLER_DIR=$(CURDIR)/$(SAMPLER_VIEWS) FLOW_DIR=$(CURDIR)/flow ECO_LEVEL=laterite_trc CORNER=$* \
	  $(PNR_RUN) flow/eco/metal_report.tcl > $(ECO_TOP)/report_$*.log 2>&1 || { tail -n 30 $(ECO_TOP)/report_$*.log; false; }

.PHONY: eco eco-gds eco-views eco-reports
eco: $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/final.odb)
eco-gds: $(ECO_CAP)/final.gds $(ECO_TOP)/final.gds
eco-views: $(ECO_CAP_VIEWS)
eco-reports: $(ECO_REPORTS)
	@cat $^
