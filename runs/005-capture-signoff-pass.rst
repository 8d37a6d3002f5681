005 Capture partition signed off
================================

``trc_capture`` was signed off whole at commit ce0e2b9 (``signoff run signoff/trc_capture.toml -j 6``, 26
minutes), on the layout of run 003, which the later commits did not change. The verdict line::

    SIGNOFF PASS trc_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Since run 003 the idle-mark model of the testbench was corrected and the bench was extended (22e3247), and
``test_mode`` is allowed as an unread input with its reason. A run with ``--record`` wrote the figures into
``runs/signoff.csv`` first, and this run compared against them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 005
   * - setup, func SS (ps)
     - +33.9
     - +33.9
   * - hold, func FF (ps)
     - +12.4
     - +12.4
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - static drop on VDD
     - 0.66%
     - 0.66% (4.6 mV)
   * - power on the bench workload
     - 
     - 50.0 mW (31.4 mW of it in the SRAMs)
   * - line and branch coverage
     - failed (bench)
     - 98.6%, 97.4%
   * - mutants caught
     - failed (bench)
     - 96.7% (29 of 30), control 100%
   * - clock skew, port skew, clock slew at TT
     - 
     - 32.3 ps, 11.5 ps, 34.1 ps

The one surviving mutant leaves ``enable_rise`` in the packer at 0. We proved it equivalent in the partition
(``make prove-packer-mutant``, about 3 minutes): the packer's original and mutant agree on every output by
k-induction once the front gives no records while capture is off, and the front is proved to give none after
any reset of 3 cycles or more (the reset controller holds 16). The proof cuts the front's data path, which only
adds behaviour, and models the clock gate as a latch. Each proof has a sanity task that must fail without its
assumption (a 2-cycle reset, or free inputs) and a cover that must be reached.

Not judged here: DRC ran on 51 of the die's 252 windows, and 26,865 markers in 11 rules that stock blocks
also break are left out by the sign-off command. The SRAM timing views are typical only.
