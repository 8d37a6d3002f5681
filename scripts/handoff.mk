# Hand-off views of laterite_trc and trc_capture for the chip team

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CAP_DIR ?= $(BUILD)/trc_capture
HANDOFF_TOP_DIR ?= $(BUILD)/laterite_trc
HANDOFF_RUN ?=
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/laterite_trc/report.json
HANDOFF_LOGS = $(HANDOFF)/logs

HANDOFF_CORNERS := SS TT FF
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_ASAP7 := $(FLOW_HOME)/platforms/asap7
HANDOFF_SAMPLER := macros/trc_sampler
HANDOFF_TECH_LEF := $(HANDOFF_ASAP7)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS := $(HANDOFF_TECH_LEF) $(foreach vt,L R SL,$(HANDOFF_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HANDOFF_ASAP7)/lef/fakeram_256x64.lef
HANDOFF_TOP_LEFS = $(HANDOFF_CELL_LEFS) $(HANDOFF_CAP_DIR)/trc_capture.lef $(HANDOFF_SAMPLER)/trc_sampler.lef
HANDOFF_SUPPLIES := VDD VSS VDDA
HANDOFF_CAP_SDC := $(wildcard constraints/trc_capture/*.sdc) constraints/common.sdc
HANDOFF_TOP_SDC := $(wildcard constraints/laterite_trc/*.sdc) constraints/common.sdc

handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# views
HANDOFF_GDS := $(HANDOFF)/gds/laterite_trc.gds $(HANDOFF)/gds/trc_capture.gds
HANDOFF_LEF := $(HANDOFF)/lef/laterite_trc.lef $(HANDOFF)/lef/trc_capture.lef
HANDOFF_CAP_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/trc_capture_$(corner).lib)
HANDOFF_TOP_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/laterite_trc_$(corner).lib)
HANDOFF_CAP_SHIFT_LIB := $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF)/lib/trc_capture_shift_$(corner).lib)
HANDOFF_TOP_SHIFT_LIB := $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF)/lib/laterite_trc_shift_$(corner).lib)
HANDOFF_LIB := $(HANDOFF_CAP_LIB) $(HANDOFF_TOP_LIB) $(HANDOFF_CAP_SHIFT_LIB) $(HANDOFF_TOP_SHIFT_LIB)
HANDOFF_VERILOG := $(HANDOFF)/verilog/laterite_trc.v $(HANDOFF)/verilog/trc_capture.v $(HANDOFF)/verilog/laterite_trc_flat.v
HANDOFF_SPEF := $(HANDOFF)/spef/laterite_trc.spef $(HANDOFF)/spef/trc_capture.spef
HANDOFF_FLAT_SPEF ?= $(HANDOFF)/spef/laterite_trc_flat.spef
HANDOFF_SDC := $(foreach level,trc_capture laterite_trc,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc))
HANDOFF_SAMPLER_VIEWS := $(addprefix $(HANDOFF)/sampler/,trc_sampler.lef trc_sampler.v \
  $(foreach corner,$(HANDOFF_CORNERS),trc_sampler_$(corner).lib))
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_VERILOG) $(HANDOFF_SPEF) $(HANDOFF_FLAT_SPEF) \
  $(HANDOFF_SDC) $(HANDOFF_SAMPLER_VIEWS)

.PHONY: handoff handoff-load handoff-flat-spef-check check-abstract test-abstract-check test-flat-spef-check \
  check-lef-pins test-lef-pins-check
handoff: check-abstract handoff-flat-spef-check $(HANDOFF)/MANIFEST.csv

# $(call handoff_run,RUNNER SCRIPT,LOG,ENVIRONMENT) runs one session with its log in the hand-off folder.
define handoff_run
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(3) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; false; }
	@grep -h '^handoff:\|^extract:' $(HANDOFF_LOGS)/$(2).log || true
endef

# GDS
# The top's GDS must already hold the partition's layout four times. The sampler and the SRAMs
# have none and stay empty cells.
$(HANDOFF)/gds/laterite_trc.gds: $(HANDOFF_TOP_DIR)/final.gds scripts/check_gds_merge.py
	$(call handoff_run,$(PYTHON_EXE) scripts/check_gds_merge.py $< --top laterite_trc --block trc_capture:4 \
	  --empty trc_sampler,gds_laterite_trc)
	cp $< $@

$(HANDOFF)/gds/trc_capture.gds: $(HANDOFF_CAP_DIR)/final.gds scripts/check_gds_merge.py
	$(call handoff_run,$(PYTHON_EXE) scripts/check_gds_merge.py $< --top trc_capture --empty fakeram_256x64,gds_trc_capture)
	cp $< $@

# LEF abstracts
$(HANDOFF)/lef/laterite_trc.lef: $(HANDOFF_TOP_DIR)/final.def flow/laterite_trc/settings.tcl $(HANDOFF_SAMPLER)/trc_sampler.lef \
    scripts/write_abstract.py scripts/check_floorplan.py
	$(call handoff_run,python3 scripts/write_abstract.py --def $< --settings flow/laterite_trc/settings.tcl \
	  --tech-lef $(HANDOFF_TECH_LEF) --lef $(HANDOFF_SAMPLER)/trc_sampler.lef $(addprefix --supply ,$(HANDOFF_SUPPLIES)) \
	  --out $@,abstract)
	@cat $(HANDOFF_LOGS)/abstract.log

$(HANDOFF)/lef/trc_capture.lef: $(HANDOFF_CAP_DIR)/trc_capture.lef
	@mkdir -p $(@D)
	cp $< $@

# The abstract against the floorplan's rules: pin edges, keep-out, reserved M7 tracks, outline.
HANDOFF_ABSTRACT ?= $(HANDOFF)/lef/laterite_trc.lef
check-abstract: $(HANDOFF_ABSTRACT)
	python3 scripts/check_abstract.py --abstract $(HANDOFF_ABSTRACT) --def $(HANDOFF_TOP_DIR)/final.def \
	  --settings flow/laterite_trc/settings.tcl --tech-lef $(HANDOFF_TECH_LEF) --lef $(HANDOFF_SAMPLER)/trc_sampler.lef \
	  $(addprefix --supply ,$(HANDOFF_SUPPLIES))

test-abstract-check:
	bash tests/cases/abstract/run.sh

# Pins of two LEF abstracts of one macro: names, directions, uses and every port shape. An ECO of
# the top holds its abstract to release 1.0's with this.
check-lef-pins:
	@test -n "$(LEF_PINS_REF)" -a -n "$(LEF_PINS_NEW)" \
	  || { echo "lef_pins: name both abstracts, e.g. LEF_PINS_REF=a.lef LEF_PINS_NEW=b.lef"; false; }
	python3 scripts/compare_lef_pins.py $(LEF_PINS_REF) $(LEF_PINS_NEW) $(if $(LEF_PINS_MACRO),--macro $(LEF_PINS_MACRO))

test-lef-pins-check:
	bash tests/cases/lef_pins/run.sh

# parasitics
# Extracted from the final DEF by the open tool, as sign-off does. ASAP7 has one rule set, so
# one SPEF of each level serves SS, TT and FF.
$(HANDOFF)/spef/trc_capture.spef: $(HANDOFF_CAP_DIR)/final.def scripts/extract.tcl
	$(call handoff_run,$(VIEW_RUN) scripts/extract.tcl,extract_trc_capture,\
	  EXTRACT_DEF=$< EXTRACT_LEFS="$(HANDOFF_CELL_LEFS)" EXTRACT_SPEF=$@)

$(HANDOFF)/spef/laterite_trc.spef: $(HANDOFF_TOP_DIR)/final.def $(HANDOFF_CAP_DIR)/trc_capture.lef \
    $(HANDOFF_SAMPLER)/trc_sampler.lef scripts/extract.tcl
	$(call handoff_run,$(VIEW_RUN) scripts/extract.tcl,extract_laterite_trc,\
	  EXTRACT_DEF=$< EXTRACT_LEFS="$(HANDOFF_TOP_LEFS)" EXTRACT_SPEF=$@)

# The flat SPEF holds the top's nets and a copy of the partition's under each instance. A net that
# reaches a partition port is written once, as the top's net with the partition's part joined at
# the instance pin. The timer sums two entries of one net, but other readers may keep only one.
HANDOFF_PARTITIONS := u_capture_sw u_capture_se u_capture_nw u_capture_ne

$(HANDOFF)/spef/laterite_trc_flat.spef: $(HANDOFF_SPEF) scripts/flat_spef.py
	@mkdir -p $(@D)
	python3 scripts/flat_spef.py write --top $(word 1,$(HANDOFF_SPEF)) --partition $(word 2,$(HANDOFF_SPEF)) \
	  $(addprefix --instance ,$(HANDOFF_PARTITIONS)) --out $@

# netlists, without fill, taps and decaps
$(HANDOFF)/verilog/trc_capture.v: $(HANDOFF_CAP_DIR)/final.odb scripts/handoff_views.tcl
	$(call handoff_run,$(PNR_RUN) scripts/handoff_views.tcl,netlist_trc_capture,\
	  HANDOFF_STEP=netlist HANDOFF_ODB=$< HANDOFF_OUT=$@)

$(HANDOFF)/verilog/laterite_trc.v: $(HANDOFF_TOP_DIR)/final.odb scripts/handoff_views.tcl
	$(call handoff_run,$(PNR_RUN) scripts/handoff_views.tcl,netlist_laterite_trc,\
	  HANDOFF_STEP=netlist HANDOFF_ODB=$< HANDOFF_OUT=$@)

# Both modules in one file, as the flat timing links them.
$(HANDOFF)/verilog/laterite_trc_flat.v: $(HANDOFF)/verilog/trc_capture.v $(HANDOFF)/verilog/laterite_trc.v
	cat $^ > $@

# Liberty models, one mode and one corner a session
# A functional model is named LEVEL_CORNER.lib and a shift model LEVEL_shift_CORNER.lib. The
# partition's flow writes its models from flow.sdc, which holds both modes, so the partition gets
# models of each mode of its own here. The rules list their targets, because the functional
# pattern would also match the shift names.

# $(call handoff_model,LEVEL,MODE,CORNER,SPEF,LIBS) writes the model $@ in a session of its own.
define handoff_model
	$(call handoff_run,$(PNR_RUN) scripts/handoff_views.tcl,model_$(basename $(@F)),\
	  HANDOFF_STEP=model HANDOFF_CORNER=$(3) HANDOFF_ODB=$< HANDOFF_SPEF=$(4) HANDOFF_LIBS="$(5)" \
	  HANDOFF_SDC=constraints/$(1)/$(2).sdc HANDOFF_LIBRARY=$(call handoff_lower,$(basename $(@F))) HANDOFF_OUT=$@)
endef

HANDOFF_CAP_MODEL_INPUTS = $(HANDOFF_CAP_DIR)/final.odb $(HANDOFF)/spef/trc_capture.spef $(HANDOFF_CAP_SDC) \
  scripts/handoff_views.tcl
HANDOFF_TOP_MODEL_INPUTS = $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF)/spef/laterite_trc.spef $(HANDOFF_TOP_SDC) \
  scripts/handoff_views.tcl

$(HANDOFF_CAP_LIB): $(HANDOFF)/lib/trc_capture_%.lib: $(HANDOFF_CAP_MODEL_INPUTS)
	$(call handoff_model,trc_capture,func,$*,$(HANDOFF)/spef/trc_capture.spef)

$(HANDOFF_CAP_SHIFT_LIB): $(HANDOFF)/lib/trc_capture_shift_%.lib: $(HANDOFF_CAP_MODEL_INPUTS)
	$(call handoff_model,trc_capture,shift,$*,$(HANDOFF)/spef/trc_capture.spef)

$(HANDOFF_TOP_LIB): $(HANDOFF)/lib/laterite_trc_%.lib: $(HANDOFF_TOP_MODEL_INPUTS) $(HANDOFF)/lib/trc_capture_%.lib \
    $(HANDOFF_SAMPLER)/trc_sampler_%.lib
	$(call handoff_model,laterite_trc,func,$*,$(HANDOFF)/spef/laterite_trc.spef,\
	  $(HANDOFF)/lib/trc_capture_$*.lib $(HANDOFF_SAMPLER)/trc_sampler_$*.lib)

$(HANDOFF_TOP_SHIFT_LIB): $(HANDOFF)/lib/laterite_trc_shift_%.lib: $(HANDOFF_TOP_MODEL_INPUTS) \
    $(HANDOFF)/lib/trc_capture_shift_%.lib $(HANDOFF_SAMPLER)/trc_sampler_%.lib
	$(call handoff_model,laterite_trc,shift,$*,$(HANDOFF)/spef/laterite_trc.spef,\
	  $(HANDOFF)/lib/trc_capture_shift_$*.lib $(HANDOFF_SAMPLER)/trc_sampler_$*.lib)

# SDC by mode
# The committed constraints place the port budgets through sign-off's helper, which the chip
# team does not have. The timer writes them out resolved, at SS behind the clock tree, and a
# file that still sources anything is refused.
define handoff_sdc_check
	@if grep -nE '(^|[[:space:];])source[[:space:]]|sdc\.tcl|/opt/signoff' $@; then \
	  echo "handoff: $@ still sources a file"; rm -f $@; false; fi
endef

$(HANDOFF)/sdc/trc_capture_%.sdc: $(HANDOFF_CAP_DIR)/final.odb $(HANDOFF)/spef/trc_capture.spef $(HANDOFF_CAP_SDC) \
    scripts/handoff_views.tcl
	$(call handoff_run,$(PNR_RUN) scripts/handoff_views.tcl,sdc_trc_capture_$*,\
	  HANDOFF_STEP=sdc HANDOFF_CORNER=SS HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF)/spef/trc_capture.spef \
	  HANDOFF_SDC=constraints/trc_capture/$*.sdc HANDOFF_OUT=$@)
	$(handoff_sdc_check)

$(HANDOFF)/sdc/laterite_trc_%.sdc: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF)/spef/laterite_trc.spef \
    $(HANDOFF)/lib/trc_capture_SS.lib $(HANDOFF_SAMPLER)/trc_sampler_SS.lib $(HANDOFF_TOP_SDC) scripts/handoff_views.tcl
	$(call handoff_run,$(PNR_RUN) scripts/handoff_views.tcl,sdc_laterite_trc_$*,\
	  HANDOFF_STEP=sdc HANDOFF_CORNER=SS HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF)/spef/laterite_trc.spef \
	  HANDOFF_LIBS="$(HANDOFF)/lib/trc_capture_SS.lib $(HANDOFF_SAMPLER)/trc_sampler_SS.lib" \
	  HANDOFF_SDC=constraints/laterite_trc/$*.sdc HANDOFF_OUT=$@)
	$(handoff_sdc_check)

# sampler views, as the data sheet gives them
$(HANDOFF)/sampler/%: $(HANDOFF_SAMPLER)/%
	@mkdir -p $(@D)
	cp $< $@

# manifest
# One line a view, tab-separated: file, level, corner, mode, note.
HANDOFF_ONE_RC := one rule set serves SS, TT and FF
HANDOFF_ESTIMATE := estimate written from the sampler's data sheet figures
define HANDOFF_ENTRIES
gds/laterite_trc.gds	laterite_trc	-	-	four trc_capture instances merged in; trc_sampler and fakeram_256x64 are empty cells
gds/trc_capture.gds	trc_capture	-	-	fakeram_256x64 is an empty cell
lef/laterite_trc.lef	laterite_trc	-	-	M1 to M7 obstructed over the sampler and its halo; reserved M7 tracks free elsewhere
lef/trc_capture.lef	trc_capture	-	-	from the partition's flow
$(foreach corner,$(HANDOFF_CORNERS),lib/trc_capture_$(corner).lib	trc_capture	$(corner)	func	timing model without driving cells
lib/laterite_trc_$(corner).lib	laterite_trc	$(corner)	func	pins only, since core_clk and axi_clk start inside at the sampler
)$(foreach corner,$(HANDOFF_SHIFT_CORNERS),lib/trc_capture_shift_$(corner).lib	trc_capture	$(corner)	shift	timing model without driving cells
lib/laterite_trc_shift_$(corner).lib	laterite_trc	$(corner)	shift	timing model without driving cells, arcs to scan_clk
)verilog/laterite_trc.v	laterite_trc	-	-	final netlist without fill, taps and decaps
verilog/trc_capture.v	trc_capture	-	-	final netlist without fill, taps and decaps
verilog/laterite_trc_flat.v	both	-	-	trc_capture and laterite_trc modules in one file
spef/laterite_trc.spef	laterite_trc	SS TT FF	-	$(HANDOFF_ONE_RC)
spef/trc_capture.spef	trc_capture	SS TT FF	-	$(HANDOFF_ONE_RC); read it under each of the four instances for the flat design
spef/laterite_trc_flat.spef	both	SS TT FF	-	$(HANDOFF_ONE_RC); the flat design in one file, for verilog/laterite_trc_flat.v linked -hier
$(foreach mode,$(HANDOFF_MODES),sdc/trc_capture_$(mode).sdc	trc_capture	SS	$(mode)	budgets resolved at SS behind the clock tree
sdc/laterite_trc_$(mode).sdc	laterite_trc	SS	$(mode)	budgets resolved at SS behind the clock tree
)sampler/trc_sampler.lef	trc_sampler	-	-	$(HANDOFF_ESTIMATE)
sampler/trc_sampler.v	trc_sampler	-	-	Verilog stub
$(foreach corner,$(HANDOFF_CORNERS),sampler/trc_sampler_$(corner).lib	trc_sampler	$(corner)	-	$(HANDOFF_ESTIMATE)
)
endef
export HANDOFF_ENTRIES

$(HANDOFF)/MANIFEST.csv: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, e.g. HANDOFF_RUN=008"; false; }
	@printf '%s\n' "$$HANDOFF_ENTRIES" | sed 's/^ //' > $(HANDOFF_LOGS)/entries.tsv
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --entries $(HANDOFF_LOGS)/entries.tsv --run $(HANDOFF_RUN) \
	  --commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty) --out $@

# load check
# A fresh timer session for each mode and corner reads hand-off views alone: the top's netlist,
# SPEF and SDC, the partition's and the sampler's models of that corner and the top's own model.
# Each is held to sign-off's figures of the same mode and corner. HANDOFF_BUILT=1 takes the views
# as they stand, and make -k runs every check after a failure.
HANDOFF_LOAD_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),handoff-load-func-$(corner)) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),handoff-load-shift-$(corner))
HANDOFF_LOAD_VIEWS = $(HANDOFF)/verilog/laterite_trc.v $(HANDOFF)/spef/laterite_trc.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/laterite_trc_$(mode).sdc) $(HANDOFF_LIB) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sampler/trc_sampler_$(corner).lib)

# $(call handoff_model_lib,LEVEL,MODE,CORNER) and $(call handoff_figure,SIDE,MODE,CORNER)
handoff_model_lib = $(HANDOFF)/lib/$(1)_$(if $(filter shift,$(2)),shift_)$(3).lib
handoff_figure = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
  $(HANDOFF_SIGNOFF) $(1)_slack_$(2)_$(3)_ns 2>/dev/null)

# mode, corner and figures of the check in hand, from its name
handoff_load_mode = $(word 1,$(subst -, ,$*))
handoff_load_corner = $(word 2,$(subst -, ,$*))
handoff_load_log = $(HANDOFF_LOGS)/load_$(handoff_load_mode)_$(handoff_load_corner).log
handoff_load_setup = $(call handoff_figure,setup,$(handoff_load_mode),$(handoff_load_corner))
handoff_load_hold = $(call handoff_figure,hold,$(handoff_load_mode),$(handoff_load_corner))

.PHONY: $(HANDOFF_LOAD_CHECKS)
handoff-load: $(HANDOFF_LOAD_CHECKS)

$(HANDOFF_LOAD_CHECKS): handoff-load-%: $(if $(HANDOFF_BUILT),,$(HANDOFF_LOAD_VIEWS)) scripts/handoff_load.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@test -n "$(handoff_load_setup)" -a -n "$(handoff_load_hold)" \
	  || { echo "load: FAIL (no $(handoff_load_mode) $(handoff_load_corner) figures in $(HANDOFF_SIGNOFF))"; false; }
	@LOAD_MODE=$(handoff_load_mode) LOAD_CORNER=$(handoff_load_corner) LOAD_NETLIST=$(HANDOFF)/verilog/laterite_trc.v \
	  LOAD_SPEF=$(HANDOFF)/spef/laterite_trc.spef LOAD_SDC=$(HANDOFF)/sdc/laterite_trc_$(handoff_load_mode).sdc \
	  LOAD_CAPTURE_LIB=$(call handoff_model_lib,trc_capture,$(handoff_load_mode),$(handoff_load_corner)) \
	  LOAD_TOP_LIB=$(call handoff_model_lib,laterite_trc,$(handoff_load_mode),$(handoff_load_corner)) \
	  LOAD_SAMPLER_LIB=$(HANDOFF)/sampler/trc_sampler_$(handoff_load_corner).lib \
	  LOAD_REF_SETUP_NS=$(handoff_load_setup) LOAD_REF_HOLD_NS=$(handoff_load_hold) \
	  $(PNR_RUN) scripts/handoff_load.tcl > $(handoff_load_log) 2>&1; \
	status=$$?; grep '^load:' $(handoff_load_log) || tail -n 10 $(handoff_load_log); \
	if grep -iE 'cannot (read|open)|no such file|not found|black box|unlinked|unknown (cell|module)' $(handoff_load_log); then \
	  echo "load: FAIL (load warnings above)"; exit 1; fi; \
	test $$status -eq 0 && grep -q '^load: PASS' $(handoff_load_log)

# flat SPEF check
# Two fresh timer sessions at SS in the func mode on the flat netlist, one with the top's SPEF and
# the partition's under each instance, the other with the flat SPEF alone. The constraints are the
# committed ones, read as the flat timing reads them. Slacks must agree within 0.1 ps, and the flat
# SPEF must not leave more drivers without parasitics. HANDOFF_BUILT=1 takes the views as they stand.
HANDOFF_FLAT_CHECK_VIEWS = $(HANDOFF)/verilog/laterite_trc_flat.v $(HANDOFF_SPEF) $(HANDOFF_FLAT_SPEF) \
  $(HANDOFF)/sampler/trc_sampler_SS.lib

handoff-flat-spef-check: $(if $(HANDOFF_BUILT),,$(HANDOFF_FLAT_CHECK_VIEWS)) $(HANDOFF_TOP_SDC) scripts/flat_spef.py \
    scripts/flat_spef_check.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@for reading in split flat; do \
	  rm -f $(HANDOFF_LOGS)/flat_spef_$$reading.txt; \
	  FLAT_SPEF_READ=$$reading FLAT_SPEF_NETLIST=$(HANDOFF)/verilog/laterite_trc_flat.v \
	    FLAT_SPEF_TOP=$(word 1,$(HANDOFF_SPEF)) FLAT_SPEF_PARTITION=$(word 2,$(HANDOFF_SPEF)) \
	    FLAT_SPEF_FLAT=$(HANDOFF_FLAT_SPEF) FLAT_SPEF_SAMPLER_LIB=$(HANDOFF)/sampler/trc_sampler_SS.lib \
	    FLAT_SPEF_SDC=constraints/laterite_trc/func.sdc FLAT_SPEF_FIGURES=$(HANDOFF_LOGS)/flat_spef_$$reading.txt \
	    $(PNR_RUN) scripts/flat_spef_check.tcl > $(HANDOFF_LOGS)/flat_spef_$$reading.log 2>&1 \
	    || { tail -n 10 $(HANDOFF_LOGS)/flat_spef_$$reading.log; echo "flat_spef: FAIL ($$reading session)"; exit 1; }; \
	  grep '^flat_spef: .* read in' $(HANDOFF_LOGS)/flat_spef_$$reading.log; \
	done
	@python3 scripts/flat_spef.py compare --split $(HANDOFF_LOGS)/flat_spef_split.txt \
	  --flat $(HANDOFF_LOGS)/flat_spef_flat.txt --tolerance 0.1

test-flat-spef-check:
	bash tests/cases/flat_spef/run.sh

# pins against the last release
# The chip's floorplan and budgets are built on the released abstracts, kept in releases/ as the
# hand-offs wrote them (release 1.1 in run 011, release 1.3 in run 013).
HANDOFF_PINS_RELEASE ?= 1.3
.PHONY: handoff-pins
handoff-pins: $(HANDOFF_LEF)
	@$(MAKE) --no-print-directory check-lef-pins LEF_PINS_REF=releases/laterite_trc_$(HANDOFF_PINS_RELEASE).lef \
	  LEF_PINS_NEW=$(HANDOFF)/lef/laterite_trc.lef
	@$(MAKE) --no-print-directory check-lef-pins LEF_PINS_REF=releases/trc_capture_$(HANDOFF_PINS_RELEASE).lef \
	  LEF_PINS_NEW=$(HANDOFF)/lef/trc_capture.lef

# die, rows, macros and pins of a released layout, the start of sign-off's [frozen] check
RELEASE ?=
RELEASE_CAP_DEF ?=
RELEASE_TOP_DEF ?=
RELEASE_NOTE ?=
.PHONY: release-starts
release-starts:
	@test -n "$(RELEASE)" -a -n "$(RELEASE_CAP_DEF)" -a -n "$(RELEASE_TOP_DEF)" \
	  || { echo "release-starts: give RELEASE, RELEASE_CAP_DEF and RELEASE_TOP_DEF"; false; }
	python3 scripts/def_extract.py --def $(RELEASE_CAP_DEF) --macro fakeram_256x64 \
	  --name "release $(RELEASE)'s trc_capture$(if $(RELEASE_NOTE), ($(RELEASE_NOTE)))" --generator "make release-starts" \
	  --out releases/trc_capture_$(RELEASE).def
	python3 scripts/def_extract.py --def $(RELEASE_TOP_DEF) --macro trc_capture --macro trc_sampler \
	  --name "release $(RELEASE)'s laterite_trc$(if $(RELEASE_NOTE), ($(RELEASE_NOTE)))" --generator "make release-starts" \
	  --out releases/laterite_trc_$(RELEASE).def
