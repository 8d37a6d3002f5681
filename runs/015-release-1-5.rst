015 Release 1.5: packer mends, port budgets from the chip's edge, M7 straps on our tracks
=========================================================================================

Release 1.5 mends five faults of release 1.4 and lays both levels out again from the mended RTL and
constraints, on release 1.3's outlines and signal pins. Three faults were in the partition's packer, one in the top's
functional constraints and one in the top's power grid (Laterite-TRC design review, Release 1.5).

Run 015 is ``signoff run --record`` of each level on a build of the flow as commit 903eab2 holds it, and the
own checks of ``make signoff`` on the same build, each run by hand. An earlier build differed only in the top's
repair margin at global route, and its partition was byte for byte the same but for the dates in the GDS. The
partition was first signed off on that earlier build and the top on this one, so the top's ``levels`` check
found no partition run on its partition's GDS, failed, and counted no power for the four partitions. The
partition was then signed off again on this build and passed with the same figures. The top's second run had
not ended when the session stopped.

Run 015b signs both levels off with ``--record`` on a clean checkout of commit 848a6b3 (empty ``build/``,
``make flow`` at the default four threads). Its final DEFs equal run 015's line for line (header aside), so
the layouts are the same, and the partition's figures came out the same to the last digit. Both levels pass,
the top with its partitions' power counted:

::

    SIGNOFF PASS trc_capture: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS laterite_trc: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: power_mw=22.639 setup_slack_ns=0.035371 hold_slack_ns=0.015631     (trc_capture, 56 min)
    figures: power_mw=134.98 setup_slack_ns=0 hold_slack_ns=0.009026            (laterite_trc, 57 min)
    PASS  levels       trc_capture: build/signoff/trc_capture/report.json says PASS
    PASS  goals        power_mw 134.98 (at most 190), die_area_um2 1.5484e+05, bench_drain_lines_per_kcycle 1000
    PASS  ir           drop/VDD 1.1946 %, drop/VSS 1.622 %, drop/VDDA 1.82 % (at most 2)
    PASS  coverage     lines 99.292 %, branches 98.691 % (at least 90)
    PASS  mutants      2 of 2; survivor 101 (control): trc_idle_marks.v:127 group_enable[0] stuck at 1

The one survivor at the top and the partition's one survivor (``trc_packer.v:55``, ``enable_rise`` at 0) are
the two that ``make signoff-own`` proves equivalent (``prove-marks-mutant`` and ``prove-packer-mutant``, both
passed on this build). ``runs/signoff.csv`` holds run 015b's figures (commit 6c7be79).

Run 015c is a clean ``SIGNOFF_FLAGS=--release make signoff`` of commit 6c7be79 on a fresh checkout (3 hours
21 minutes). It rebuilt the same final DEFs in 798 s, signed both levels off with the release bars, each figure
within 2% of run 015b's record, and passed 18 of its 19 steps:

::

    SIGNOFF PASS trc_capture: 30 passed; not applicable: antenna, rebuilt, levels, faults       (3,044 s)
    SIGNOFF PASS laterite_trc: 31 passed; not applicable: antenna, rebuilt, faults              (3,649 s)
    PASS  record       17 of 17 items passed                                                   (laterite_trc)
    == signoff-own     FAIL (1984 s): 8 passed, 1 failed
                       flat_timing: FAIL func SS, worst slack -2.0 ps (func TT, FF and shift SS, TT, FF pass)
    drop-trc_capture   drop/VDD 0.42914 %, drop/VSS 0.45214 % (at most 1), 3 mW added to each SRAM
    drop-laterite_trc  drop/VDD 1.7349 %, drop/VSS 1.6477 %, drop/VDDA 1.82 % (at most 2)
    sram-gate-mutants  pass (3144 s); mask-mutants pass; sticky-mutants pass; equiv-release pass
    failed: signoff-own
    18 passed, 1 failed

Cause and fix
-------------

