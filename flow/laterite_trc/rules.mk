# Make rules of laterite_trc: floorplan, power grid, placement, clock tree, routing, GDS, pictures and checks

TOP := $(BUILD)/laterite_trc
TOP_FLOW := flow/laterite_trc
TOP_SDC ?= constraints/laterite_trc/flow.sdc
SAMPLER_VIEWS := macros/trc_sampler
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

TOP_LAYOUT_SCRIPTS := $(TOP_FLOW)/settings.tcl flow/common/platform.tcl flow/common/stage.tcl
TOP_BLOCK_VIEWS := $(CAP)/trc_capture.lef $(CAP)/trc_capture_SS.lib \
  $(SAMPLER_VIEWS)/trc_sampler.lef $(SAMPLER_VIEWS)/trc_sampler_SS.lib
TOP_ENV = BUILD_DIR=$(CURDIR)/$(TOP) SDC_FILE=$(CURDIR)/$(TOP_SDC) CAPTURE_DIR=$(CURDIR)/$(CAP) \
  SAMPLER_DIR=$(CURDIR)/$(SAMPLER_VIEWS) $(if $(LAYOUT_HOOKS),LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)))
TOP_STAGE_SCRIPTS := $(TOP_LAYOUT_SCRIPTS) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/report.tcl $(LAYOUT_HOOKS)
TOP_CORNER_VIEWS := $(CAP)/trc_capture_SS.lib $(CAP)/trc_capture_FF.lib \
  $(SAMPLER_VIEWS)/trc_sampler_SS.lib $(SAMPLER_VIEWS)/trc_sampler_FF.lib
TOP_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram_256x64.lef $(CAP)/trc_capture.lef $(SAMPLER_VIEWS)/trc_sampler.lef

.PHONY: top-floorplan top-place top-cts top-route top-gds top check-floorplan check-route \
  test-floorplan-check
top-floorplan: $(TOP)/pdn.odb
top-place: $(TOP)/placed.odb $(TOP)/placed.png
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/final.odb $(TOP)/groute.png $(TOP)/final.png $(TOP)/scan_inputs.rpt
top-gds: $(TOP)/final.gds
top: top-gds
FLOW_TARGETS += top

# $(call top_layout,SCRIPT) runs one layout script with its log in the build folder.
define top_layout
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/$(1).tcl > $(TOP)/$(1).log 2>&1 || { tail -n 30 $(TOP)/$(1).log; false; }
	@grep '^$(1):' $(TOP)/$(1).log || true
endef

