# Four-state simulation by poppy

# $(call sim_four_state,TOP,FILES,CELL_LIBRARIES) compiles and runs at once from X. Cell
# libraries only supply modules and are never taken for tops.
sim_four_state = $(SIM) sim --threads $(THREADS) --seed 1 --top $(1) $(2) $(addprefix -v ,$(3))

# The same for gate-level netlists, with the cells' timing paths and checks off.
sim_four_state_netlist = $(call sim_four_state,$(1),$(2),$(3)) -nospecify
