# Project checks beyond sign-off; each reads what the flow has built and fails on anything missing

include tools/equiv.mk
include tools/sim.mk

CHECKS ?= $(BUILD)/checks
CHECK_STAGE ?= placed
CAP_DIR := $(BUILD)/trc_capture
TOP_DIR := $(BUILD)/laterite_trc
ASAP7 := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR := $(ASAP7)/lib/NLDM

CHECK_CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram_256x64.lef
CHECK_TOP_LEFS = $(CHECK_CELL_LEFS) $(CAP_DIR)/trc_capture.lef macros/trc_sampler/trc_sampler.lef

# Netlists under check. A synthesized level can stand in for the placed one with
# CAP_CHECK_VERILOG=FILE or TOP_CHECK_VERILOG=FILE, but it has no scan flops yet.
CAP_CHECK_DEF ?= $(CAP_DIR)/$(CHECK_STAGE).def
TOP_CHECK_DEF ?= $(TOP_DIR)/$(CHECK_STAGE).def
CAP_CHECK_VERILOG ?=
TOP_CHECK_VERILOG ?=
CAP_CHECK_SOURCE = $(if $(CAP_CHECK_VERILOG),CHECK_VERILOG=$(CAP_CHECK_VERILOG) CHECK_TOP=trc_capture,CHECK_DEF=$(CAP_CHECK_DEF))
TOP_CHECK_SOURCE = $(if $(TOP_CHECK_VERILOG),CHECK_VERILOG=$(TOP_CHECK_VERILOG) CHECK_TOP=laterite_trc,CHECK_DEF=$(TOP_CHECK_DEF))
CAP_SRAMS ?= 8

.PHONY: checks check-scan-ports check-scan-ports-capture check-scan-ports-top check-gate-enable
.PHONY: check-gate-enable-capture check-gate-enable-top sram-gate-sim test-sram-gate xcheck xcheck-netlist
.PHONY: equiv equiv-capture equiv-top test-checks

# $(call netlist_check,SCRIPT,NAME,ENVIRONMENT) runs a netlist check with its log in CHECKS and
# passes only on the script's own PASS line.
define netlist_check
	@mkdir -p $(CHECKS)
	@$(3) $(VIEW_RUN) scripts/$(1).tcl > $(CHECKS)/$(2).log 2>&1; status=$$?; \
	  grep '^$(1):' $(CHECKS)/$(2).log || tail -n 20 $(CHECKS)/$(2).log; \
	  test $$status -eq 0 && grep -q '^$(1): PASS' $(CHECKS)/$(2).log
endef

# scan enable and test mode, review finding 6
check-scan-ports: check-scan-ports-capture check-scan-ports-top

check-scan-ports-capture:
	$(call netlist_check,check_scan_ports,scan_ports_capture,CHECK_LEFS="$(CHECK_CELL_LEFS)" $(CAP_CHECK_SOURCE))

check-scan-ports-top:
	$(call netlist_check,check_scan_ports,scan_ports_top,CHECK_LEFS="$(CHECK_TOP_LEFS)" $(TOP_CHECK_SOURCE))

# clock gate enables: the AXI clock gate of review finding 1, and the gate at each SRAM
check-gate-enable: check-gate-enable-capture check-gate-enable-top

check-gate-enable-capture:
	$(call netlist_check,check_gate_enable,gate_enable_capture,CHECK_GATES=sram CHECK_SRAMS=$(CAP_SRAMS) \
	  CHECK_LEFS="$(CHECK_CELL_LEFS)" $(CAP_CHECK_SOURCE))

check-gate-enable-top:
	$(call netlist_check,check_gate_enable,gate_enable,CHECK_GATES=axi CHECK_LEFS="$(CHECK_TOP_LEFS)" $(TOP_CHECK_SOURCE))

# gated SRAM against a free-running copy
# SRAM_GATE_CELLS names the clock gate cell's model, which a bad-input case replaces.
SRAM_GATE_CELLS ?= tests/models/asap7_seq.v
SRAM_GATE_FILES := tests/cases/sram_gate/sram_gate_tb.sv rtl/common/trc_sram_256x64.v rtl/common/trc_clock_gate.v \
  tb/models/fakeram_256x64.v

