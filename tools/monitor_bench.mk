# Testbench runs with monitors of our own bound into the design
#
# $(call monitor_bench_build,DIR,FILES) builds the bench as bench.mk does, with FILES compiled beside
# the locked testbench, into DIR/obj. $(call monitor_bench_run,DIR,PLUSARGS) runs it with sign-off's
# seed. Both need the BENCH_ variables of bench.mk.

monitor_bench_build = mkdir -p $(1) && verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(BENCH_TOP) -Mdir $(1)/obj $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) $(2) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "bench build failed, see $(1)/build.log"; false; }

monitor_bench_run = $(1)/obj/V$(BENCH_TOP) +verilator+seed+1 $(2)
