# Equivalence of layout netlists against the RTL: gatesyn keeps its inner stages as hints, the
# layout tool writes the netlist of a saved stage, and eqcheck proves the two equal.

EQUIV_BUDGET ?= 1800

# $(call equiv_synth,STAGES_DIR) is SYNTH_RUN with the stages kept; the netlist stays the same.
equiv_synth = $(patsubst tools/synth.tcl,tools/equiv_synth.tcl $(1),$(SYNTH_RUN))

# Reads NETLIST_ODB and writes NETLIST_FILE.
EQUIV_NETLIST_RUN = $(PNR_RUN) tools/equiv_netlist.tcl

EQUIV_CHECK_RUN = python3 tools/equiv.py --gatesyn $(SYNTH) --eqcheck $(EQUIV) --threads $(THREADS) \
  --budget $(EQUIV_BUDGET)

# The chains exist only in layout: scan_en is held at 0 and the chain outputs leave both sides.
EQUIV_SCAN_OPTIONS = --constant scan_en=0 --remove-port scan_out

# The top stitches its chains through the partitions' scan_in pins, which the RTL ties to 0.
EQUIV_TOP_SCAN_OPTIONS = $(EQUIV_SCAN_OPTIONS) --tie-box-pin trc_capture:scan_in:8