# synthesis
# The partition stays a black box. Its ports are registered on both sides, so synthesis needs no
# timing view of it.
TOP_SDC_FILES = $(sort $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc) constraints/common.sdc)
TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/common/*.v)) rtl/capture/trc_capture.v $(SAMPLER_VIEWS)/trc_sampler.v
TOP_SYNTH_ARGS = -top laterite_trc -out $(TOP) -sdc $(TOP_SDC) -blackbox trc_capture \
  -macro_lib $(SAMPLER_VIEWS)/trc_sampler_SS.lib $(TOP_RTL)

.PHONY: top-synth
top-synth: $(TOP)/synth.v

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl,$(SYNTH_RUN) $(TOP_SYNTH_ARGS))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(SYNTH_RUN) $(TOP_SYNTH_ARGS) > $(TOP)/synth.log 2>&1 || { tail -n 30 $(TOP)/synth.log; false; }
	@cat $(TOP)/synth_cells.rpt

# floorplan
$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_LAYOUT_SCRIPTS) $(TOP_FLOW)/floorplan.tcl \
	  flow/common/scan.tcl $(wildcard releases/laterite_trc_*.def),$(PNR_RUN))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call top_layout,floorplan)

# power grid
$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< $(TOP_LAYOUT_SCRIPTS) $(TOP_FLOW)/pdn.tcl,$(PNR_RUN))

$(TOP)/pdn.odb $(TOP)/bumps.txt &: $(TOP)/pdn.stamp
	$(call top_layout,pdn)

# placement
$(TOP)/place.stamp: $(TOP)/pdn.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/place.tcl \
	  $(TOP_FLOW)/scan.tcl flow/common/scan.tcl,$(PNR_RUN))

$(TOP)/placed.odb $(TOP)/placed.def &: $(TOP)/place.stamp
	$(call top_layout,place)
	@grep '^scan:' $(TOP)/place.log

# spare cells
$(TOP)/spares.stamp: $(TOP)/placed.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/spares.tcl flow/common/spares.tcl,$(PNR_RUN))

$(TOP)/spares.odb: $(TOP)/spares.stamp
	$(call top_layout,spares)

# clock tree, then repair behind it at SS and FF
$(TOP)/tree.stamp: $(TOP)/spares.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/tree.tcl,$(PNR_RUN))

$(TOP)/tree.odb: $(TOP)/tree.stamp
	$(call top_layout,tree)
	@grep '^insertion:' $(TOP)/tree.log

$(TOP)/cts.stamp: $(TOP)/tree.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/cts.tcl,$(PNR_RUN))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call top_layout,cts)

# routing
$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/route.tcl,$(PNR_RUN))

$(TOP)/routed.odb: $(TOP)/route.stamp
	$(call top_layout,route)

# ECO on the routed database: cells under the router's markers move, and their nets are routed again
$(TOP)/eco.stamp: $(TOP)/routed.odb FORCE
	$(call stamp,$< $(TOP)/route_drc.rpt $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/eco.tcl \
	  flow/common/route_eco.tcl,$(PNR_RUN))

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call top_layout,eco)

# threshold swap on the short paths from the inputs, with the same wires
$(TOP)/vt_swap.stamp: $(TOP)/eco.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/vt_swap.tcl,$(PNR_RUN))

$(TOP)/vt_swap.odb: $(TOP)/vt_swap.stamp
	$(call top_layout,vt_swap)

# fill and final database, DEF and extracted timing
$(TOP)/final.stamp: $(TOP)/vt_swap.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/final.tcl,$(PNR_RUN))

$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/final.stamp
	$(call top_layout,final)

# pictures of the placement, of the cells after repair on global routes, and of the final layout
$(TOP)/placed.png $(TOP)/groute.png $(TOP)/final.png: $(TOP)/%.png: $(TOP)/%.def $(TOP_FLOW)/picture.tcl
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.1 \
	  $(VIEW_RUN) $(TOP_FLOW)/picture.tcl > $(TOP)/$*_picture.log 2>&1 \
	  || { tail -n 30 $(TOP)/$*_picture.log; false; }
	@test -s $@

$(TOP)/groute.def: $(TOP)/routed.odb

# small picture of the final layout for the run records and the README
.PHONY: top-record-picture
top-record-picture: $(TOP)/final.def $(TOP_FLOW)/picture.tcl
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_FILE=$(CURDIR)/runs/pictures/laterite_trc_routed.png \
	  PICTURE_RESOLUTION=0.4 $(VIEW_RUN) $(TOP_FLOW)/picture.tcl > $(TOP)/record_picture.log 2>&1 \
	  || { tail -n 30 $(TOP)/record_picture.log; false; }

# scan inputs in each sign-off mode, on the extracted layout
TOP_SCAN_MODES := func:core_clk shift:scan_clk
$(TOP)/scan_inputs.rpt: $(TOP)/final.odb $(TOP_CORNER_VIEWS) $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/scan_inputs.tcl \
    $(foreach mode,$(TOP_SCAN_MODES),$(dir $(TOP_SDC))$(firstword $(subst :, ,$(mode))).sdc)
	rm -f $@.new
	$(foreach mode,$(TOP_SCAN_MODES),$(TOP_ENV) MODE_SDC=$(CURDIR)/$(dir $(TOP_SDC))$(firstword $(subst :, ,$(mode))).sdc \
	  MODE_CLOCK=$(lastword $(subst :, ,$(mode))) $(PNR_RUN) $(TOP_FLOW)/scan_inputs.tcl \
	  > $(TOP)/scan_inputs_$(firstword $(subst :, ,$(mode))).log 2>&1 \
	  || { tail -n 30 $(TOP)/scan_inputs_$(firstword $(subst :, ,$(mode))).log; exit 1; }; \
	  sed -n 's/^scan_in: /$(firstword $(subst :, ,$(mode))): /p' $(TOP)/scan_inputs_$(firstword $(subst :, ,$(mode))).log >> $@.new;)
	mv $@.new $@
	@cat $@

# GDS
# The partition's GDS comes from its own flow, with its SRAMs as empty cells. The sampler has no
# layout and stays an empty cell too, a black box to sign-off.
TOP_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/final.gds: $(TOP)/final.def $(CAP)/final.gds flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS) $(CAP)/final.gds) \
	  --top laterite_trc --allow-empty 'trc_sampler|fakeram_256x64' --out $@ > $(TOP)/gds.log 2>&1 \
	  || { tail -n 30 $(TOP)/gds.log; false; }
	@grep '^gds:' $(TOP)/gds.log

# floorplan check of both placed levels; it reads what is built and fails on anything missing
check-floorplan:
	python3 scripts/check_floorplan.py --top $(TOP)/placed.def --partition $(CAP)/placed.def \
	  --partition-floorplan $(CAP)/floorplan.def --top-settings $(TOP_FLOW)/settings.tcl \
	  --partition-settings flow/trc_capture/settings.tcl $(addprefix --lef ,$(TOP_LEFS))

# The same check on the routed top: reserved M7 tracks, the sampler's keep-out and the chains.
check-route: $(TOP)/final.def
	python3 scripts/check_floorplan.py --top $(TOP)/final.def --partition $(CAP)/placed.def \
	  --partition-floorplan $(CAP)/floorplan.def --top-settings $(TOP_FLOW)/settings.tcl \
	  --partition-settings flow/trc_capture/settings.tcl $(addprefix --lef ,$(TOP_LEFS))

test-floorplan-check:
	bash tests/cases/floorplan/run.sh
