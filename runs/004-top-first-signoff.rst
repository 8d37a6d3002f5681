004 Top to GDS and its first whole sign-off
===========================================

``laterite_trc`` was routed on the partition's routed views (commit 41666d1 before its last edits) and signed off
whole (``signoff run signoff/laterite_trc.toml -j 6``, 45 minutes). The die is 368.6 x 420.1 um.

Lines from the report::

    PASS  placement, size, design, electrical, corners, exceptions, constrained, clocks, macros, coverage, mutants, goals
    FAIL  slack   setup/func/SS: -0.18155 ns, scan_lockup_1_2/Q to u_capture_nw/scan_in[1]
    FAIL  grid    connected/VDD: 180 pins and shapes are cut off
    FAIL  lvs     VDD (FILLER_0_2301/VDD on M1 at 124.524 51.030 um does not reach port VDD)
    FAIL  drc     rule/V7.M7.EN.1: 26, rule/V5.M5.EN.1: 1
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim: final.v: Failed to detect width for identifier \scan_lockup_0_3
    SIGNOFF FAIL laterite_trc (not signed off): 13 passed

Causes and fixes since (commits 41666d1 and e03e0a7, not yet signed off): the lockup latch nets had the latches'
own names, which the netlist reader refuses, and are renamed; the half-cycle hop from a lockup latch into a
partition's scan_in is false in the functional mode, where the partitions' flops take D; pll_ref is declared as
the reference clock; the first row above the sampler's halo, whose VDD rail the grid could not reach, is left
out; the M8 and M9 straps were half a width off their bumps; every scan port has a buffer, which costs the
scan_in path into its retiming latch 13.9 ps at SS in the work copy.

.. list-table::
   :header-rows: 1

   * - stage (top)
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - router violations
   * - place, run 004
     - -46.2
     - 28.8
     - 
     - 29,568
     - 
   * - final, run 004
     - 0.0 (latch)
     - 28.2
     - 8.8
     - 30,398
     - 0
   * - final, work copy with the fixes
     - -13.9
     - 24.4
     - 9.6
     - 30,446
     - 1

Not run on the fixed layout: the whole sign-off, flat timing and power. Scan shift and latency were measured on
the run-004 layout.
