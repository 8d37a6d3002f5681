# Make rules of trc_capture: synthesis, floorplan with early views, placement with views

CAP := $(BUILD)/trc_capture
CAP_FLOW := flow/trc_capture
CAP_SDC ?= constraints/trc_capture/flow.sdc
CAP_SDC_FILES = $(sort $(CAP_SDC) $(wildcard $(dir $(CAP_SDC))*.sdc) constraints/common.sdc)
MERGE_WIDTH ?= 8
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

CAP_RTL := $(sort $(wildcard rtl/capture/*.v rtl/common/*.v))
CAP_LAYOUT_SCRIPTS := $(CAP_FLOW)/settings.tcl flow/common/platform.tcl flow/common/stage.tcl
CAP_ENV = BUILD_DIR=$(CURDIR)/$(CAP) SDC_FILE=$(CURDIR)/$(CAP_SDC)

.PHONY: synth floorplan place capture
synth: $(CAP)/synth.v
floorplan: $(CAP)/floorplan.odb $(CAP)/trc_capture.lef
place: $(CAP)/placed.odb $(CAP)/placed.png
capture: place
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

# The top needs the partition's outline and pins long before placement is done, so the views
# are first written from the floorplan and written again from each later stage.
$(CAP)/trc_capture.lef $(CAP)/trc_capture_ss.lib &: $(CAP)/floorplan.odb $(CAP_FLOW)/abstract.tcl
	$(call layout,abstract,abstract_floorplan,STAGE=floorplan)

# placement
$(CAP)/place.stamp: $(CAP)/floorplan.odb FORCE
	$(call stamp,$< $(CAP_SDC_FILES) $(CAP_LAYOUT_SCRIPTS) $(CAP_FLOW)/place.tcl \
	  flow/common/scan.tcl,$(PNR_RUN))

$(CAP)/placed.odb: $(CAP)/place.stamp | $(CAP)/trc_capture.lef
	$(call layout,place,place)
	@grep '^place:' $(CAP)/place.log
	$(call layout,abstract,abstract_placed,STAGE=placed)

$(CAP)/placed.png: $(CAP)/placed.odb flow/common/picture.tcl
	DEF_FILE=$(CAP)/placed.def IMAGE_FILE=$@ $(VIEW_RUN) flow/common/picture.tcl > $(CAP)/picture.log 2>&1 \
	  || { tail -n 30 $(CAP)/picture.log; false; }
	@test -s $@
