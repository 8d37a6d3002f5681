# Netlist simulation of the routed levels for the project's own checks

# Verilator builds a routed netlist with the kit's cell models. Their specify blocks are ignored,
# so the run has no delays, and warnings never stop the build.
NETLIST_SIM_BUILD = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
NETLIST_SIM_RUN_OPTIONS = +verilator+rand+reset+2 +verilator+seed+1
