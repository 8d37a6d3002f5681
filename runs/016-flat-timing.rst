016 Release 1.6: the top laid out again for the flat timing of its inputs
=========================================================================

A clean ``make signoff`` of release 1.5's layouts fails in its step ``signoff-own``: the flat timing of both
levels misses setup at SS. Release 1.6 mends that in the top's flow and lays the top out again on release
1.5's partition (Laterite-TRC design review, Release 1.6, row F6; Laterite-TRC plan, Release 1.6).

Run 016a is the build of the working checkout: ``make flow`` of commit e1a1afa from an empty ``build/``, then
of each change, with ``make own-netlists`` and ``make flat-timing`` after each, and ``make signoff-own``,
``make check-floorplan``, ``spare-report``, ``check-release-patch``, ``equiv-release`` and ``equiv`` on the
build of commit 01e08a0. Run 016 is one clean ``SIGNOFF_FLAGS=--record make signoff`` of commit 01e08a0 on a
fresh checkout with an empty ``build/``. Its final DEFs equal run 016a's line for line (header aside).

The miss on release 1.5's layout
--------------------------------

Rebuilt from commit e1a1afa, the layouts give the flat timing of run 015 to the digit:

::

    flat_timing: func SS setup: worst -2.0 ps, 9 failing endpoints
    flat_timing: func SS setup core_clk: worst -2.0 ps, TNS -8.6 ps, 9 failing, not counting 11 borrowing
                 latches, trace_ready -> u_trace_fifo.fill[1]$_DFF_P_/D
    flat_timing: func SS borrow scan_retime_0/D (core_clk): 371.5 ps of 371.5 ps, slack -0.6 ps, ...
    flat_timing: func SS borrow scan_retime_4/D (core_clk): 371.5 ps of 371.5 ps, slack -1.5 ps, ...
    flat_timing: FAIL func SS, worst slack -2.0 ps

The nine failing endpoints are ``trace_ready`` into ``u_trace_fifo.fill[1]`` (-2.0 ps) and ``scan_in`` into
the eight retiming latches, which borrow to their closing edge and miss it by 0.1 to 1.5 ps (the TNS of
-8.6 ps is their sum). Run 015 named only the first. The flat session picks its reference register among all
registers, and the one nearest their mean is a partition flop (``u_capture_nw``) clocked at 557.4 ps at SS,
against 539.7 ps for the late arrival at the sampler's clock pin. ``trace_ready`` there starts at 837.4 ps. In
the top's own view, on the same layout, it starts at 817.3 ps (reference register 505.9 ps, plus 31.4 ps to
the chip's edge and the 280 ps budget), and ``fill[1]`` has +8.4 ps:

::

    top's view (final database, extracted, SS)     flat timing of both levels (SS)
    trace_ready arrives        817.3 ps           837.4 ps
    fill[1] clock, capture    1141.8 ps          1148.9 ps
    slack                       +8.4 ps            -2.0 ps

The path runs through an input buffer, two full adders, an AND2 and two HB1 hold buffers; one FAx1, the
AND2x2 and the two HB1 buffers are not SLVT.

Changes
-------

- Stage ``vt_swap`` (``flow/laterite_trc/vt_swap.tcl``) between the router's ECO and fill: the cells on the
  setup paths at SS from ``trace_ready``, ``sync_in``, ``rst_n`` and ``div_phase`` with less than 20 ps in the
  top's view take the SLVT flavour of their master. The three flavours share outline and pins, so no wire
  moves. HB hold buffers keep their flavour; a swap that leaves a hold path through the cell under 10 ps at FF
  and under its figure before goes back; the stage fails if the worst hold at FF falls. Its report is
  ``build/laterite_trc/vt_swap.rpt``.
- Each retiming latch has four RVT clock buffers of its own instead of three.

With the swap alone (three clock buffers), the trace paths passed and the flat timing still failed on the
retiming latches:

::

    vt_swap: 22 cells swapped, 0 kept; least slack of those endpoints 22.2 ps, 0 still under 20 ps;
             worst hold at FF 9.7 ps (9.7 before)
    flat_timing: func SS setup core_clk: worst -1.5 ps, TNS -6.6 ps, 8 failing, ...
                 scan_in[7] -> scan_retime_7/D
    flat_timing: FAIL func SS, worst slack -1.5 ps

With the fourth buffer the latches are clocked about 97 ps after the top registers' mean at SS (tree stage),
against 75 ps before, and the layout from the tree on changed:

::

    insertion: scan_retime_0 at 591.5 ps, +97.5 ps from the top's mean      (and the other seven, +96.1 to +98.2)
    vt_swap: 7 endpoints from trace_ready, sync_in, rst_n, div_phase under 20 ps at SS before the swap
    vt_swap: 11 cells swapped, 0 kept; least slack of those endpoints 17.5 ps, 2 still under 20 ps;
             worst hold at FF 9.9 ps (9.9 before)
    final: setup_wns_ss_ps -0.0, hold_wns_ff_ps 9.9, standard_cells 32206, slvt_share 0.068, router_violations 0

Two endpoints stay under 20 ps in the top's view, ``trace_valid`` (17.5 ps) and ``fill[2]`` (19.4 ps), whose
cells are SLVT or HB buffers already.

