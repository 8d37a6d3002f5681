# Make rules of trc_capture: synthesis, floorplan and placement with early views, clock tree,
# routing, GDS and the final views

CAP := $(BUILD)/trc_capture
CAP_FLOW := flow/trc_capture
CAP_SDC ?= constraints/trc_capture/flow.sdc
CAP_SDC_FILES = $(sort $(CAP_SDC) $(wildcard $(dir $(CAP_SDC))*.sdc) constraints/common.sdc)
MERGE_WIDTH ?= 5
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

CAP_RTL := $(sort $(wildcard rtl/capture/*.v rtl/common/*.v))
CAP_LAYOUT_SCRIPTS := $(CAP_FLOW)/settings.tcl flow/common/platform.tcl flow/common/stage.tcl
CAP_REPORT := $(CAP_FLOW)/report.tcl
CAP_VIEWS := $(foreach corner,SS TT FF,$(CAP)/trc_capture_$(corner).lib)
CAP_ENV = BUILD_DIR=$(CURDIR)/$(CAP) SDC_FILE=$(CURDIR)/$(CAP_SDC) $(if $(LAYOUT_HOOKS),LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS))

.PHONY: synth floorplan place cts route gds views capture
synth: $(CAP)/synth.v
floorplan: $(CAP)/floorplan.odb
place: $(CAP)/placed.odb $(CAP)/placed.png
cts: $(CAP)/cts.odb
route: $(CAP)/final.odb $(CAP)/final.png
gds: $(CAP)/final.gds
views: $(CAP)/trc_capture.lef $(CAP_VIEWS)
capture: place cts route gds views
FLOW_TARGETS += capture

# $(call layout,SCRIPT,LOG,ENV) runs one layout script with its log in the build folder.
define layout
	$(CAP_ENV) $(3) $(PNR_RUN) $(CAP_FLOW)/$(1).tcl > $(CAP)/$(2).log 2>&1 || { tail -n 30 $(CAP)/$(2).log; false; }
endef

# synthesis
CAP_SYNTH_ARGS = -top trc_capture -out $(CAP) -sdc $(CAP_SDC) -param MERGE_WIDTH=$(MERGE_WIDTH) \
  -macro_lib $(PLATFORM_LIB)/fakeram_256x64.lib $(CAP_RTL)

$(CAP)/synth.stamp: FORCE
	$(call stamp,$(CAP_RTL) $(CAP_SDC_FILES) tools/synth.tcl,$(SYNTH_RUN) $(CAP_SYNTH_ARGS))

$(CAP)/synth.v: $(CAP)/synth.stamp
	$(SYNTH_RUN) $(CAP_SYNTH_ARGS) > $(CAP)/synth.log 2>&1 || { tail -n 30 $(CAP)/synth.log; false; }
	@cat $(CAP)/synth_cells.rpt

# floorplan
$(CAP)/floorplan.stamp: $(CAP)/synth.v FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_FLOW)/floorplan.tcl \
	  $(CAP_FLOW)/pdn.tcl flow/common/scan.tcl,$(PNR_RUN))

$(CAP)/floorplan.odb: $(CAP)/floorplan.stamp
	$(call layout,floorplan,floorplan)
	@grep '^floorplan:' $(CAP)/floorplan.log

# placement
$(CAP)/place.stamp: $(CAP)/floorplan.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_FLOW)/place.tcl \
	  flow/common/scan.tcl,$(PNR_RUN))

$(CAP)/placed.odb: $(CAP)/place.stamp
	$(call layout,place,place)
	@grep '^place:' $(CAP)/place.log

$(CAP)/placed.png: $(CAP)/placed.odb flow/common/picture.tcl
	DEF_FILE=$(CAP)/placed.def IMAGE_FILE=$@ $(VIEW_RUN) flow/common/picture.tcl > $(CAP)/picture.log 2>&1 \
	  || { tail -n 30 $(CAP)/picture.log; false; }
	@test -s $@

# spare cells
$(CAP)/spares.stamp: $(CAP)/placed.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_FLOW)/spares.tcl flow/common/spares.tcl,$(PNR_RUN))

$(CAP)/spares.odb: $(CAP)/spares.stamp
	$(call layout,spares,spares)
	@grep '^spares:' $(CAP)/spares.log

# clock tree at SS, then repair at SS and FF
$(CAP)/tree.stamp: $(CAP)/spares.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_REPORT) $(CAP_FLOW)/tree.tcl $(LAYOUT_HOOKS),$(PNR_RUN))

$(CAP)/tree.odb: $(CAP)/tree.stamp
	$(call layout,tree,tree)
	@grep '^tree:' $(CAP)/tree.log

$(CAP)/cts.stamp: $(CAP)/tree.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_REPORT) $(CAP_FLOW)/cts.tcl,$(PNR_RUN))

$(CAP)/cts.odb: $(CAP)/cts.stamp
	$(call layout,cts,cts)
	@grep '^cts:' $(CAP)/cts.log

# global routing with repair, then detailed routing and fill
$(CAP)/groute.stamp: $(CAP)/cts.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_REPORT) $(CAP_FLOW)/groute.tcl,$(PNR_RUN))

$(CAP)/groute.odb: $(CAP)/groute.stamp
	$(call layout,groute,groute)
	@grep '^groute:' $(CAP)/groute.log

$(CAP)/route.stamp: $(CAP)/groute.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_REPORT) $(CAP_FLOW)/route.tcl,$(PNR_RUN))

$(CAP)/routed.odb $(CAP)/route_drc.rpt &: $(CAP)/route.stamp
	$(call layout,route,route)

# ECO on the routed database: cells under the router's markers move, and their nets are routed again
$(CAP)/eco.stamp: $(CAP)/routed.odb FORCE
	$(call stamp,$< $(CAP)/route_drc.rpt $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_REPORT) $(CAP_FLOW)/eco.tcl \
	  flow/common/route_eco.tcl,$(PNR_RUN))

$(CAP)/final.odb $(CAP)/final.def &: $(CAP)/eco.stamp
	$(call layout,eco,eco)
	@grep '^eco: [0-9]* markers\|^route: [a-z_]* ' $(CAP)/eco.log

$(CAP)/final.png: $(CAP)/final.def flow/common/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ SHOW_WIRES=1 $(VIEW_RUN) flow/common/picture.tcl > $(CAP)/picture_final.log 2>&1 \
	  || { tail -n 30 $(CAP)/picture_final.log; false; }
	@test -s $@

# GDS
# The SRAM has no layout in the platform and stays an empty cell, a black box to sign-off.
CAP_PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CAP_GDS_LEFS := $(CAP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CAP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CAP_PLATFORM)/lef/fakeram_256x64.lef
CAP_GDS_CELLS := $(foreach vt,L R SL,$(CAP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CAP)/final.gds: $(CAP)/final.def flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $< --tech $(CAP_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CAP_GDS_LEFS)) $(addprefix --gds ,$(CAP_GDS_CELLS)) \
	  --top trc_capture --allow-empty fakeram_256x64 --out $@ > $(CAP)/gds.log 2>&1 \
	  || { tail -n 30 $(CAP)/gds.log; false; }
	@grep '^gds:' $(CAP)/gds.log

# final views, one corner a session
# The LEF comes with the SS session. One rule writes all four, so that no earlier stage can bring
# another view back under the same name.
CAP_VIEW_FILES := $(CAP)/trc_capture.lef $(CAP_VIEWS)

$(CAP)/views.stamp: $(CAP)/final.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_REPORT) $(CAP_FLOW)/abstract.tcl,$(PNR_RUN))

$(CAP_VIEW_FILES) &: $(CAP)/views.stamp
	$(call layout,abstract,abstract_final_SS,STAGE=final CORNER=SS LIB_FILE=$(CURDIR)/$(CAP)/trc_capture_SS.lib)
	$(call layout,abstract,abstract_final_TT,STAGE=final CORNER=TT LIB_FILE=$(CURDIR)/$(CAP)/trc_capture_TT.lib)
	$(call layout,abstract,abstract_final_FF,STAGE=final CORNER=FF LIB_FILE=$(CURDIR)/$(CAP)/trc_capture_FF.lib)
	@grep -h '^abstract:' $(foreach corner,SS TT FF,$(CAP)/abstract_final_$(corner).log)

# small picture of the final layout for the run records
.PHONY: capture-record-picture
capture-record-picture: $(CAP)/final.def flow/common/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$(CURDIR)/runs/pictures/trc_capture_routed.png SHOW_WIRES=1 IMAGE_RESOLUTION=0.25 \
	  $(VIEW_RUN) flow/common/picture.tcl > $(CAP)/record_picture.log 2>&1 || { tail -n 30 $(CAP)/record_picture.log; false; }
