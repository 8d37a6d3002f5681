006 Top to sign-off
===================

``laterite_trc`` was rebuilt on the signed-off partition of run 005 and taken through three whole sign-off runs
(``signoff run signoff/laterite_trc.toml -j 6``, 49 minutes each). The first two wrote their figures with
``--record`` and the third compared against them. The die is 368.6 x 420.1 um, as at RTL freeze.

The first recording run (commit 62ef184) failed on seven checks. Its causes and fixes:

- ``gatesim``: from random starts the partitions' reset, which comes from a station flop, could be low in the first
  cycle, and the bank controller's tag check fired before any reset. The checks now start with the first reset
  (0f7a263). The partition's netlist did not change, and it signed off again on that RTL.
- ``equiv`` and ``rtl``: the chains enter the partitions' ``scan_in`` pins, which the RTL ties low. The
  configuration holds those pins at 0 in the functional comparison. ``structure``: the unread byte-address bits
  ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` are listed with their reason.
- ``ir``: 9.4% on VDD, 14.6% on VSS and 2.9% on VDDA, against 2%. The M8 and M9 straps were 1.6 um wide, in pairs
  every 20 um (M8) and 40 um (M9), and the sampler's VSS return came from bumps 47 um north of it. M8 now carries
  2 um straps alternating every 3 um, M9 2 um pairs every 20 um, the M7 straps are twice as dense, and the lowest
  bump between the VDDA columns is VSS (27fcaf8).
- ``drc``: 26 V7.M7.EN.1 markers where the grid trimmed each M7 strap at the edge of an M8 strap over the
  sampler's halo. The M7 ends get 50 nm more.

The sampler moved two rows off the die edge so that the probe and ``pll_ref`` nets have wires (c654fcb), the
detailed router starts at M2, and the retiming latches sit behind two clock buffers each, listed as a timing
offset (fa458cd), which also cleared the flat timing of both levels.

The third run, on the same layout and configuration with the pending list empty, compared its figures with the
recorded ones::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=244.41 period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.003792 timed_endpoints=46980 ...
    SIGNOFF PASS laterite_trc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the reports of the second recording run (commit 27fcaf8, the layout of the third run)::

    PASS  ir           3 of 3 items passed
            pass drop/VDD: 1.9756 % (at most 2), 13.8 mV at u_capture_se (309.501, 100.257)
            pass drop/VDDA: 1.8201 % (at most 2), 12.7 mV at u_sampler (180.664, 23.04)
            pass drop/VSS: 1.9933 % (at most 2), 14 mV at u_sampler (188.168, 23.04)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL laterite_trc (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - first recording run
     - second recording run
   * - setup, worst of both modes and three corners (ps)
     - 0.0 (latch borrowing)
     - 0.0 (latch borrowing)
   * - hold, worst (ps)
     - +8.1 (FF)
     - +3.8 (shift, FF)
   * - static drop, worst net
     - 14.6% (VSS)
     - 1.99% (VSS)
   * - DRC markers judged, router violations
     - 26, 0
     - 0, 0
   * - power on the bench workload
     - 244.7 mW
     - 244.4 mW (218.2 mW in the partitions and the sampler)
   * - clock skew, port skew, clock slew at TT
     - 41.2 ps, 28.6 ps, 28.2 ps
     - 60.3 ps, 6.5 ps, 30.3 ps
   * - mutants caught (all, control)
     - 96.7%, 90%
     - 96.7%, 90%

Three mutants survive at the top and are not yet killed by a better test: ``trc_axi_slave.v:175`` (the write
response condition held at 1) and two in ``trc_idle_marks.v`` (lines 127 and 139, the idle-mark wait counter).
The margins are thin: each supply's drop lies within 0.2 points of the 2% limit, and hold in the shift mode at FF
is 3.8 ps. DRC ran on 319 of the die's 1,591 windows, and 209,891 markers in 12 rules that stock blocks also
break are left out by the sign-off command. The sampler is a black box with only its LEF in the GDS.

The project's own checks on this layout (``make signoff-own`` and ``make check-power``): flat timing of both
levels passes in both modes at SS and FF (setup met, hold +28.0 ps at SS and +10.3 ps at FF), scan shift through
all eight chains, latency 3 cycles at every instance, the packer mutant proof, the sampler at 18.016 mW and
VDDA at its pins 12.74 mV (1.82%).
