010 Hand-off views, measured report and release 1.0
====================================================

The release build is the clean checkout of run 008. On it we ran ``make handoff HANDOFF_RUN=008`` and
``make handoff-load`` at commit 12cfbf0, which differs from d502b8a only in the renewed ``runs/signoff.csv`` and
the tools README, so no stage was rebuilt. Then ``signoff run signoff/NAME.toml --release -j 6`` ran on each
level in turn, in a checkout that has the lock beside it.

::

    SIGNOFF PASS trc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS laterite_trc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed

The partition's release run took 29 minutes and the top's 41 minutes. Nothing was open:
``signoff/pending`` is empty.

Hand-off views
--------------

``make handoff`` took 3.5 minutes with four threads and wrote 25 files (1,144 MB) into ``build/handoff/``, with a
manifest of each file's size, SHA-256, commit, run, level, corner and mode. Before it copies them, it checks that
the top's GDS holds the four partitions, that the top's abstract keeps to the floorplan's rules, and that the
flat SPEF times like the split one.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - from
   * - ``gds/laterite_trc.gds``
     - 165,695,062
     - the top's GDS with the four ``trc_capture`` instances merged in; ``trc_sampler`` and ``fakeram_256x64``
       are empty cells
   * - ``gds/trc_capture.gds``
     - 100,759,610
     - the partition's GDS
   * - ``lef/laterite_trc.lef``
     - 185,686
     - written from the final DEF: pins as placed, M1 to M6 over the outline, M7 but the reserved tracks, M1 to
       M7 over the sampler and its halo, supply pins on M8 and M9
   * - ``lef/trc_capture.lef``
     - 146,902
     - the partition's flow
   * - ``lib/trc_capture_{SS,TT,FF}.lib``
     - 2,335,189, 2,344,706, 2,326,885
     - functional mode, one corner a session, without driving cells
   * - ``lib/laterite_trc_{SS,TT,FF}.lib``
     - 205,676, 205,675, 205,674
     - the same, with the sampler's estimated arcs inside
   * - ``verilog/laterite_trc.v``, ``verilog/trc_capture.v``
     - 3,982,039, 8,967,100
     - final netlists without fill, taps and decaps
   * - ``verilog/laterite_trc_flat.v``
     - 12,949,139
     - both modules in one file, as the flat timing links them
   * - ``spef/laterite_trc.spef``, ``spef/trc_capture.spef``
     - 58,759,567, 137,374,858
     - one extraction each, which serves SS, TT and FF as in sign-off
   * - ``spef/laterite_trc_flat.spef``
     - 646,189,491
     - the flat design in one file, with the 3,560 boundary nets joined
   * - ``sdc/{trc_capture,laterite_trc}_{func,shift}.sdc``
     - 396,896, 397,210, 207,743, 202,203
     - written by the timer at SS behind the tree, budgets resolved to plain reference-pin delays
   * - ``sampler/trc_sampler.{lef,v}``, ``sampler/trc_sampler_{SS,TT,FF}.lib``
     - 411,634, 235, 3,503, 3,484, 3,477
     - the project's views from the data sheet, marked as estimates

::

    PASS abstract keep-out: M1 to M7 obstructed over the sampler and its halo, 132.000 x 51.540 um
    PASS reserved M7 tracks free in the abstract: 1919 tracks, 0.096 um clear outside the keep-out
    flat_spef: build/handoff/spef/laterite_trc_flat.spef, 34194 top nets, 4 instances of build/handoff/spef/trc_capture.spef, 3560 boundary nets joined
    flat_spef: PASS, every figure within 0.1 ps
    manifest: 25 files, 1144.3 MB, commit 12cfbf03cdb073af0b11a9c18392896596751de9, run 008

The abstract check fails on an abstract that covers a reserved track, one with a pin moved to the east edge and
one with the keep-out left open (``tests/cases/abstract``), and the flat SPEF check on a flat file that leaves one
instance out (``tests/cases/flat_spef``).

Fresh timing session
--------------------

``make handoff-load`` read only hand-off views (the platform's cell Liberty, the partition's and the sampler's
hand-off Liberty at SS, the top's netlist and SPEF and the functional SDC) in a new session. Every instance
linked and the worst slack is the sign-off run's.

::

    load: 30530 instances linked, 4 drivers without parasitics
    load: func SS setup -0.000 ps, sign-off 0.000 ps
    load: func SS hold 26.501 ps, sign-off 26.537 ps
    load: PASS func SS within 1 ps of sign-off

We did not list the four drivers without parasitics. The hand-off SDC places every budget at the reference pin that
the sign-off helper picks at SS. Sign-off picks it again at each corner, so the budgets at FF can differ
slightly from the hand-off SDC's, and the load was checked at SS only.

Measured report
---------------

``make measured-report`` (part of ``make signoff``) traced every sample bit of each instance back to the
sampler's pin and held the register count to the simulated latency, and it took the static VDDA drop from the
top's power check of run 008.

::

    instance       samples  sync  registers  chain of smp_data[0]
    u_capture_sw         3     3          3  u_sampler/sample[0] -> u_station_s0.sample_q[0]$_DFF_P_ -> u_station_s1_sw.smp_data[0]$_DFF_P_ -> u_capture_sw/smp_data_q[0]$_DFF_P_
    u_capture_se         3     3          3  u_sampler/sample[512] -> u_station_s0.sample_q[512]$_DFF_P_ -> u_station_s1_se.smp_data[0]$_DFF_P_ -> u_capture_se/smp_data_q[0]$_DFF_P_
    u_capture_nw         3     3          3  u_sampler/sample[1024] -> u_station_s0.sample_q[1024]$_DFF_P_ -> u_station_s1_nw.smp_data[0]$_DFF_P_ -> u_capture_nw/smp_data_q[0]$_DFF_P_
    u_capture_ne         3     3          3  u_sampler/sample[1536] -> u_station_s0.sample_q[1536]$_DFF_P_ -> u_station_s1_ne.smp_data[0]$_DFF_P_ -> u_capture_ne/smp_data_q[0]$_DFF_P_

    Static VDDA drop at u_sampler: 12.74 mV (1.82% of 0.7 V), limit 14.0 mV (2%), sampler at 18.016 mW
    measured_report: PASS

The latency is the netlist simulation's count of core edges from the sampler clk edge to the input register.
The chain shown is bit 0 of each instance, and every one of the 512 bits has three registers. An instance one
cycle late and a power check without its VDDA line fail the report (``tests/cases/measured_report``).

Not checked
-----------

* The hand-off's Liberty, SDC and load check are for the functional mode. The shift mode is handed off as SDC,
  netlists and SPEF only.
* The hand-off load was compared at SS only. At FF the top's model session reads 7.4 ps of hold against
  sign-off's 9.4 ps, which we did not trace.
* The sampler's views are the project's estimates from its data sheet, the SRAM timing is typical only, and the
  GDS leaves both as empty cells.
