014 Release 1.4: SRAM clock gates in a base-layer revision of both levels
=========================================================================

Release 1.4 takes release 1.3's function into ``rtl/`` and ``tb/`` and clocks each SRAM through a gate of its
own, enabled by that cycle's access (Laterite-TRC plan, Release 1.4). Both levels were laid out again from the
new RTL on release 1.3's outlines and pins.

Run 014 has two parts. First, ``signoff run --record`` of each level, one after the other, on a working build
of the flow as commit 3a850b3 holds it; the flow's inputs did not change after that build, and its final DEFs
and netlists were byte for byte those of an earlier trial build. Those runs wrote ``runs/signoff.csv``
(commit 4e8d219). Second, one clean ``SIGNOFF_FLAGS=--release make signoff`` of commit ec84d0f: a fresh clone,
an empty ``build/`` and the lock beside it, which rebuilt both levels and ran every own step.

::

    SIGNOFF PASS trc_capture: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS laterite_trc: 30 passed; not applicable: antenna, rebuilt, faults, record          (--record)
    SIGNOFF PASS trc_capture: 30 passed; not applicable: antenna, rebuilt, levels, faults           (--release, 1,392 s)
    SIGNOFF PASS laterite_trc: 31 passed; not applicable: antenna, rebuilt, faults                  (--release, 2,046 s)
    17 passed, 1 failed (mask-mutants), in 102 min                                                  (make signoff)
    figures: power_mw=25.123 setup_slack_ns=0.032758 hold_slack_ns=0.013789                       (trc_capture)
    figures: power_mw=145.26 setup_slack_ns=0 hold_slack_ns=0.008385                              (laterite_trc)
    PASS  goals        1 of 1 items passed   (power_mw at most 36 and 190)
    PASS  frozen       4 of 4 items passed   (ports, pins, pin order, outline against release 1.3)
    PASS  mutants      2 of 2 items passed   (partition 96.7%, top 100% of the draw)

Power
-----

``make power-split`` on run 013's and run 014's reports (mW, workload at TT):