The packer decides an idle timeout's hand-over on the bank controller's ``spare_empty``, and the controller
sees a hand-over two cycles after the packer makes it. In those two cycles it still showed the old bank as the
one being written, so it reported the new line's own bank as the spare and called it empty. With the drain idle,
a single record after a timeout's hand-over was flushed by the next timeout and its bank handed over too, and
every later line was dropped. The packer now takes the spare as not empty while a hand-over or close token is in
its second stage or its line register. The idle timeout fired from a flag registered against the previous
cycle's ``IDLE_TIMEOUT``, which flushed at once after a write from 0; the packer now compares the idle count with
the timeout of the same cycle. ``MARK_COUNT`` took the merge's marks before the packer's 15-word limit; the
packer now passes on only the marks that it keeps.

``make packer-cases`` drives the partition at its ports at ``MERGE_WIDTH`` 4, 5, 7 and 8 and checks every drained
line record by record:

::

    release 1.4 RTL:  packer: 52 passed, 9 failed
      FAILED idle-handover-w8-gap0: both banks in state 2, LINE_DROP_COUNT 61, LINE_LOST set
      FAILED timeout-after-full-t1-n683: both banks in state 2, LINE_DROP_COUNT 5
      FAILED stop-restart-after1-toggle0: both banks in state 2, LINE_DROP_COUNT 5
      FAILED timeout-from-zero-off+5: the records of cycles 29 and 31 in two separate lines
      FAILED marks-limit-w8: MARK_COUNT 2544 against 2535 marks drained
    release 1.5 RTL:  packer: 61 passed, 0 failed

The locked testbench passes its twelve runs on the mended RTL, and the packer's mutant proofs hold with the new
ports. ``make equiv-release`` states the mends as ``releases/1.5-packer-faults.patch``.

The functional port budgets counted from the register nearest the mean arrival, while the PLL aligns the
sampler's clock pin with ``pll_ref``, the chip's edge. ``constraints/laterite_trc/chip_edge.sdc`` measures that
pin against the reference register in each session and sets each side of a budget from the stricter of the
two. ``make chip-edge`` reads the delays back from the timer:

::

    release 1.4 layout and constraints (make test-chip-edge)
      SS reference on core_clk: chip's edge +18.7 ps late, +16.0 ps early
      SS trace_ready inputs (0, 280): worst -18.7 ps against the chip's edge
      SS trace_* outputs (0, 300): worst -16.0 ps against the chip's edge
      chip_edge: FAIL laterite_trc func SS, a budget is short by 18.7 ps against the chip's edge
    release 1.5
      SS reference on core_clk: chip's edge +32.6 ps late, +28.7 ps early (TT +25.7/+21.3, FF +20.4/+17.9)
      chip_edge: PASS laterite_trc func SS, every functional budget holds from the chip's edge (worst -0.0 ps)
      (the same at TT and FF)

The tighter budget into ``scan_in`` left the retiming latches 7 ps short at global route, so each now has a
third clock buffer (about 75 ps after the mean). ``trace_ready`` into the FIFO's fill counter then came out of
detailed routing 0.5 ps short in the flow's view and 14.3 ps short in the flat timing of both levels, whose
mean counts the partitions' flops and lies about 16 ps after the sampler's pin. The top's repair at global
route now leaves 20 ps of setup, which took the flat figure to -2.0 ps on 9 endpoints: ``trace_ready`` into
the fill counter's ``fill[1]`` and ``scan_in`` into the eight retiming latches (run 016 lists them).

The M7 stripe's offset centred the VDD strap at 1.344 um, from 1.328 to 1.360 um, 16 nm from a minimum-width
chip wire on the reserved track at 1.296 um, once in every 2.688 um. The offset now carries our track offset
(0.016 um). The floorplan check now keeps half the M7 width plus its spacing (48 nm) clear around each reserved
track:

::

    release 1.4 final DEF:  FAIL reserved M7 tracks empty: 19275 shapes on them, such as VDD from x 114.224 to
                            114.256, beside the track at 114.192 (411 strap pieces, 18,946 vias, no signal)
    release 1.5 final DEF:  PASS reserved M7 tracks empty: no wire, via or pin of ours within 0.048 um of them

Own checks
----------