Flat timing
-----------

On run 016a's build of 01e08a0 (``make flat-timing``), both modes pass at every corner:

::

    flat_timing: func SS setup core_clk: worst 7.6 ps, TNS 0.0 ps, 0 failing, not counting 19 borrowing
                 latches, trace_ready -> u_trace_fifo.fill[2]$_DFF_P_/D
    flat_timing: func SS borrow: 19 latches (scan_lockup_*_* 11, scan_retime_* 8), most 351.6 ps at
                 scan_retime_5/D, least slack handed on 125.9 ps
    flat_timing: PASS func SS      (hold +24.4 ps)
    flat_timing: PASS func TT      (setup +3.4 ps at a lockup latch that does not borrow, hold +16.2 ps)
    flat_timing: PASS func FF      (hold +9.4 ps)
    flat_timing: PASS shift SS, TT, FF   (hold at FF +7.7 ps)

Sign-off
--------

Run 016, ``SIGNOFF_FLAGS=--record make signoff`` of 01e08a0 from an empty ``build/``:

::

    == flow                  pass (414 s)
    == signoff-trc_capture   pass (1656 s)
       SIGNOFF PASS trc_capture: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    == signoff-laterite_trc  pass (2333 s)
       SIGNOFF PASS laterite_trc: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: power_mw=135.01 setup_slack_ns=0 hold_slack_ns=0.009348            (laterite_trc)
    figures: power_mw=22.639 setup_slack_ns=0.035371 hold_slack_ns=0.015631     (trc_capture, as run 015b)
    PASS  ir           drop/VDD 1.1943 %, drop/VSS 1.622 %, drop/VDDA 1.82 % (at most 2)
    PASS  coverage     lines 99.29 %, branches 98.69 %
    PASS  mutants      30 of 30 caught; control 19 of 20

The own checks of the same run, each a step of ``make signoff``; the whole run took 2 hours 3 minutes and
passed all 19 steps:

::

    == packer-cases        packer: 61 passed, 0 failed
    == checks              7 passed, 0 failed
    == signoff-own         pass (1186 s): 9 passed, 0 failed
                           flat_timing: PASS in both modes at SS, TT and FF (func SS +7.6 ps)
    == check-power         check_power laterite_trc: PASS, 2 of 2 items passed
    == drop-trc_capture    drop/VDD 0.42914 %, drop/VSS 0.45214 % (at most 1), 3 mW added to each SRAM
    == drop-laterite_trc   drop/VDD 1.7349 %, drop/VSS 1.6477 %, drop/VDDA 1.82 % (at most 2)
    == measured-report, check-targets (SLVT within 32% on both levels), floorplan (27 passed),
       release-patch, equiv-release (both levels EQUIVALENT), spare-report (715 and 429 spares)
    == mask-mutants        29 caught, 0 survived, of 29
    == sticky-mutants      28 caught, 0 survived, of 28
    == sram-gate-check     pass (583 s)
    == sram-gate-mutants   pass (1667 s)
    19 passed, 0 failed

``runs/signoff.csv`` holds run 016's record (commit edfaf93). The partition's rows did not change.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 015b)
     - release 1.6 (run 016)
   * - flat timing of both levels, setup at SS
     - -2.0 ps, 9 endpoints
     - +7.6 ps
   * - setup at SS, top, without the borrowing latches
     - +2.5 ps
     - +9.7 ps
   * - hold at FF, top (sign-off)
     - +9.0 ps
     - +9.3 ps
   * - power on the workload, subsystem
     - 134.98 mW
     - 135.01 mW
   * - top's standard cells (final), SLVT share
     - 32,181, 6.6%
     - 32,206, 6.8%
   * - static drop on the workload, top VDD, VSS, VDDA
     - 1.19%, 1.62%, 1.82%
     - 1.19%, 1.62%, 1.82%
   * - partition
     - SIGNOFF PASS, 22.64 mW, +35.4 and +15.6 ps
     - the same layout and figures

What failed or went unchecked
-----------------------------

No ``signoff run --release`` was made of release 1.6. Of the hand-off only the LEFs were written, by
``make handoff-pins`` on run 016's build. The partition's LEF equals release 1.3's; the top's fails on the same
18 M8 supply shapes as release 1.5's, at the same coordinates, and every signal pin is alike:

::

    lef_pins: FAIL, 36 differences in the pins of build/handoff/lef/laterite_trc.lef against releases/laterite_trc_1.3.lef
    DIFF pin VDD: M8 RECT 0 12.5 116.971 14.5 only in the new abstract         (9 VDD, 9 VSS at x = 251.416)
    lef_pins: PASS, 893 pins with 965 shapes alike in releases/trc_capture_1.3.lef and build/handoff/lef/trc_capture.lef

The other hand-off views and ``make handoff-load`` were not made. The landing checks (``.ci/run``, with an
empty ``HOME``) passed 17 of 17 steps in 40 minutes on a fresh checkout of dfab5ad; the commits after it
change only documents. The margin that the flat timing keeps at SS is thin: +7.6 ps into
``fill[2]``, whose cells the swap cannot speed further, and +3.4 ps at TT at a lockup latch.