.. list-table::
   :header-rows: 1

   * - row
     - release 1.3
     - release 1.4
   * - partition
     - 51.17
     - 25.12
   * - clock, sequential, combinational, macro (sign-off's groups)
     - 6.48, 12.12, 1.19, 31.37
     - 7.78, 12.45, 1.23, 3.66
   * - SRAMs of bank 0 (four)
     - 15.69
     - 2.18
   * - SRAMs of bank 1 (four)
     - 15.68
     - 1.48
   * - SRAM feed buffers, SRAM clock gates
     - 0.28, none
     - 0.09, 0.03
   * - clock tree buffers
     - 6.13 (651)
     - 7.61 (1,030)
   * - flop clock pins, flop data
     - 11.50, 0.61
     - 11.78, 0.65
   * - leakage (the SRAMs 1.03)
     - 1.10
     - 1.12
   * - top's own cells: clock, sequential, combinational
     - 8.86, 17.36, 0.71
     - 8.69, 17.36, 0.71
   * - subsystem (four partitions, the sampler's 18.0, the top's own)
     - 249.63
     - 145.26

The SRAMs keep their leakage (0.13 mW each) and their clock in the accessed cycles, which is 10.8% of the
run for ``u_capture_sw``'s bank 0 and 6.3% for bank 1. Sign-off counts every partition with
``u_capture_sw``'s activity, the busiest of the four.

Cause and fix
-------------

The first layouts of the folded RTL came out different from release 1.3's, with or without the gates, because
synthesis of the folded netlist placed differently. Four things followed, and each was fixed at its cause.

The partition's die came out 0.3 um narrower, because the floorplan sized the core from the cells. It now keeps
release 1.1's width.

The partition's tree grew from 651 to 997 buffers and 13 levels (300 ps at SS). The placer spread each
read-ahead line's flops over the whole height, so each gated branch ran 200 um. A region for the read-ahead
buffer overflowed global routing on 30% of the die, moving the gates to their registers' centre gave no steady
gain (709 buffers once, 1,069 once, 1,030 without it), and a looser skew bound (46 ps) gave 710 buffers but
-0.1 ps of hold at FF in the partition's abstract. None was kept; the tree has 1,030 buffers and 280 ps.

With that insertion the top's functional path from a partition's last chain flop to ``scan_out`` missed by
18 ps at SS (flow figure):

::

    244.9 ^ u_capture_ne/clk (trc_capture)
    838.0 v u_capture_ne/scan_out[0] (trc_capture)          593.2 inside the partition
    871.2 v scan_out[0] (out)                               required 853.0, slack -18.2

Inside the partition that path ran 350 ps from the flop's clock pin, through two inverters and a hold buffer,
and still met the 250 ps budget by 58 ps. The partition's flow now repairs the scan outputs to 400 ps of
output delay; the budget stays 250 ps. The top's setup without the borrowing latches is now +36.4 ps.

Sign-off's hold at FF read +6.9 ps in the partition, into an SRAM's ``wd_in``, with the repair's 15 ps margin.
The margin is now 20 ps, and hold reads +13.8 ps. A layout also left two router markers on M2 in the partition,
which had no ECO stage; the top's marker ECO now serves both levels.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 013)
     - release 1.4 (run 014)
   * - setup at SS, partition
     - +23.1 ps
     - +32.8 ps
   * - setup at SS, top (without the borrowing latches)
     - 0.0 ps (+0.5 ps)
     - 0.0 ps (+36.4 ps)
   * - hold at FF, partition and top
     - +9.4 ps, +7.9 ps
     - +13.8 ps, +8.4 ps
   * - clock slew at SS, partition and top
     - 44.8 ps, 41.2 ps
     - 44.5 ps, 41.4 ps
   * - drop on the workload, partition and top (VDD)
     - 0.94%, 1.90%
     - 0.57%, 1.21% (VDDA 1.82%)
   * - cells (partition: synthesis, placed; top: synthesis, placed)
     - 62,041, 74,293; 24,340, 31,912
     - 61,292, 77,278; 24,160, 31,997
   * - cell area, partition and top
     - 9,321 um2, 5,615 um2
     - 9,680 um2, 5,571 um2
   * - spares
     - 705 and 410 left
     - 715 and 429
   * - scan chains
     - 7,145 on chain 4, 7,140 on the others
     - 7,141, 7,140 (six chains) and 7,144
   * - SLVT
     - 6.4% and 3.4% (flow)
     - 8.4% and 3.0% (flow)

The release run
---------------

Every step of the clean ``SIGNOFF_FLAGS=--release make signoff`` of ec84d0f passed but one: the flow (262 s),
both sign-offs, the own checks (7 of 7), the own sign-off checks (8 of 8: flat timing, clock slew, timing
detail, latency, scan shift, the two mutant proofs and the four-state checks), power and VDDA, both drop runs,
the measured report, the Vt mix, the floorplan check (27 of 27), the stated patch and ``equiv-release``, the
spare report, the sticky-bit mutants (28 of 28), the SRAM clock-edge check (542 s) and its six mutants
(1,664 s). ``mask-mutants`` failed in 1 s, before any mutant: its script still looked for the design file's
``+test=mask`` run, which the fold of release 1.3 had renamed ``+test=mask_sticky``. Commit b136d2e fixes the
script, and on the same build it caught 29 of 29. A clean ``make signoff`` of a commit with that fix has not been
run, so release 1.4 is not yet released.

Drop figures of the run (static, mV and share of 0.7 V):

.. list-table::
   :header-rows: 1

   * - run
     - partition VDD, VSS
     - top VDD, VSS, VDDA
   * - sign-off, workload power (25.1 mW a partition)
     - 3.6 (0.52%), 4.0 (0.57%)
     - 8.5 (1.21%), 11.4 (1.63%), 12.7 (1.82%)
   * - drop runs, 3 mW added to each SRAM (49.1 mW a partition, 241.3 mW in all)
     - 3.6, 4.0 (0.57%)
     - 12.8 (1.83%), 12.0 (1.71%), 12.7 (1.82%)

The hand-off (``make handoff handoff-load handoff-pins HANDOFF_RUN=014`` on the release run's build) wrote 29
files (1.1 GB). The abstract, flat SPEF and load checks passed, the load read shift hold at FF within 1 ps of
sign-off (8.358 against 8.385 ps), and both LEFs have release 1.3's pins shape for shape (658 pins with 902
shapes at the top, 893 with 965 in the partition). The landing checks (``.ci/run`` on a fresh clone of ec84d0f
with an empty home) passed 16 of 16 steps.

What failed or went unchecked
-----------------------------

With 3.92 mW added to every SRAM, an SRAM's power with an access in every cycle as in a bank fill, the top's
drop run read 2.09% on VDD at ``u_capture_se`` (309.5, 100.3 um), over its 2% share; the partition read
0.57%. The drop runs of ``make signoff`` add the specification's 3 mW instead. The case is open.

Only the workload run with one seed checks the SRAM clock edges against the lines drained. The scan-enable
exemption of that check is never exercised, because the workload does not shift. ``scan_en`` is untimed at the
gates' ``SE`` pins, as at every clock gate, because both modes hold it by case analysis.
