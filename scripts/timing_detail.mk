# Timing and clock slew of each level on its own final layout, beside the flat timing
#
# The netlists, folders and own-netlists rule are those of scripts/signoff_own.mk.

DETAIL_LEVELS := laterite_trc trc_capture
DETAIL_MODES := func shift
DETAIL_CORNERS := SS TT FF
DETAIL_RUNS := $(foreach level,$(DETAIL_LEVELS),$(foreach mode,$(DETAIL_MODES),\
  $(foreach corner,$(DETAIL_CORNERS),$(level)-$(mode)-$(corner))))
DETAIL_SDC_ROOT ?= constraints
DETAIL_SAMPLER_DIR ?= macros/trc_sampler
DETAIL_TOP_NETLIST ?= $(OWN_NETLISTS)/laterite_trc.v
DETAIL_TOP_SPEF ?= $(OWN_NETLISTS)/laterite_trc.spef
DETAIL_CAPTURE_NETLIST ?= $(OWN_NETLISTS)/trc_capture.v
DETAIL_CAPTURE_SPEF ?= $(OWN_NETLISTS)/trc_capture.spef
DETAIL_SUMMARY = $(CHECKS)/timing_detail_summary.txt

# inputs of one session, from its name LEVEL-MODE-CORNER
detail_field = $(word $(1),$(subst -, ,$(2)))
detail_top = $(filter laterite_trc,$(call detail_field,1,$(1)))
detail_netlist = $(if $(call detail_top,$(1)),$(DETAIL_TOP_NETLIST),$(DETAIL_CAPTURE_NETLIST))
detail_spef = $(if $(call detail_top,$(1)),$(DETAIL_TOP_SPEF),$(DETAIL_CAPTURE_SPEF))
detail_views = $(if $(call detail_top,$(1)),$(OWN_CAP_DIR)/trc_capture_$(call detail_field,3,$(1)).lib \
  $(DETAIL_SAMPLER_DIR)/trc_sampler_$(call detail_field,3,$(1)).lib)

# $(call detail_session,STEP,RUN,NAME) runs one session into $(CHECKS)/NAME_<run>.{log,rpt}, prints
# its result line and fails unless the script ended with PASS. An error in the script becomes a
# FAIL line with the error's text.
define detail_session
{ name=$(CHECKS)/$(3)_$(subst -,_,$(2)); \
  DETAIL_STEP=$(1) DETAIL_LEVEL=$(call detail_field,1,$(2)) DETAIL_MODE=$(call detail_field,2,$(2)) \
  DETAIL_CORNER=$(call detail_field,3,$(2)) DETAIL_NETLIST=$(call detail_netlist,$(2)) \
  DETAIL_SPEF=$(call detail_spef,$(2)) DETAIL_VIEWS="$(strip $(call detail_views,$(2)))" \
  DETAIL_SDC=$(DETAIL_SDC_ROOT)/$(call detail_field,1,$(2))/$(call detail_field,2,$(2)).sdc \
  DETAIL_SETTINGS=flow/$(call detail_field,1,$(2))/settings.tcl DETAIL_REPORT=$$name.rpt \
  $(PNR_RUN) scripts/timing_detail.tcl > $$name.log 2>&1; status=$$?; \
  grep -E '^$(3): (PASS|FAIL)' $$name.log \
    || echo "$(3): FAIL $(subst -, ,$(2)), $$(grep -m 1 -E '^Error' $$name.log || echo no result in $$name.log)"; \
  test $$status -eq 0 && grep -q '^$(3): PASS' $$name.log; }
endef

CLOCK_SLEW_RUNS := $(addprefix clock-slew-,$(DETAIL_RUNS))
TIMING_DETAIL_RUNS := $(addprefix timing-detail-,$(DETAIL_RUNS))
.PHONY: clock-slew timing-detail $(CLOCK_SLEW_RUNS) $(TIMING_DETAIL_RUNS)

# clock slew
# Every clock pin of both levels against the level's clock_max_slew, one line a session.
$(CLOCK_SLEW_RUNS): clock-slew-%:
	@mkdir -p $(CHECKS)
	@$(call detail_session,slew,$*,clock_slew)

clock-slew: $(if $(FLAT_NAMED),,own-netlists)
	@mkdir -p $(CHECKS)
	@status=0; $(foreach run,$(DETAIL_RUNS),$(call detail_session,slew,$(run),clock_slew) || status=1;) \
	exit $$status

# setup, latch borrowing and hold of each level
# The summary keeps every figure line but those of single borrowing latches, which stay in the reports.
$(TIMING_DETAIL_RUNS): timing-detail-%:
	@mkdir -p $(CHECKS)
	@$(call detail_session,timing,$*,timing_detail)

timing-detail: $(if $(FLAT_NAMED),,own-netlists)
	@mkdir -p $(CHECKS)
	@status=0; $(foreach run,$(DETAIL_RUNS),$(call detail_session,timing,$(run),timing_detail) || status=1;) \
	for run in $(subst -,_,$(DETAIL_RUNS)); do \
	  grep -E '^timing_detail: ' $(CHECKS)/timing_detail_$$run.log | grep -v ' borrow [^:]* (' \
	    || echo "timing_detail: FAIL $$run, no result"; \
	done > $(DETAIL_SUMMARY); \
	exit $$status

# functional port budgets against the chip's edge, the sampler's clock pin, at every corner
CHIP_EDGE_RUNS := $(foreach corner,$(DETAIL_CORNERS),laterite_trc-func-$(corner))
.PHONY: chip-edge test-chip-edge

chip-edge: $(if $(FLAT_NAMED),,own-netlists)
	@mkdir -p $(CHECKS)
	@status=0; $(foreach run,$(CHIP_EDGE_RUNS),$(call detail_session,edge,$(run),chip_edge) || status=1;) \
	exit $$status

test-chip-edge:
	@bash tests/cases/chip_edge/run.sh

# one session at SS, for the bad-input case
.PHONY: timing-detail-edge-case
timing-detail-edge-case: $(if $(FLAT_NAMED),,own-netlists)
	@mkdir -p $(CHECKS)
	@$(call detail_session,edge,laterite_trc-func-SS,chip_edge)
