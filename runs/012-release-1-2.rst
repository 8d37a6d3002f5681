012 Release 1.2: the drain mask in the RTL, spare cells, and both levels laid out again
=====================================================================================

Release 1.2 is the base-layer revision for tape-out. The drain mask of release 1.1 is folded into ``rtl/`` and
``tb/``, both levels are laid out again with spare cells for metal-only fixes, and the outlines, pins and port
budgets stay release 1.1's. Three clean runs were made, each a fresh clone with an empty ``build/`` and the lock
beside it:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - 012a
     - c78506a
     - ``SIGNOFF_FLAGS=--record make signoff``
     - SIGNOFF PASS on both levels; 10 of 12 steps passed, the own checks (flat timing, clock slew, timing
       detail) and the measured report failed (below)
   * - 012b
     - 8e943a5
     - ``SIGNOFF_FLAGS=--record make signoff``
     - SIGNOFF PASS on both levels; 10 of 12 steps passed, the own checks (latency report) and the measured
       report, which reads it, failed (below); its figures are the record, commit d8f369f
   * - 012c
     - d8f369f
     - ``SIGNOFF_FLAGS=--release make signoff``
     - SIGNOFF PASS on both levels with the release bars; 12 of 12 steps passed, in 61 minutes

The figures below are run 012c's unless a row says otherwise. Its layouts are built from the same sources and
scripts as 012b's, and the release bars compare its figures with 012b's record.

