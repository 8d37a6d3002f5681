# Laterite-TRC build: synthesis and layout of trc_capture and laterite_trc
#
# Every result lands under build/. A stage runs again only when the content of its inputs, its
# scripts or its tool options changes, not their dates.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
export FLOW_DIR := $(CURDIR)/flow

.PHONY: all flow ci signoff FORCE
all: flow

# content stamps
# $(call stamp,FILES,WORDS) writes the digests of FILES and WORDS to the target, but replaces the
# target only when they differ from what it holds, so its date moves only with the content. A
# missing file fails the stamp.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

include tools/tools.mk
include flow/trc_capture/rules.mk
-include flow/laterite_trc/rules.mk

flow: $(FLOW_TARGETS)
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/signoff_own.mk
-include scripts/timing_detail.mk
-include scripts/handoff.mk
-include tools/bench.mk
-include scripts/sram_gate.mk
-include tests/packer/packer.mk

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# whole sign-off of both levels and the project's own checks
signoff:
	bash scripts/signoff_all.sh