On the build of 903eab2, each step of ``make signoff`` run by hand: packer and bank cases 61 of 61, the seven
netlist checks, the floorplan check 27 of 27 (placed and routed top), Vt mix (SLVT 6.2% and 6.6%), the stated
patches (32 files) and ``equiv-release`` on both levels, the spare report (715 and 429 spares), the drain-mask
mutants 29 of 29 and the sticky-bit mutants 28 of 28, both drop runs, and ``make signoff-own`` with 8 of its 9
steps: clock slew, timing detail, the chip's edge, latency, scan shift, the netlist checks and both mutant
proofs passed, and flat timing failed (below). The SRAM clock-edge check and its six mutants passed on the first
build (1,281 s and 3,088 s). ``make test-chip-edge`` fails release 1.4's constraints on this layout by 32.6 ps,
``make test-floorplan-check`` passes its 11 cases and ``make test-release-patch`` its 6.

On run 015b's clean build of 848a6b3, by hand again: the packer and bank cases (61 of 61) and ``make checks``
(7 of 7) passed; ``make signoff-own`` passed 8 of 9 with flat timing failing as before (func SS -2.0 ps,
9 endpoints; func TT and FF and shift at SS, TT and FF met); ``check-targets``, ``check-floorplan``,
``check-release-patch``, ``equiv-release`` (both levels), ``spare-report``, the drain-mask mutants, the sticky-bit
mutants, ``sram-gate-check`` (861 s), ``check-power`` (2 of 2, the sampler at 18.015 mW, VDDA 12.74 mV) and
``measured-report`` passed. The six SRAM clock-gate mutants were stopped there unfinished, since run 015c ran
them (passed, 3,144 s). The drop runs were not repeated on this build; run 015c ran them on its own.

The hand-off (``make handoff handoff-load handoff-pins HANDOFF_RUN=015`` on the same build) wrote 30 files
(1.2 GB; the manifest names 848a6b3 as dirty, since the record run had just rewritten ``runs/signoff.csv``).
The abstract checks and the flat SPEF check passed, and the load read every mode and corner within 1 ps of
sign-off (hold at FF 9.064 against 9.026 ps). The partition's LEF has release 1.3's pins shape for shape
(893 pins, 965 shapes), and the top's fails ``handoff-pins`` on 18 supply shapes:

::

    DIFF pin VDD: M8 RECT 0 12.5 116.955 14.5 only in the reference
    DIFF pin VDD: M8 RECT 0 12.5 116.971 14.5 only in the new abstract          (and 8 more such pairs)
    DIFF pin VSS: M8 RECT 254.053 15.5 368.55 17.5 only in the reference
    DIFF pin VSS: M8 RECT 251.416 15.5 368.55 17.5 only in the new abstract     (and 8 more such pairs)
    lef_pins: FAIL, 36 differences in the pins of build/handoff/lef/laterite_trc.lef against releases/laterite_trc_1.3.lef

