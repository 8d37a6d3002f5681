# Supply feed points of the top, power and IR figures of both levels, and the Vt mix

POWER_CAP_DIR := $(BUILD)/trc_capture
POWER_TOP_DIR := $(BUILD)/laterite_trc
POWER_CHECKS ?= $(BUILD)/checks/power

.PHONY: power-sources check-power-sources check-power check-targets test-power-checks
.PHONY: drop drop-trc_capture drop-laterite_trc drop-include check-power-drop

# feed points
# The bump list and the grid are written together by the top's power grid stage. The pitch and the
# four VDDA bumps are the plan's assumptions, so a grid that departs from them stops here.
BUMP_LIST := $(POWER_TOP_DIR)/bumps.txt
BUMP_GRID_DEF ?= $(POWER_TOP_DIR)/pdn.def
BUMP_PITCH := 40
VDDA_BUMPS := 4
POWER_SOURCES := signoff/laterite_trc.power.toml
power_sources = python3 scripts/power_sources.py --bumps $(BUMP_LIST) --def $(BUMP_GRID_DEF) \
  --pitch $(BUMP_PITCH) --vdda-bumps $(VDDA_BUMPS) --output $(1)

power-sources:
	$(call power_sources,$(POWER_SOURCES))

# the committed table against one written afresh from the grid as it stands, first lines aside
check-power-sources:
	@mkdir -p $(POWER_CHECKS)
	@$(call power_sources,$(POWER_CHECKS)/fresh.power.toml)
	@grep -v '^#' $(POWER_CHECKS)/fresh.power.toml > $(POWER_CHECKS)/fresh.table
	@grep -v '^#' $(POWER_SOURCES) > $(POWER_CHECKS)/committed.table
	@diff $(POWER_CHECKS)/committed.table $(POWER_CHECKS)/fresh.table \
	  && echo "check-power-sources: PASS, $(POWER_SOURCES) matches the grid" \
	  || { echo "check-power-sources: FAIL, $(POWER_SOURCES) is stale: make power-sources"; false; }

# power and IR reports
# Each level is read from its last whole sign-off run, on the workload's power. The SRAM figures are
# judged in the drop runs below, which leaves nothing to judge in the partition's own run.
SIGNOFF_REPORTS := $(BUILD)/signoff
POWER_LEVELS ?= laterite_trc
SUPPLY_VOLTS := 0.7
# At the top each partition counts with its own run's power and the sampler with the rest of the
# macro power, as sign-off counts them; the instance table carries neither.
POWER_ARGS_laterite_trc := --block-report trc_capture=$(SIGNOFF_REPORTS)/trc_capture --remainder trc_sampler \
  --exactly trc_sampler 1 18.0 --vdd-share-pct 2.0 \
  --analog-macro u_sampler --analog-net VDDA --analog-drop-pct 2.0

check-power:
	@status=0; \
	$(foreach level,$(POWER_LEVELS),python3 scripts/check_power.py --level $(level) \
	  --report $(SIGNOFF_REPORTS)/$(level) --volts $(SUPPLY_VOLTS) $(POWER_ARGS_$(level)) || status=1;) \
	exit $$status

# drop at the specification's SRAM figure
# Sign-off's drop runs at the workload's power, at which the gated SRAMs draw about 0.4 mW. Each
# level's drop configuration adds the specification's 3 mW to every SRAM and runs the power and IR
# groups alone. With ir alone the run reports no power figures, which the top's include and the
# checks below read. The top counts each partition at the partition's drop power, which
# drop-include writes to the file that signoff/laterite_trc_drop.toml includes.
DROP_LEVELS ?= trc_capture laterite_trc
DROP_INCLUDE := build/drop/trc_capture_power.toml
DROP_SIGNOFF_FLAGS ?= -j 4
# The instance table leaves out the power that sign-off adds, so the SRAMs share the run's macro
# power, which holds it; the partitions and the sampler count as in the top's own run.
DROP_ARGS_trc_capture := --remainder fakeram_256x64 --at-least fakeram_256x64 8 3.0 --vdd-share-pct 1.0
DROP_ARGS_laterite_trc := --block-report trc_capture=$(SIGNOFF_REPORTS)/trc_capture_drop --remainder trc_sampler \
  --at-least trc_capture 4 24.0 --exactly trc_sampler 1 18.0 --vdd-share-pct 2.0

check-power-drop:
	@status=0; \
	$(foreach level,$(DROP_LEVELS),python3 scripts/check_power.py --level $(level)_drop \
	  --report $(SIGNOFF_REPORTS)/$(level)_drop --volts $(SUPPLY_VOLTS) $(DROP_ARGS_$(level)) || status=1;) \
	exit $$status

