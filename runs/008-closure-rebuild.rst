008 Closure under the frozen outline, rebuilt from a clean checkout
===================================================================

Both levels were built and signed off again from a clean checkout of commit d502b8a with an empty ``build/``,
by ``SIGNOFF_FLAGS=--record make signoff`` (flow, a whole sign-off of each level one after the other, then the
own checks). All nine steps passed in 95 minutes. The record of this run renewed ``runs/signoff.csv`` (commit
12cfbf0). The partition's layout is the one of runs 005 to 007. The top has the new power grid below and
otherwise the same placement and routing.

::

    SIGNOFF PASS trc_capture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        1 of 1 items passed         die_area_um2 24106 (at most 24200)
    SIGNOFF PASS laterite_trc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  goals        2 of 2 items passed         die_area_um2 1.5484e+05 (at most 1.555e+05)
    PASS  ir           3 of 3 items passed         drop/VDD 1.8583 %, drop/VSS 1.7479 %, drop/VDDA 1.8201 %

``lock`` was not applicable because the clean checkout stands in a folder with no lock beside it, and ``record``
because ``--record`` writes the figures instead of comparing them. The release runs of run 010, made in a
checkout that has the lock beside it, judge both.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - flow of both levels
     - 248 s
   * - whole sign-off of ``trc_capture``
     - 1,431 s
   * - whole sign-off of ``laterite_trc``
     - 2,667 s
   * - ``make checks``
     - 13 s
   * - ``make signoff-own`` (flat timing 123 s, clock slew 85 s, timing detail 103 s, latency 71 s, scan shift
       90 s, checks 17 s, packer proof 180 s, idle-mark proof 651 s)
     - 1,321 s
   * - power, measured report, Vt mix, floorplan
     - 21 s

Timing without borrowing latches
--------------------------------

Sign-off reads 0.0 ps of setup at the top because latches borrow. ``make timing-detail`` now times each level
on its own extracted layout, one session per mode and corner, and splits the borrowing latches off. At SS in
the functional mode the top's real margin is 20.5 ps on ``core_clk`` (``u_capture_ne/scan_out[0] ->
scan_out[0]``) and 160.7 ps on ``axi_clk`` (``axi_aresetn -> u_axi_slave.state[0]``). Every borrowing latch is a
scan latch: the eight ``scan_retime_*`` latches, which take ``scan_in`` half a period after the port edge, and
twelve ``scan_lockup_*`` latches, whose output path into a partition's ``scan_in`` is false in the functional
mode. In the shift mode only the ``scan_retime_*`` latches borrow.

::

    timing_detail: laterite_trc func SS setup core_clk: worst 20.5 ps, TNS 0.0 ps, 0 failing, not counting 20 borrowing latches, u_capture_ne/scan_out[0] -> scan_out[0]
    timing_detail: laterite_trc func SS setup axi_clk: worst 160.7 ps, TNS 0.0 ps, 0 failing, not counting 20 borrowing latches, axi_aresetn -> u_axi_slave.state[0]$_SDFFE_PP0P_/D
    timing_detail: laterite_trc func SS borrow: 20 latches (scan_lockup_*_* 12, scan_retime_* 8), most 331.8 ps at scan_retime_7/D, least slack handed on 163.0 ps, scan_retime_4/Q -> u_axi_regs.wdata[2]$_DFFE_PP_/SI
    timing_detail: laterite_trc func SS hold core_clk: worst 26.5 ps, TNS 0.0 ps, 0 failing, u_drain_return.spine_data[73]$_DFF_P_/QN -> u_station_s1_ne.drn_data_out[83]$_DFF_P_/SI
    timing_detail: laterite_trc shift SS setup scan_clk: worst 1942.0 ps, TNS 0.0 ps, 0 failing, not counting 8 borrowing latches, u_capture_se/scan_out[1] -> scan_lockup_1_2/D (a latch that does not borrow, so the slack is to its opening edge)
    timing_detail: laterite_trc shift SS borrow: 8 latches (scan_retime_* 8), most 2085.5 ps at scan_retime_7/D, least slack handed on 2700.3 ps, scan_retime_4/Q -> u_axi_regs.wdata[2]$_DFFE_PP_/SI
    timing_detail: trc_capture func SS setup core_clk: worst 33.9 ps, TNS 0.0 ps, 0 failing, not counting 0 borrowing latches, smp_data_q[327]$_DFF_P_/QN -> u_front.s1_base[508]$_DFF_P_/D