These are the M8 straps west and east of the sampler's keep-out, in the rows below its top edge. The grid ends
each at its last M7 strap of the same net, and the M7 straps moved 16 nm east onto our tracks (F5). The VDD
straps' last M7 strap moved with them. The VSS M7 strap at x = 251.41 um, which stopped at y = 57.5 um in the
layout of the release 1.4 build (x = 251.39 um), now runs down to y = 3.5 um, so the VSS M8 straps start at it
instead of at the next one, 2.688 um east. Each new shape holds release 1.3's whole. Every signal pin is unchanged, and sign-off's ``frozen`` check holds the DEF's ports, pins,
pin order and outline to release 1.3's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 014)
     - release 1.5 (run 015)
   * - power on the workload, partition and subsystem
     - 25.12 mW, 145.26 mW
     - 22.64 mW, 134.98 mW
   * - partition: clock, sequential, combinational, macro
     - 7.78, 12.45, 1.23, 3.66 mW
     - 5.61, 12.19, 1.17, 3.66 mW
   * - partition's clock tree
     - 1,030 buffers, 280 ps at SS
     - 858 buffers, 299 ps at SS
   * - setup at SS, partition
     - +32.8 ps
     - +35.4 ps
   * - setup at SS, top (without the borrowing latches)
     - 0.0 ps (+36.4 ps)
     - 0.0 ps (+2.5 ps)
   * - hold at FF, partition and top
     - +13.8 ps, +8.4 ps
     - +15.6 ps, +9.0 ps
   * - sampler clock pin after the core reference register, SS late and early
     - +18.7 ps, +16.0 ps
     - +32.6 ps, +28.7 ps
   * - drop on the workload, partition (VSS) and top (VDD, VSS, VDDA)
     - 0.57%; 1.21%, 1.63%, 1.82%
     - 0.45%; 1.19%, 1.62%, 1.82%
   * - drop with 3 mW added to each SRAM, partition and top (VDD, VSS, VDDA)
     - 0.57%; 1.83%, 1.71%, 1.82%
     - 0.43%; 1.73%, 1.65%, 1.82%
   * - cells, synthesis (partition, top)
     - 61,292, 24,160
     - 60,882, 24,160
   * - flat timing, setup at SS
     - met
     - -2.0 ps, 9 endpoints
   * - coverage, lines and branches
     - partition 98.7% and 97.5%, top 99.3% and 98.7%
     - partition 98.7% and 97.5%, top 99.3% and 98.7%

The partition's power fell by 2.5 mW, most of it in the clock tree, which came out with 858 buffers instead of
1,030 on the new placement.

What failed or went unchecked
-----------------------------

The flat timing of both levels fails at SS: -2.0 ps on nine endpoints, ``trace_ready`` into the FIFO's
``fill[1]`` and ``scan_in`` into the eight retiming latches at -0.1 to -1.5 ps
(``flat_timing: func SS setup: worst -2.0 ps, 9 failing endpoints``). The flat session reads the
committed SDC, whose mean there takes in the partitions' flops, and that register lies about 16 ps after the
sampler's clock pin, so ``trace_ready``'s budget counts from a point later than both the chip's edge and
sign-off's mean of the top's registers. Against those two the paths meet it. The miss is listed and stays a
failing step of ``make signoff``. The top's setup at SS without the borrowing latches fell from +36.4 to +2.5 ps,
because every input budget now counts from a pin 32.6 ps after the reference register.

Sign-off refuses ``--release`` and ``--record`` in one run ("CI and releases compare figures with the record;
write it in a run of your own"), so the record came first (run 015b) and the release run after it (run 015c).
The sign-off runs and own checks of runs 015 and 015b were started by hand, not by ``make signoff``; run 015c
is ``make signoff`` whole. The landing checks (``.ci/run``) were not run here on the final commit.

The hand-off's top LEF fails ``make handoff-pins`` on 18 M8 supply shapes that grew (see Own checks).

The landing checks of 848a6b3 failed in their step ``bad-inputs``, in the release equivalence cases (8 passed,
1 failed; the failing case's line was not in the part of the log that was kept). Run here on the build of run
015, the case ``unstated_packer`` failed: it wanted "not equivalent" from ``make equiv-release`` without the
packer mends stated, and the prover ended with no answer instead (exit 2, "no answer" in the check's line,
no relation found between the registers, 269 of them without a partner). The check failed, as it must, but not
for the reason that the case asked for. Run again with commit e5f3bcd on run 015b's netlist (all 9 cases
passed), the prover answered "not equivalent" at ``u_bank_ctrl.g_bank[0].g_sram[0].u_sram.u_macro.ce_in``
after the same 269 registers without a partner, so its answer on this case varies from run to run. Commit
e5f3bcd lets the case take either failure, so it shows only that
the check refuses such a netlist; where the netlists differ is shown by ``make packer-cases`` (9 of 61 fail on
release 1.4's RTL), not by the prover.

Release 1.4's open items stay: the sampler's estimated views and black box, the typical-only SRAM timing, DRC on
sampled windows, the assumed bump array, the partition's deeper clock tree and the top's drop with every SRAM
accessed in every cycle (review row P5), which was not run again.