# $(call drop_run,LEVEL) runs one level's drop configuration and wants power and ir passed.
define drop_run
	signoff run signoff/$(1)_drop.toml --only power,ir $(DROP_SIGNOFF_FLAGS) --out $(SIGNOFF_REPORTS)/$(1)_drop
	python3 scripts/drop_run.py --report $(SIGNOFF_REPORTS)/$(1)_drop --checks power,ir
	$(MAKE) --no-print-directory check-power-drop DROP_LEVELS=$(1)
endef

drop-trc_capture:
	$(call drop_run,trc_capture)

drop-include:
	python3 scripts/drop_run.py --report $(SIGNOFF_REPORTS)/trc_capture_drop --checks power,ir \
	  --include $(DROP_INCLUDE) --macro trc_capture

drop-laterite_trc: drop-include
	$(call drop_run,laterite_trc)

# the partition first, since the top counts its drop power
drop:
	$(MAKE) --no-print-directory drop-trc_capture
	$(MAKE) --no-print-directory drop-laterite_trc

# Vt mix of each level's final layout
# The partition's utilization at the floorplan is judged by the floorplan check, not here.
TARGETS_CAP_DEF ?= $(POWER_CAP_DIR)/final.def
TARGETS_TOP_DEF ?= $(POWER_TOP_DIR)/final.def
MAX_SLVT_PCT := 32

check-targets:
	python3 scripts/check_targets.py --level trc_capture=$(TARGETS_CAP_DEF) --level laterite_trc=$(TARGETS_TOP_DEF) \
	  --macro fakeram_256x64 --macro trc_capture --macro trc_sampler --max-slvt-pct $(MAX_SLVT_PCT)

# each check shown failing on bad inputs
test-power-checks:
	@status=0; \
	for case in power targets; do bash tests/cases/$$case/run.sh || status=1; done; \
	exit $$status

# where each level's power goes
# Each level is read from the sign-off folder of its release configuration, whose layout/final.def
# gives the clock nets and the connections of the unnamed gates.
POWER_SPLIT_CAP ?= $(SIGNOFF_REPORTS)/trc_capture
POWER_SPLIT_TOP ?= $(SIGNOFF_REPORTS)/laterite_trc
SRAM_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
POWER_SPLIT_DETAIL ?= --clock-tree --registers 10

.PHONY: power-split test-power-split sram-activity
power-split:
	python3 scripts/power_split.py --report $(POWER_SPLIT_CAP) --name trc_capture --liberty $(SRAM_LIBERTY) \
	  $(POWER_SPLIT_DETAIL)
	python3 scripts/power_split.py --report $(POWER_SPLIT_TOP) --name laterite_trc --block trc_capture=$(POWER_SPLIT_CAP) \
	  --limits signoff/laterite_trc.limits.toml $(POWER_SPLIT_DETAIL)

test-power-split:
	bash tests/cases/power_split/run.sh

# SRAM activity on the workload run
# The monitor is bound into every bank controller of the RTL bench, which runs with sign-off's seed,
# so the counts of u_capture_sw, the instance that the design file names, must equal the duty of
# ce_in and we_in in the partition's sign-off activity.
include tools/monitor_bench.mk

SRAM_ACTIVITY_DIR ?= $(BUILD)/power/sram_activity
SRAM_ACTIVITY_MONITOR := tests/power/trc_sram_activity.sv
SRAM_ACTIVITY_INSTANCE := laterite_trc_tb.dut.u_capture_sw

$(SRAM_ACTIVITY_DIR)/built: $(SRAM_ACTIVITY_MONITOR) $(wildcard rtl/*/*.v tb/*.sv tb/models/*.v) tools/monitor_bench.mk
	$(call monitor_bench_build,$(SRAM_ACTIVITY_DIR),$(SRAM_ACTIVITY_MONITOR))
	touch $@

sram-activity: $(SRAM_ACTIVITY_DIR)/built
	$(call monitor_bench_run,$(SRAM_ACTIVITY_DIR),+test=workload +period_ns=0.709) > $(SRAM_ACTIVITY_DIR)/run.log 2>&1 \
	  || { tail -5 $(SRAM_ACTIVITY_DIR)/run.log; false; }
	python3 tests/power/sram_activity.py --log $(SRAM_ACTIVITY_DIR)/run.log --report $(POWER_SPLIT_CAP) \
	  --instance $(SRAM_ACTIVITY_INSTANCE) --liberty $(SRAM_LIBERTY)