::

    SIGNOFF PASS trc_capture: 30 passed; not applicable: antenna, rebuilt, levels, faults      (--release, 957 s)
    SIGNOFF PASS laterite_trc: 31 passed; not applicable: antenna, rebuilt, faults             (--release, 1,443 s)
    PASS  frozen       4 of 4 items passed      (each level, against releases/*_1.1.def)
    signoff-own        8 passed, 0 failed       (flat timing, clock slew, timing detail, latency, scan shift,
                                                 own checks, packer and idle-mark mutant proofs)
    equiv-release: PASS (build/laterite_trc/synth.v against 1473ce9 with its patch)
    spare_report: PASS 40 regions and 5 units have their kits, 715 spares tied off and fixed
    spare_report: PASS 27 regions and 2 units have their kits, 429 spares tied off and fixed
    mask mutants: 29 caught, 0 survived, 0 not run, of 29
    12 passed, 0 failed

The change
----------

``rtl/top`` now holds release 1.1's ``DRAIN_MASK`` logic, and the bench its ``mask`` run, twelve runs in all.
``make equiv-release`` rebuilds release 1.1's patched RTL from commit 1473ce9 and proves the top's new
synthesized netlist equal to it; a copy of the netlist with one ``drain_mask`` register's input inverted fails
it. The 29 drain-mask mutants run on the main design (``make mask-mutants``) and are all caught. The
specification now says how a masked instance's dropped lines fall, and the bench checks ``LINE_DROP_COUNT``
exactly (182 of 182 on the workload seed); a copy of the RTL with one more register on the drop notice fails
it.

Release 1.1's sixteen open adder outputs came from the ECO's sweep, not from synthesis, so the respin removes
them: the top's netlist has no open adder output. The partition keeps eight open carries out of synthesis
(plan, Release 1.2).

Spare cells
-----------

Each level got its spare groups between placement and the clock tree. Each group is 13 cells: two ``INVx2``,
two ``NAND2xp5``, two ``NOR2xp67``, one each of ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5`` and
``BUFx2`` (LVT), one ``SDFHx1`` (RVT) and the ``TIELOx1`` that holds them. From ``make spare-report``:

.. list-table::
   :header-rows: 1

   * - level
     - groups (grid + control units)
     - spare cells
     - share of cells
     - area
     - utilization of the rows with / without spares
   * - ``trc_capture``
     - 55 (40 + 15)
     - 715
     - 0.92%
     - 66.6 um2 (0.71%)
     - 60.05% / 59.63%
   * - ``laterite_trc``
     - 33 (27 + 6)
     - 429
     - 1.15%
     - 40.0 um2 (0.69%)
     - 13.04% / 12.95%

The control units' groups stand by their least-slack registers after placement, for example ``u_packer.idle_near``
(26.4 ps at placement), ``u_front.s2_phase_total[40]`` (25.3 ps) and ``u_front.u_marks.count[40][16]``
(27.2 ps) in the partition, and ``u_axi_regs.answer_rdata[9]`` and the arbiter's in-flight counts at the top.
Every region of the grid holds its kit, each unit group lies within 1.1 um of a register of its unit, and every
spare is tied low, open and fixed. The scan checks leave the spare flops out by name only while their ``CLK``,
``SE`` and ``SI`` sit on a tie net: 253 spare flops are on no chain by plan, and the eight chains hold 57,120
flops, as in release 1.1.

.. image:: pictures/trc_capture_spares.png
   :width: 240

The picture shows the partition's spares alone (``make spare-pictures``): the grid east of the SRAM columns and
the fifteen groups by the control units. ``pictures/laterite_trc_spares.png`` shows the top's.

Clock trees
-----------

Release 1.1's partition read 59.1 ps of clock slew at SS, at the input of the buffer that hung an SRAM on the
register tree halfway to its pin. Each SRAM now hangs on a ``BUFx8`` beside its leaf's driver and a ``BUFx12f``
beside its pin, and the tree is built to 50 ps. Two more causes showed up on the way. Fixed spare cells made the
tree builder build 11 levels and 250 ps of insertion instead of 7 and 200 ps, so they are only placed while it
runs. And the root buffer stood 77 um from the clock pin, whose wire read 60.4 ps at SS in a trial; it now
moves a third of the way toward the pin. The partition reads 44.8 ps at SS, 5.2 ps under its target and 15.2 ps
under the limit. The top is built to 48 ps and reads 41.2 ps.

Before and after
----------------

Release 1.1 is run 011 (the partition as release 1.0, the top as the drain-mask ECO). Setup and hold are
sign-off's; clock slew, setup without the borrowing latches, hold by clock and latency come from the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition setup at SS
     - +33.9 ps
     - +23.3 ps
   * - partition hold at FF, func / shift
     - +12.4 / +12.4 ps
     - +9.4 / +9.4 ps
   * - top setup at SS (with the borrowing latches)
     - 0.0 ps
     - 0.0 ps
   * - top setup at SS without the borrowing latches, core_clk / axi_clk
     - +11.8 / +161.2 ps
     - +0.5 / +82.6 ps
   * - top hold at FF, func / shift
     - +9.3 / +3.4 ps
     - +8.7 / +8.7 ps
   * - partition clock slew, SS / TT / FF, both modes (limit 60 ps)
     - 59.1 / 52.9 / 51.6 ps
     - 44.8 / 37.6 / 35.1 ps
   * - top clock slew, func SS / TT / FF
     - 49.1 / 44.5 / 42.5 ps
     - 41.2 / 34.5 / 33.1 ps
   * - top clock slew, shift SS / TT / FF
     - 44.2 / 38.6 / 36.7 ps
     - 41.2 / 34.5 / 33.1 ps
   * - clock latency at SS, partition / top
     - 219.4 / 439.6 ps
     - 228.0 / 458.3 ps
   * - partition drop, VDD / VSS (limit 1%)
     - 0.62 / 0.66%
     - 0.94 / 0.74%
   * - top drop, VDD / VSS / VDDA (limit 2%)
     - 1.86 / 1.75 / 1.82%
     - 1.90 / 1.79 / 1.82%
   * - power on the workload (TT), partition / subsystem
     - 50.04 / 244.44 mW
     - 51.17 / 249.61 mW
   * - placed cells, partition (without spares)
     - 73,552
     - 74,293 (73,578)
   * - placed cells, top (without spares)
     - 30,846
     - 31,912 (31,483)
   * - partition utilization (sign-off)
     - 65.9%
     - 66.2%
   * - SLVT share, partition / top
     - 5.9 / 5.1%
     - 6.4 / 3.4%
   * - sample and sync latency
     - 3 cycles
     - 3 cycles
   * - drain rate on the workload
     - 1000 lines per 1000 cycles
     - 1000

The top's worst core_clk path without the borrowing latches is now ``u_capture_sw/scan_out[0]`` into the lockup
latch ``scan_lockup_0_1``, a scan path that the functional mode times, at +0.5 ps against the latch's opening
edge. The partition's insertion grew by 9 ps and its clock-to-output with it, and the top's tree, 19 ps longer,
balances the partition's registers to the top's mean as before. The axi_clk figure fell for the same reason: the
longer tree delays the capture of ``axi_aresetn``. Power rose by 1.1 mW a partition, mostly in the deeper tree.

The partition's drop rose from 0.66% to 0.94% of its 1% limit. The worst point is the ``BUFx12f`` that now
drives an SRAM's clock pin from beside it, at the west edge of the logic rows (48.7, 145.5 um), where the rails
are fed from the far end.

Hand-off
--------

``make handoff HANDOFF_RUN=012``, ``make handoff-load`` and ``make handoff-pins`` ran on run 012c's build and took
3 minutes. The abstract, GDS merge and flat SPEF checks passed, the load check timed the views within 1 ps of
sign-off in every mode and corner, and both LEFs equal release 1.1's pin by pin:

::

    load: func FF hold 8.683 ps, sign-off 8.658 ps
    load: shift FF hold 8.683 ps, sign-off 8.658 ps
    load: 400 drivers without parasitics (the four unread address bits and the top's 396 open spare outputs)
    lef_pins: PASS, 658 pins with 902 shapes alike in releases/laterite_trc_1.1.lef and build/handoff/lef/laterite_trc.lef
    lef_pins: PASS, 893 pins with 965 shapes alike in releases/trc_capture_1.1.lef and build/handoff/lef/trc_capture.lef

None of the drivers without parasitics has a load.

Not checked, or left
--------------------

- Run 012a failed flat timing, clock slew and timing detail: those checks stop when more than 100 drivers (1,000
  flat) lack parasitics, and the spares' open outputs are 660 such drivers in each partition and 396 at the top.
  They are now counted apart. The same run read the partition's clock slew at 56.4 ps, with its tree built to
  60 ps by mistake, and the measured report took a ``CKINVDCx20`` pair on a sample path for logic. Both were
  mended before run 012b.
- Run 012b failed the latency report: hold repair had put three delay cells between ``smp_sync``'s reset gate and
  its input register, and the report's walk stopped at four cells. It now goes eight deep. Run again on 012b's
  build, the latency report and the measured report passed.
- The top's setup margin without the borrowing latches is 0.5 ps, on a scan path in the functional mode, and
  the partition's drop is 0.94% of 1%. Both are thin.
- Two review findings have no test yet: a spare flop must join an ungated leaf (S4), and the ECO must clear
  ``dont_touch`` on the spares it takes (S9). The first metal-only ECO will meet both.
- Sign-off's mutant draw at the top left one control survivor, ``group_enable[0]`` stuck at 1 on the
  ``wait_time`` clear of ``trc_idle_marks``. It is the mutant that ``make prove-marks-mutant`` proves equivalent.
- As in release 1.1: DRC on sampled windows, the sampler a black box, typical-only SRAM timing, the scan_in false
  path argued structurally, and an assumed bump array for the drop.
- Added later: the step ``prove-marks-mutant`` of this release's ``make signoff`` can fail on time. A later clean
  run of commit 564400f passed 11 of 12 steps, because that proof's induction hit its 600 s time-out, and the
  same task passed in 10 min 23 s when run alone on that build. Its time sat at the time-out on this machine,
  so a clean run of release 1.2 is not repeatable in that step. The proof was reformulated after release 1.2 and
  now decides in under 25 s (tests/formal/marks_mutant/README.rst).
