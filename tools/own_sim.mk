# Netlist simulation of the routed levels for the project's own checks

# $(call netlist_sim,TOP,FILES,WORK,PLUSARGS) builds and runs a testbench on the routed netlists
# with the cells' timing ignored, so the run has no delays. poppy compiles the top in seconds;
# OWN_SIM=verilator takes about ten minutes to build but runs the same testbenches.
OWN_SIM ?= poppy

ifeq ($(OWN_SIM),verilator)
netlist_sim = verilator --binary --timing -j $(THREADS) --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module $(1) -Mdir $(3)/obj $(2) > $(3)/build.log 2>&1 \
  || { grep -m 5 '%Error' $(3)/build.log; echo "build failed, see $(3)/build.log"; false; } \
  && $(3)/obj/V$(1) +verilator+rand+reset+2 +verilator+seed+1 $(4)
else
netlist_sim = $(SIM) sim --threads $(THREADS) --seed 1 --top $(1) -nospecify $(2) $(4)
endif
