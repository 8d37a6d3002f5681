003 Capture partition to GDS and its first whole sign-off
=========================================================

``trc_capture`` went from synthesis to GDS with ``make capture`` (about 2.5 minutes on 4 threads) and then
through a whole ``signoff run signoff/trc_capture.toml -j 6`` (22 minutes). The RTL and scripts are those of
commit 686f266 with the tree fix of the next commit; the constraints are those of ade5c97.

Two faults were found and fixed before the sign-off run. The flow constraints timed the boundary inputs only
on core_clk with 30 ps of minimum delay, so repair never saw the shift mode's 0 ps hold, and an earlier sign-off
run found 14.7 ps of hold misses at FF on 321 sample inputs. The flow set now carries the shift budgets as
well. The clock buffer that each SRAM gets on the register tree stood at the SRAM, so the farthest one had
70 um of wire on its input and the clock-pin slew at TT read 64.1 ps against the 60 ps limit. Halfway between
leaf and SRAM it reads 51.6 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - cells
     - utilization
   * - place (ideal clock)
     - +25.3
     - 
     - 
     - 
     - 71,029
     - 64.9%
   * - clock tree, repaired
     - +16.1
     - +32.0
     - +250.0
     - +15.0
     - 72,137
     - 67.8%
   * - routed, extracted (flow)
     - +17.0
     - +35.5
     - +238.5
     - +13.2
     - 73,552
     - 68.9%
   * - sign-off, worst of both modes
     - +33.9
     - +35.2
     - +242.3
     - +12.4
     - 73,552 placed
     - 65.9%

Lines from the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs, routing, grid, ir, power, equiv, rtl, electrical, sdc, constrained, exceptions
    FAIL  bench        13 of 14 items passed
            fail run/test=marks: ... got mark ch19 cycle=810 level=1, model mark ch5 cycle=810 level=1
    FAIL  structure    5 of 6 items passed
            fail unread_input: test_mode
    ERROR record       runs/signoff.csv has no row for trc_capture
    SIGNOFF FAIL trc_capture (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, structure, record

Figures of the run: die 118.1 x 204.1 um, 61,981 synthesized cells (MERGE_WIDTH 5), 11,672 registers, clock
skew 32 ps, clock-pin slew 34 ps at TT, port-register skew 11.5 ps, power 50.2 mW on the workload (SRAMs
3.92 mW each), static VDD drop 4.6 mV (0.66%, the partition's share is 1%), no router or DRC violations.

The marks run fails because the reference model still wrote the idle-mark rule of before, which the
specification replaced with one mark per cycle and waited requests first; the model is being brought to the new
rule. Coverage, mutants and gate simulation fail only on that run. ``test_mode`` is now listed as an unread
input with its reason. The record check needs a run with --record, which is made once the bench passes.
Paths through the SRAM are estimates, because its timing view is typical only.
