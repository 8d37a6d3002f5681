007 Better tests for the top's surviving mutants, sign-off again
=================================================================

Both levels were signed off again on commit 5ddf914 (whole ``signoff run -j 6`` on each, 26 and 49 minutes).
Commit afecd4a after it touches only an own check and documents. The layouts did not change. A clean build from an empty ``build/`` gave the same final DEF of both
levels, byte for byte after the header, as the build of runs 005 and 006, so the pictures in
``runs/pictures/`` still show them.

Route on a clean build
----------------------

CI failed in the top's route stage on an empty build folder: ``no congestion report at
build/laterite_trc/congestion.rpt``. The router writes that report only when some gcell edge is at or over
capacity, and the top's global route has none. Our local builds had read a report left by an earlier route,
which is also why run 006's stage log said one edge. Every global route now removes the report first and runs
with ``-verbose``. A missing report counts as no overflow only where the route's own congestion summary reads 0
in its Total row, and the stage stops otherwise. Both error paths were seen to fire on a stubbed route.

::

    report: global route: no gcell edge at or over capacity, so no congestion report
    groute: first route, 0 gcell edges at or over capacity, 0 tracks over

Mutants
-------

Run 006 left three mutants alive at the top.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does
     - now
   * - ``trc_axi_slave.v:175``
     - BRESP loads the next response on every cycle, so a write response held by BREADY low through a lock loss
       comes back OKAY after relock
     - caught by bench ``lock``, which now drops lock while a write or read response waits for READY and expects
       one SLVERR response (``BRESP 00 offered after lock returned, expected SLVERR``)
   * - ``trc_idle_marks.v:127``
     - ``wait_time`` is not cleared while its group is disabled
     - proved equivalent (``make prove-marks-mutant``): ``request`` is cleared in every disabled cycle, so the wait
       is cleared again before anything reads it
   * - ``trc_idle_marks.v:139``
     - ``wait_time`` keeps counting once the request is due
     - proved equivalent by the same miter: ``due`` holds until the wait ends, and only ``due`` reads the wait

The proof is k-induction on a miter of the original and the mutant from any state after a one-cycle reset, with
every mutated channel at once. A cover reaches a forced mark and a differing wait at steps 67 and 68, and the
same miter against a mutant whose wait never passes 1 fails at step 67, as it must. It takes about 10 minutes
of ``make signoff-own``. Every bench run also checks now that a response offered at an AXI edge keeps VALID and
its value until READY.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 (top), 005 (partition)
     - this run
   * - top mutants caught (all, control)
     - 96.7%, 90%
     - 100%, 90% (both control survivors proved equivalent)
   * - top coverage (lines, branches)
     - 98.8%, 98.4%
     - 99.3%, 98.7%
   * - partition mutants (all, control)
     - 96.7%, 100%
     - 96.7%, 100% (the survivor proved equivalent in run 005)
   * - partition coverage (lines, branches)
     - 98.6%, 97.4%
     - 98.6%, 97.5%
   * - timing, drop, power, DRC
     - as runs 005 and 006
     - unchanged

::

    SIGNOFF PASS trc_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  mutants      2 of 2 items passed
            note: survivor 97 (control): rtl/capture/trc_idle_marks.v:139: ... wait_time
            note: survivor 101 (control): rtl/capture/trc_idle_marks.v:127: ... wait_time
    figures: ... power_mw=244.41 period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.003792 ...
    SIGNOFF PASS laterite_trc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks passed on this layout, on afecd4a: ``make signoff-own`` (flat timing, latency, scan shift, checks, both
mutant proofs), ``make check-power`` (sampler 18.016 mW, VDDA 12.74 mV) and ``make check-targets`` (SLVT 5.9%
and 4.4%).

Still open
----------

Sign-off lists the functional false path into the partitions' ``scan_in`` pins as one that needs the project's
proof. The scan-shift trace now fails if those pins reach anything but scan inputs, and the scan-port check
shows that every SE pin takes ``scan_en``. This is a structural argument, not a formal proof of the mode.

The margins are as thin as in run 006: each supply's drop within 0.2 points of 2%, and shift hold at FF +3.8 ps.
DRC is sampled (319 of 1,591 windows at the top), and the sampler is a LEF-only black box. The partition's SS
view is written by two make rules, so a rebuilt floorplan brings the early view back over the final one in an
incremental build; a clean build is not affected. The routing ECO stage still passes the routed database through.