sram-gate-sim:
	@mkdir -p $(CHECKS)
	@for file in $(SRAM_GATE_FILES) $(SRAM_GATE_CELLS); do test -r $$file || { echo "sram-gate: FAIL (cannot read $$file)"; exit 1; }; done
	@$(call sim_four_state,sram_gate_tb,$(SRAM_GATE_FILES),$(SRAM_GATE_CELLS)) > $(CHECKS)/sram_gate.log 2>&1; status=$$?; \
	  grep -E '^(sram_gate|ERROR)' $(CHECKS)/sram_gate.log | head -n 6; \
	  if [ $$status -eq 0 ] && grep -q '^sram_gate: read data equal .*, 0 mismatches' $(CHECKS)/sram_gate.log; then \
	    echo "sram-gate: PASS"; \
	  else \
	    echo "sram-gate: FAIL (exit $$status, see $(CHECKS)/sram_gate.log)"; false; \
	  fi

test-sram-gate:
	bash tests/cases/sram_gate/run.sh

# four-state reset run
XCHECK_RTL ?= rtl
XCHECK_FILES = tb/trc_sampler_feed.sv tests/xcheck/laterite_trc_xcheck.sv tb/models/trc_sampler.v \
  tb/models/fakeram_256x64.v $(sort $(wildcard $(XCHECK_RTL)/top/*.v $(XCHECK_RTL)/common/*.v $(XCHECK_RTL)/capture/*.v))
XCHECK_CELLS = $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020, \
  $(ASAP7)/verilog/stdcell/asap7sc7p5t_$(group).v)

xcheck:
	@mkdir -p $(CHECKS)
	@for file in $(XCHECK_FILES) $(XCHECK_CELLS); do test -r $$file || { echo "xcheck: FAIL (cannot read $$file)"; exit 1; }; done
	@$(call sim_four_state,laterite_trc_xcheck,$(XCHECK_FILES),$(XCHECK_CELLS)) > $(CHECKS)/xcheck.log 2>&1; status=$$?; \
	  grep 'xcheck: ' $(CHECKS)/xcheck.log || tail -n 20 $(CHECKS)/xcheck.log; \
	  test $$status -eq 0 && grep -q 'xcheck: PASS' $(CHECKS)/xcheck.log

# The same run on the top's synthesized netlist, with the partitions as RTL. The kit has
# simulation models of its RVT cells only, so the LVT and SLVT models are made from them by
# name, without the primitives that the RVT files already define.
XCHECK_NETLIST ?= $(TOP_DIR)/synth.v
XCHECK_KIT_CELLS := $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
XCHECK_VT_CELLS := $(foreach vt,L SL,$(patsubst $(ASAP7)/verilog/stdcell/%,$(CHECKS)/cells/%, \
  $(subst _RVT_,_$(vt)VT_,$(XCHECK_KIT_CELLS))))
XCHECK_NETLIST_FILES = tb/trc_sampler_feed.sv tests/xcheck/laterite_trc_xcheck.sv tb/models/trc_sampler.v \
  tb/models/fakeram_256x64.v $(XCHECK_NETLIST) $(sort $(wildcard rtl/capture/*.v rtl/common/*.v))

$(XCHECK_VT_CELLS) &: $(XCHECK_KIT_CELLS)
	@mkdir -p $(CHECKS)/cells
	@for file in $(XCHECK_KIT_CELLS); do \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	      > $(CHECKS)/cells/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done

xcheck-netlist: $(XCHECK_VT_CELLS)
	@for file in $(XCHECK_NETLIST_FILES); do test -r $$file || { echo "xcheck: FAIL (cannot read $$file)"; exit 1; }; done
	@$(call sim_four_state_netlist,laterite_trc_xcheck,$(XCHECK_NETLIST_FILES),$(XCHECK_KIT_CELLS) $(XCHECK_VT_CELLS)) \
	  > $(CHECKS)/xcheck_netlist.log 2>&1; status=$$?; \
	  grep 'xcheck: ' $(CHECKS)/xcheck_netlist.log || tail -n 20 $(CHECKS)/xcheck_netlist.log; \
	  test $$status -eq 0 && grep -q 'xcheck: PASS' $(CHECKS)/xcheck_netlist.log

# all but equivalence, one line each
CHECK_TARGETS := check-scan-ports-capture check-scan-ports-top check-gate-enable-capture check-gate-enable-top \
  sram-gate-sim xcheck xcheck-netlist

checks:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS)/$$target.out 2>&1; then \
	    passed=$$((passed + 1)); echo "$$target: passed, $$(grep -h 'PASS' $(CHECKS)/$$target.out | tail -n 1)"; \
	  else \
	    failed=$$((failed + 1)); echo "$$target: FAILED, $$(grep -v '^make' $(CHECKS)/$$target.out | tail -n 1)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# equivalence
# The last layout netlist is the newest database of a level, unless named. Those before placement
# have no scan chains yet and are passed over.
EQUIV_DIR := $(CHECKS)/equiv
EQUIV_EARLY_STAGES ?= floorplan pdn
equiv_odbs = $(filter-out $(foreach stage,$(EQUIV_EARLY_STAGES),$(1)/$(stage).odb),$(wildcard $(1)/*.odb))
newest_odb = $(or $(if $(call equiv_odbs,$(1)),$(firstword $(shell ls -t $(call equiv_odbs,$(1))))),$(1)/placed.odb)
EQUIV_CAP_ODB ?= $(call newest_odb,$(CAP_DIR))
EQUIV_TOP_ODB ?= $(call newest_odb,$(TOP_DIR))
# A netlist given here is checked as it is, instead of one written from the database. Synthesis
# is deterministic, so a netlist that no longer matches the flow's synth.v means a stale layout,
# which fails at once unless EQUIV_FORCE is set.
EQUIV_FORCE ?=
EQUIV_CAP_NETLIST ?=
EQUIV_TOP_NETLIST ?=

EQUIV_CELL_LIBS = $(sort $(wildcard $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))
EQUIV_CAP_SYNTH_ARGS = $(patsubst $(CAP_DIR),$(EQUIV_DIR)/trc_capture,$(CAP_SYNTH_ARGS))
EQUIV_TOP_RTL = $(or $(TOP_RTL),$(sort $(wildcard rtl/top/*.v rtl/common/*.v)) rtl/capture/trc_capture.v \
  macros/trc_sampler/trc_sampler.v)
# The top's own synthesis arguments are taken once the flow has them.
EQUIV_TOP_SYNTH_ARGS ?= $(if $(TOP_SYNTH_ARGS),$(patsubst $(TOP_DIR),$(EQUIV_DIR)/laterite_trc,$(TOP_SYNTH_ARGS)), \
  -top laterite_trc -out $(EQUIV_DIR)/laterite_trc -sdc constraints/laterite_trc/flow.sdc -blackbox trc_capture \
  -macro_lib macros/trc_sampler/trc_sampler_SS.lib $(EQUIV_TOP_RTL))

# $(call equiv_level,LEVEL,SYNTH_ARGS,ODB,NETLIST,FLOW_SYNTH) synthesizes the level again with its stages
# and writes the netlist of the layout database, unless one is given.
define equiv_level
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)
	@$(call equiv_synth,$(EQUIV_DIR)/$(1)/stages) $(2) > $(EQUIV_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/$(1)/synth.log; echo "equiv $(1): FAIL (synthesis)"; false; }
	@cmp -s $(EQUIV_DIR)/$(1)/synth.v $(5) || { echo "equiv $(1): $(if $(EQUIV_FORCE),note,FAIL) (the RTL now \
	  synthesizes to another netlist than $(5), so the layout is older than the RTL)"; $(if $(EQUIV_FORCE),true,false); }
	@$(if $(4),cp $(4) $(EQUIV_DIR)/$(1)/netlist.v,NETLIST_ODB=$(3) NETLIST_FILE=$(EQUIV_DIR)/$(1)/netlist.v \
	  $(EQUIV_NETLIST_RUN) > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/$(1)/netlist.log; echo "equiv $(1): FAIL (no netlist from $(3))"; false; })
endef

equiv: equiv-capture equiv-top

equiv-capture:
	$(call equiv_level,trc_capture,$(EQUIV_CAP_SYNTH_ARGS),$(EQUIV_CAP_ODB),$(EQUIV_CAP_NETLIST),$(CAP_DIR)/synth.v)
	@$(EQUIV_CHECK_RUN) --top trc_capture --run-dir $(EQUIV_DIR)/trc_capture/run \
	  --netlist $(EQUIV_DIR)/trc_capture/netlist.v --stages $(EQUIV_DIR)/trc_capture/stages \
	  $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(CHECK_LIB_DIR)/fakeram_256x64.lib) \
	  --clock clk $(EQUIV_SCAN_OPTIONS) $(CAP_RTL)

# core_clk and axi_clk start at the sampler's pll_clk pin, so scan_clk is the only clock among the
# top's inputs. With three clocks in the design the control rule is off, which leaves glitches on
# clocks and resets and the crossings unchecked here.
equiv-top:
	$(call equiv_level,laterite_trc,$(EQUIV_TOP_SYNTH_ARGS),$(EQUIV_TOP_ODB),$(EQUIV_TOP_NETLIST),$(TOP_DIR)/synth.v)
	@$(EQUIV_CHECK_RUN) --top laterite_trc --run-dir $(EQUIV_DIR)/laterite_trc/run \
	  --netlist $(EQUIV_DIR)/laterite_trc/netlist.v --stages $(EQUIV_DIR)/laterite_trc/stages \
	  $(addprefix --lib ,$(EQUIV_CELL_LIBS) macros/trc_sampler/trc_sampler_SS.lib) \
	  --blackbox trc_capture --blackbox trc_sampler --clock scan_clk --control-rule off \
	  $(EQUIV_TOP_SCAN_OPTIONS) $(EQUIV_TOP_RTL)

# equivalence with release 1.3
# The reference of each level is release 1.3 rebuilt from git history, the RTL of its commit with
# that commit's sticky-status patch applied. Its synthesis only supplies hints, which the checker
# verifies rather than trusts, so the netlist under test may come from RTL edited since the release.
RELEASE_COMMIT ?= e7f77a9
RELEASE_PATCH ?= eco/sticky_status/rtl.patch
RELEASE_LEVELS ?= trc_capture laterite_trc
RELEASE_DIR ?= $(EQUIV_DIR)/release
RELEASE_NETLIST_trc_capture ?= $(CAP_DIR)/synth.v
RELEASE_NETLIST_laterite_trc ?= $(TOP_DIR)/synth.v

# Known differences from the release are stated to the reference, never to the netlist. Each patch
# of RELEASE_CHANGES is applied after the release's own, then each file of RELEASE_MODULES takes the
# place of the reference's file that defines the same module. Release 1.4's SRAM clock gates and
# release 1.5's packer mends are stated by default, and RELEASE_CHANGES= proves against the release
# as it was.
RELEASE_GATE_PATCH := releases/1.4-sram-clock-gate.patch
RELEASE_PACKER_PATCH := releases/1.5-packer-faults.patch
RELEASE_CHANGES ?= $(RELEASE_GATE_PATCH) $(RELEASE_PACKER_PATCH)
RELEASE_MODULES ?=
RELEASE_REFERENCE = $(RELEASE_COMMIT) with its patch$(if $(strip $(RELEASE_CHANGES) $(RELEASE_MODULES)), and \
  $(notdir $(RELEASE_CHANGES) $(RELEASE_MODULES)))

RELEASE_RTL_trc_capture := rtl/capture/*.v rtl/common/*.v
RELEASE_RTL_laterite_trc := rtl/common/*.v rtl/top/*.v rtl/capture/trc_capture.v macros/trc_sampler/trc_sampler.v
RELEASE_SYNTH_trc_capture = -sdc $(CAP_SDC) -param MERGE_WIDTH=$(MERGE_WIDTH) -macro_lib $(CHECK_LIB_DIR)/fakeram_256x64.lib
RELEASE_SYNTH_laterite_trc = -sdc $(TOP_SDC) -blackbox trc_capture -macro_lib macros/trc_sampler/trc_sampler_SS.lib
RELEASE_CHECK_trc_capture = $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(CHECK_LIB_DIR)/fakeram_256x64.lib) --clock clk
RELEASE_CHECK_laterite_trc = $(addprefix --lib ,$(EQUIV_CELL_LIBS) macros/trc_sampler/trc_sampler_SS.lib) \
  --blackbox trc_capture --blackbox trc_sampler --clock scan_clk --control-rule off

# $(call release_source,LEVEL) writes the reference's sources of a level to its folder.
define release_source
	@rm -rf $(RELEASE_DIR)/$(1) && mkdir -p $(RELEASE_DIR)/$(1)/src $(RELEASE_DIR)/$(1)/run
	@test -r $(RELEASE_NETLIST_$(1)) || { echo "equiv-release $(1): FAIL (cannot read the netlist $(RELEASE_NETLIST_$(1)))"; false; }
	@git rev-parse -q --verify '$(RELEASE_COMMIT)^{commit}' > /dev/null 2>&1 || { \
	  echo "equiv-release $(1): FAIL (commit $(RELEASE_COMMIT) is not in this checkout's git history)"; false; }
	@git archive -o $(RELEASE_DIR)/$(1)/release.tar $(RELEASE_COMMIT) rtl macros/trc_sampler/trc_sampler.v \
	  $(RELEASE_PATCH) > $(RELEASE_DIR)/$(1)/archive.log 2>&1 \
	  && tar -xf $(RELEASE_DIR)/$(1)/release.tar -C $(RELEASE_DIR)/$(1)/src \
	  || { cat $(RELEASE_DIR)/$(1)/archive.log; \
	  echo "equiv-release $(1): FAIL (no rtl/ or $(RELEASE_PATCH) in commit $(RELEASE_COMMIT))"; false; }
	@for patch in $(RELEASE_DIR)/$(1)/src/$(RELEASE_PATCH) $(abspath $(RELEASE_CHANGES)); do \
	  patch -d $(RELEASE_DIR)/$(1)/src -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    >> $(RELEASE_DIR)/$(1)/patch.log 2>&1 \
	  || { cat $(RELEASE_DIR)/$(1)/patch.log; \
	  echo "equiv-release $(1): FAIL ($$patch does not apply to the RTL of $(RELEASE_COMMIT))"; exit 1; }; \
	done
	@for file in $(RELEASE_MODULES); do \
	  module=$$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$$]*\).*/\1/p' $$file); \
	  [ "$$(echo $$module | wc -w)" -eq 1 ] \
	    || { echo "equiv-release $(1): FAIL ($$file must define one module, not '$$module')"; exit 1; }; \
	  targets=$$(grep -lE "^[[:space:]]*module[[:space:]]+$$module\b" -r $(RELEASE_DIR)/$(1)/src/rtl); \
	  [ "$$(echo $$targets | wc -w)" -eq 1 ] \
	    || { echo "equiv-release $(1): FAIL (module $$module is defined in $$(echo $$targets | wc -w) files of the release, not one)"; exit 1; }; \
	  cp $$file $$targets && echo "$$targets replaced by $$file" >> $(RELEASE_DIR)/$(1)/patch.log; \
	done
endef

# $(call release_proof,LEVEL) synthesizes the reference with its stages kept and proves the level's
# netlist equal to it.
define release_proof
	@cd $(RELEASE_DIR)/$(1)/src && ls $(RELEASE_RTL_$(1)) | sed 's|^|$(RELEASE_DIR)/$(1)/src/|' \
	  > ../rtl_files.txt || { echo "equiv-release $(1): FAIL (the release lacks some of $(RELEASE_RTL_$(1)))"; false; }
	@$(call equiv_synth,$(RELEASE_DIR)/$(1)/stages) -top $(1) -out $(RELEASE_DIR)/$(1) $(RELEASE_SYNTH_$(1)) \
	  $$(cat $(RELEASE_DIR)/$(1)/rtl_files.txt) > $(RELEASE_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/$(1)/synth.log; echo "equiv-release $(1): FAIL (synthesis of the release RTL)"; false; }
	@$(EQUIV_CHECK_RUN) --top $(1) --run-dir $(RELEASE_DIR)/$(1)/run --netlist $(RELEASE_NETLIST_$(1)) \
	  --stages $(RELEASE_DIR)/$(1)/stages $(RELEASE_CHECK_$(1)) $$(cat $(RELEASE_DIR)/$(1)/rtl_files.txt) \
	  > $(RELEASE_DIR)/$(1)/equiv.log 2>&1; status=$$?; \
	verdict=$$(grep -E '^equiv $(1): (PASS|FAIL) ' $(RELEASE_DIR)/$(1)/equiv.log | tail -n 1 \
	  | sed 's|^equiv $(1): \([A-Z]*\) (|\1 ($(RELEASE_NETLIST_$(1)) against $(RELEASE_REFERENCE); |'); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^PASS '; then \
	  echo "equiv-release $(1): $$verdict"; \
	elif echo "$$verdict" | grep -q '^FAIL '; then \
	  echo "equiv-release $(1): $$verdict"; false; \
	else \
	  tail -n 20 $(RELEASE_DIR)/$(1)/equiv.log; \
	  echo "equiv-release $(1): FAIL (the check ended with exit $$status and no verdict, see $(RELEASE_DIR)/$(1))"; false; \
	fi
endef

equiv-release-trc_capture:
	$(call release_source,trc_capture)
	$(call release_proof,trc_capture)

equiv-release-laterite_trc:
	$(call release_source,laterite_trc)
	$(call release_proof,laterite_trc)

# Each level is proved even when the other fails.
.PHONY: equiv-release equiv-release-trc_capture equiv-release-laterite_trc test-equiv-release
equiv-release:
	@status=0; \
	for level in $(RELEASE_LEVELS); do $(MAKE) --no-print-directory equiv-release-$$level || status=1; done; \
	exit $$status

# the stated change against rtl/
# release-patch writes the latest stated change, release 1.5's, as the diff of rtl/ from release
# 1.3's patched RTL with release 1.4's patch, and check-release-patch applies the stated patches to
# release 1.3's patched RTL and wants rtl/ back file for file, so that no change in rtl/ reaches the
# proof unstated.
RELEASE_PATCH_DIR ?= $(RELEASE_DIR)/patch
RELEASE_PATCH_RTL ?= rtl

# $(call release_rtl,FOLDER) writes release 1.3's patched rtl/ into FOLDER.
define release_rtl
	@rm -rf $(1) && mkdir -p $(1)
	@git rev-parse -q --verify '$(RELEASE_COMMIT)^{commit}' > /dev/null 2>&1 || { \
	  echo "$@: FAIL (commit $(RELEASE_COMMIT) is not in this checkout's git history)"; false; }
	@git archive $(RELEASE_COMMIT) rtl $(RELEASE_PATCH) | tar -x -C $(1) \
	  && patch -s -d $(1) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(1)/$(RELEASE_PATCH) \
	  && rm -r $(1)/$(firstword $(subst /, ,$(RELEASE_PATCH))) \
	  || { echo "$@: FAIL (no patched RTL from $(RELEASE_COMMIT))"; false; }
endef

.PHONY: release-patch check-release-patch test-release-patch
release-patch:
	$(call release_rtl,$(RELEASE_PATCH_DIR)/a)
	@patch -s -d $(RELEASE_PATCH_DIR)/a -p1 --forward --no-backup-if-mismatch --reject-file=- < $(RELEASE_GATE_PATCH) \
	  || { echo "release-patch: FAIL ($(RELEASE_GATE_PATCH) does not apply to release 1.3's patched RTL)"; false; }
	@rm -rf $(RELEASE_PATCH_DIR)/b && mkdir -p $(RELEASE_PATCH_DIR)/b && cp -r $(RELEASE_PATCH_RTL) $(RELEASE_PATCH_DIR)/b/rtl
	@cd $(RELEASE_PATCH_DIR) && diff -ruN a/rtl b/rtl > rtl.diff; test $$? -eq 1 \
	  || { echo "release-patch: FAIL (rtl/ does not differ from release 1.4, or diff failed)"; false; }
	@{ echo "# Generated by make release-patch: rtl/ of release 1.4 (release 1.3's patched RTL with $(RELEASE_GATE_PATCH)) to rtl/ of release 1.5"; \
	  sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(RELEASE_PATCH_DIR)/rtl.diff; } > $(RELEASE_PACKER_PATCH)
	@echo "release-patch: wrote $(RELEASE_PACKER_PATCH), $$(grep -c '^+++ ' $(RELEASE_PACKER_PATCH)) files"

check-release-patch:
	$(call release_rtl,$(RELEASE_PATCH_DIR)/check)
	@rm -f $(RELEASE_PATCH_DIR)/check.log
	@for patch in $(abspath $(RELEASE_CHANGES)); do \
	  patch -d $(RELEASE_PATCH_DIR)/check -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    >> $(RELEASE_PATCH_DIR)/check.log 2>&1 \
	  || { cat $(RELEASE_PATCH_DIR)/check.log; \
	  echo "check-release-patch: FAIL ($$patch does not apply to release 1.3's patched RTL)"; exit 1; }; \
	done
	@diff -r $(RELEASE_PATCH_DIR)/check/rtl $(RELEASE_PATCH_RTL) > $(RELEASE_PATCH_DIR)/check.diff 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "check-release-patch: PASS, release 1.3's patched RTL with $(or $(RELEASE_CHANGES),no change) equals \
	$(RELEASE_PATCH_RTL)/ in all $$(find $(RELEASE_PATCH_RTL) -type f | wc -l) files"; \
	else \
	  grep -E '^(Only in|diff )' $(RELEASE_PATCH_DIR)/check.diff | sed 's|$(RELEASE_PATCH_DIR)/check/||' | head -n 8; \
	  echo "check-release-patch: FAIL ($(RELEASE_PATCH_RTL)/ is not release 1.3's patched RTL with $(or $(RELEASE_CHANGES),no change))"; false; \
	fi

test-release-patch:
	bash tests/cases/release_patch/run.sh

# drain-mask mutants of the RTL, each against the bench's mask parts
MASK_MUTANTS_BUILD ?= $(BUILD)/mask_mutants

.PHONY: mask-mutants
mask-mutants:
	MUTANTS_BUILD=$(MASK_MUTANTS_BUILD) bash tests/mask_mutants/run.sh

# sticky-bit mutants of the RTL, each against the bench's sticky parts
STICKY_MUTANTS_BUILD ?= $(BUILD)/sticky_mutants

.PHONY: sticky-mutants
sticky-mutants:
	MUTANTS_BUILD=$(STICKY_MUTANTS_BUILD) bash tests/sticky_mutants/run.sh

# each check shown failing on a bad input
# The equivalence cases need the flow's results, the others only the sources.
test-checks:
	@status=0; \
	for case in netlist_checks xcheck sram_gate release_patch equiv equiv_release; do \
	  bash tests/cases/$$case/run.sh || status=1; \
	done; \
	exit $$status

test-equiv-release:
	bash tests/cases/equiv_release/run.sh

# spare cells of each level
SPARE_CAP_DEF ?= $(CAP_DIR)/final.def
SPARE_TOP_DEF ?= $(TOP_DIR)/final.def

# $(call spare_report,LEVEL,DEF,LEFS) checks one level and keeps its report in CHECKS.
define spare_report
	rm -f $(CHECKS)/spares_$(1).txt; \
	python3 scripts/spare_report.py --def $(2) --settings flow/$(1)/settings.tcl $(addprefix --lef ,$(3)) \
	  --report $(CHECKS)/spares_$(1).txt || status=1
endef

.PHONY: spare-report test-spare-report
spare-report:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call spare_report,trc_capture,$(SPARE_CAP_DEF),$(CAP_GDS_LEFS)); \
	$(call spare_report,laterite_trc,$(SPARE_TOP_DEF),$(TOP_LEFS)); \
	exit $$status

test-spare-report:
	bash tests/cases/spares/run.sh

# pictures of the spares alone in each final layout, for the run records
.PHONY: spare-pictures
spare-pictures: $(CAP_DIR)/final.def $(TOP_DIR)/final.def flow/eco/picture.tcl
	PICTURE_LEFS="$(CAP_GDS_LEFS)" PICTURE_DEF=$(CAP_DIR)/final.def PICTURE_KEEP="spare_*" \
	  PICTURE_AREA="0 0 118.098 204.12" PICTURE_RESOLUTION=0.1 \
	  PICTURE_FILE=$(CURDIR)/runs/pictures/trc_capture_spares.png \
	  $(VIEW_RUN) flow/eco/picture.tcl > $(CHECKS)/spare_picture_capture.log 2>&1 \
	  || { tail -n 30 $(CHECKS)/spare_picture_capture.log; false; }
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_KEEP="spare_*" \
	  PICTURE_AREA="0 0 368.55 420.12" PICTURE_RESOLUTION=0.3 \
	  PICTURE_FILE=$(CURDIR)/runs/pictures/laterite_trc_spares.png \
	  $(VIEW_RUN) flow/eco/picture.tcl > $(CHECKS)/spare_picture_top.log 2>&1 \
	  || { tail -n 30 $(CHECKS)/spare_picture_top.log; false; }
