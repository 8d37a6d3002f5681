# Directed packer and bank cases of trc_capture, run by the simulator from the sources

ifndef sim_four_state
include tools/sim.mk
endif

PACKER_DIR ?= $(BUILD)/packer
PACKER_RTL ?= rtl
PACKER_FILES = tests/packer/trc_packer_cases_tb.sv $(PACKER_RTL)/capture/trc_capture.v \
  $(filter-out $(PACKER_RTL)/capture/trc_capture.v,$(sort $(wildcard $(PACKER_RTL)/capture/*.v))) \
  $(sort $(wildcard $(PACKER_RTL)/common/*.v)) tb/models/fakeram_256x64.v
PACKER_CELLS := tests/models/asap7_seq.v

# PACKER_CASE=NAME runs only the cases whose names begin with NAME.
PACKER_CASE ?=

.PHONY: packer-cases
packer-cases:
	@mkdir -p $(PACKER_DIR)
	@for file in $(PACKER_FILES) $(PACKER_CELLS); do test -r $$file || { echo "packer-cases: FAIL (cannot read $$file)"; exit 1; }; done
	@$(call sim_four_state,trc_packer_cases_tb,$(PACKER_FILES),$(PACKER_CELLS)) $(if $(PACKER_CASE),+case=$(PACKER_CASE)) \
	  > $(PACKER_DIR)/packer.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAILED) ' $(PACKER_DIR)/packer.log; \
	  summary=$$(grep -E '^packer: [0-9]+ passed, [0-9]+ failed$$' $(PACKER_DIR)/packer.log); \
	  if [ -z "$$summary" ]; then \
	    tail -n 20 $(PACKER_DIR)/packer.log; \
	    echo "packer-cases: FAIL (the run ended without its summary, exit $$status, see $(PACKER_DIR)/packer.log)"; exit 1; \
	  fi; \
	  echo "$$summary"; \
	  if echo "$$summary" | grep -q ': 0 passed, 0 failed$$'; then echo "packer-cases: FAIL (no case ran)"; exit 1; fi; \
	  echo "$$summary" | grep -q ' 0 failed$$' && test $$status -eq 0