The flat timing of both levels, with the same split, is recorded in run 009. Each latch's borrow and the slack of
the path it hands on to are in ``build/checks/timing_detail_*.rpt`` and in the flat timing's log.

Clock slew at every corner
--------------------------

``make clock-slew`` reads the slew at every pin of both clock trees on the extracted layouts at SS, TT and FF in
both modes, and fails where one is over the 60 ps that the tree stages build to. It is part of ``make
signoff-own``. A leaf clock net ten times heavier fails it (75.2 ps, 22 register pins over), as do a missing SPEF
and the SPEF of the other level (``tests/cases/clock_slew``).

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS
     - TT
     - FF
     - worst pin
   * - ``laterite_trc`` func
     - 49.1
     - 44.5
     - 42.5
     - ``u_clock_mux.u_mux/A1``
   * - ``laterite_trc`` shift
     - 44.2
     - 38.6
     - 36.7
     - ``clkbuf_7_5_0__13731_/A`` at SS, mux ``B1`` at TT and FF
   * - ``trc_capture`` func and shift
     - 59.1
     - 52.9
     - 51.6
     - ``clkbuf_sram_..._g_bank__0___g_sram__1___u_sram_u_macro/A``

At the top the AXI clock gate reads 27.4 ps, the partitions' clock pins 20.3 ps and the sampler's 20.1 ps at SS.
The partition's worst pin is the input of the buffer that the tree stage adds in front of an SRAM clock pin,
halfway from the nearest leaf. It meets the limit at SS by 0.9 ps, which is thin.

Drop at the top
---------------

