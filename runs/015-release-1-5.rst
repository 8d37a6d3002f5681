015 Release 1.5: packer mends, port budgets from the chip's edge, M7 straps on our tracks
=========================================================================================

Release 1.5 mends five faults of release 1.4 and lays both levels out again from the mended RTL and
constraints, on release 1.3's outlines and pins. Three faults were in the partition's packer, one in the top's
functional constraints and one in the top's power grid (Laterite-TRC design review, Release 1.5).

Run 015 is ``signoff run --record`` of each level on a build of the flow as commit 903eab2 holds it, and the
own checks of ``make signoff`` on the same build, each run by hand. An earlier build differed only in the top's
repair margin at global route, and its partition was byte for byte the same but for the dates in the GDS. The
partition was first signed off on that earlier build and the top on this one, so the top's ``levels`` check
found no partition run on its partition's GDS, failed, and counted no power for the four partitions. The
partition was then signed off again on this build and passed with the same figures. The top's second run had
not ended when this record was written, so the top is not yet signed off on this build, and its line in
``runs/signoff.csv`` is still run 014's. Every other check of the top passed. The subsystem's power in the table
below is the top's own 44.43 mW with four partitions at 22.64 mW, not a sign-off figure.

::

    SIGNOFF PASS trc_capture: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL laterite_trc (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt,
      faults, record
        fail trc_capture: no run of its own has judged this GDS; see 'signoff help levels'
    figures: power_mw=22.639 setup_slack_ns=0.035371 hold_slack_ns=0.015631     (trc_capture)
    figures: power_mw=44.428 setup_slack_ns=0 hold_slack_ns=0.009026           (laterite_trc)
    PASS  goals        partition 1 of 1, top 3 of 3 (power_mw at most 36 and 190)
    PASS  frozen       4 of 4 items passed on each level (ports, pins, pin order, outline against release 1.3)
    PASS  mutants      2 of 2 on each level (partition 96.7%, top 100% and 95% of the control draw)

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
route now leaves 20 ps of setup, which took the flat figure to -2.0 ps on 9 endpoints, all from ``trace_ready`` into the fill counter.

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
``make test-floorplan-check`` passes its 11 cases and ``make test-release-patch`` its 6. ``check-power`` and the
measured report were not run, since the top's sign-off report was not final.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 014)
     - release 1.5 (run 015)
   * - power on the workload, partition and subsystem
     - 25.12 mW, 145.26 mW
     - 22.64 mW, about 135.0 mW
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
   * - drop on the workload, partition (VSS) and top (VDD)
     - 0.57%, 1.21%
     - 0.45%, not judged with the partitions' power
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

The flat timing of both levels fails at SS: -2.0 ps on nine paths from ``trace_ready`` into the FIFO's fill
counter (``flat_timing: func SS setup: worst -2.0 ps, 9 failing endpoints``). The flat session reads the
committed SDC, whose mean there takes in the partitions' flops, and that register lies about 16 ps after the
sampler's clock pin, so ``trace_ready``'s budget counts from a point later than both the chip's edge and
sign-off's mean of the top's registers. Against those two the paths meet it. The miss is listed and stays a
failing step of ``make signoff``. The top's setup at SS without the borrowing latches fell from +36.4 to +2.5 ps,
because every input budget now counts from a pin 32.6 ps after the reference register.

No clean ``SIGNOFF_FLAGS=--release make signoff`` of release 1.5 has been run, and no ``signoff run --release``.
The sign-off runs and the own checks were started by hand on the working build, not by ``make signoff``, and
the two mutant sets of the RTL (drain mask 29 of 29, sticky bits 28 of 28) and the SRAM clock-edge check with
its six mutants ran on that build's RTL. The drop runs with 3 mW added to each SRAM ran on it too. The SRAM
edge check ran on the first build, whose RTL is the same.

Release 1.4's open items stay: the sampler's estimated views and black box, the typical-only SRAM timing, DRC on
sampled windows, the assumed bump array, the partition's deeper clock tree and the top's drop with every SRAM
accessed in every cycle (review row P5), which was not run again.