The drop maps of run 007 put the worst VDD point on ``u_capture_se`` (13.8 mV, 1.98%) and the worst VSS point
on the sampler (14.0 mV, 1.99%), with the other partitions 11 to 13 mV on both nets and the standard cells at the
spine's south end near 11.5 mV. Each partition draws about 71 mA through the top's M8 and M9 straps, and M9 then
carried 4 um of each net in every 40 um (2 um straps, a pair at each bump column and one halfway). M8 cannot be
made denser (2 um straps every 3 um) or wider (2 um is the kit's maximum on M8 and M9).

A second M9 pair now stands in each free 10 um between the pairs, VDD 8 um east of a bump column and VSS 4 um
further (commit 8524250). At 2 um with 2 um gaps the grid left the new straps out, so they are 1.6 um wide. The
vertical conductance of M9 rises by 80%, and the VDDA straps and bumps are as they were.

.. list-table::
   :header-rows: 1

   * - supply
     - run 007
     - run 008
     - worst point now
   * - VDD
     - 1.98% (13.8 mV)
     - 1.86% (13.0 mV)
     - ``u_capture_se`` (309.5, 100.3)
   * - VSS
     - 1.99% (14.0 mV)
     - 1.75% (12.2 mV)
     - ``u_capture_nw`` (59.0, 315.9); the sampler reads 11.6 mV
   * - VDDA
     - 1.82% (12.7 mV)
     - 1.82% (12.7 mV)
     - ``u_sampler``

The sampler's VSS return improved most, by 2.4 mV. The partitions' centres moved by less than 1 mV, so most of
their drop does not lie in the vertical M9 resistance. In the current map the partition's load enters at its M6
pin straps, and the largest currents near its centre run in M8. Our reading is that the rest of the drop comes
from the spread out of each feed point, a 2 um square on one strap per bump, so that the assumed bump pitch sets
it. That reading was not tested by a further run, and we left the grid there.
The commit message of 8524250 quotes 0.98% on VDD and 1.60% on VSS from a sign-off run of the ``ir`` check alone:
that run left the partitions' power out, and those figures do not stand.

Shift hold at FF
----------------

The worst shift-mode hold at FF is still +3.8 ps in sign-off (+4.0 ps in our own session), on ``axi_wstrb[0] ->
u_axi_slave.req_strb[0]/D``. It is an artefact of the budget and not a tester-facing path. In the shift mode
``scan_en`` is 1 and that scan flop takes ``SI``, so nothing travels on its ``D`` pin. The timer checks ``D``
regardless, against the shift mode's 0 ps minimum input delay, which the SDC gives every non-scan input at the
mean clock arrival. The real shift paths hold with more: 9.4 ps at the worst ``SI`` pin (``u_drain_return.spine_data[137] ->
u_trace_fifo.entries[11][155]/SI``), 2,542 ps into the partitions' ``scan_in`` and 1,932 ps at the ``scan_in``
ports. The cause is not in the layout, so no ECO was made.

::

    timing_detail: laterite_trc shift FF hold at scan flop SI (10428 pins): 9.4 ps, u_drain_return.spine_data[137]$_DFF_P_/QN -> u_trace_fifo.entries[11][155]$_DFFE_PP_/SI
    timing_detail: laterite_trc shift FF hold at scan flop D (10428 pins): 4.0 ps, axi_wstrb[0] -> u_axi_slave.req_strb[0]$_DFFE_PP_/D
    timing_detail: laterite_trc shift FF hold at partition scan_in (32 pins): 2542.0 ps, scan_lockup_7_0/Q -> u_capture_sw/scan_in[7]

Other changes
-------------

The partition's LEF and its SS, TT and FF views are now written by one rule from the final database (commit
ac179a6), and the top reads them under their own names. The early views of the floorplan and placement are
gone, so an incremental build gives the views of a clean one. The bench's ``burst`` run prints the burst rate
into the banks of one instance, ``FIGURE burst_records_per_cycle 4.977`` (20,555 words in 4,130 cycles at
``MERGE_WIDTH`` 5, time records included). The bench runner moved to ``tools/`` because it reads the
simulator's own message prefix. Our own timing checks now extract both levels with the cut layers' resistance,
as sign-off does, which took the top's shift hold at FF from 6.0 ps to 4.0 ps against sign-off's 3.8 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (c76454c)
     - run 008 (d502b8a)
   * - top setup at SS, sign-off
     - 0.0 ps
     - 0.0 ps
   * - top setup at SS without borrowing latches
     - not measured
     - 20.5 ps (``core_clk``), 160.7 ps (``axi_clk``)
   * - top hold, worst corner
     - +3.8 ps (shift, FF)
     - +3.8 ps (shift, FF), ``SI`` pins +9.4 ps
   * - partition setup and hold
     - +33.9 ps SS, +12.4 ps FF
     - +33.9 ps SS, +12.4 ps FF
   * - flat timing of both levels
     - met
     - setup 21.5 ps at SS without borrowing latches, hold 9.4 ps at FF (run 009)
   * - worst clock slew at SS
     - partition 51.6 ps at TT only
     - top 49.1 ps, partition 59.1 ps
   * - drop VDD, VSS, VDDA at the top
     - 1.98%, 1.99%, 1.82%
     - 1.86%, 1.75%, 1.82%
   * - partition drop
     - 0.66%
     - 0.66%
   * - power
     - 244.4 mW
     - 244.4 mW
   * - die area (goal)
     - 24,104 and 154,835 um2, not judged
     - 24,106 and 154,835 um2, goals pass
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage top (lines, branches)
     - 99.3%, 98.7%
     - 99.3%, 98.7%
   * - mutants top (all, control)
     - 100%, 90%
     - 100%, 90%

Not checked or still weak
-------------------------

* DRC ran on 319 of the top's 1,591 windows and 51 of the partition's 252, and the sampler is a LEF-only black
  box in DRC and LVS.
* Drop at the top is still within 0.15 to 0.25 points of 2% on every supply, under an assumed bump array.
* The partition's clock slew at SS is 0.9 ps under its limit.
* Shift hold at FF is +3.8 ps in sign-off, on a path that carries no data in the shift mode.
* The functional false path into the partitions' ``scan_in`` pins rests on the scan trace and the SE check, not
  on a formal proof.
* The routing ECO stage passes the routed database through.
