Runs
====

One row per run that decided something. Slack in ps at SS (setup) and FF (hold) unless noted; overflow in
global-route edges; DRC as router violations or sign-off DRC markers; area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - 001
     - trc_capture
     - synthesis
     - -585 (estimate)
     - -1,172,617
     - 
     - 
     - 
     - 
   * - 001
     - laterite_trc
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - 001
     - trc_capture
     - placement (MERGE_WIDTH 8)
     - -184.4
     - -167,525
     - 
     - 
     - 
     - 116.1 x 204.1
   * - 002
     - trc_capture
     - synthesis, widths 4 to 8
     - -131 to -298 (estimate)
     - 
     - 
     - 
     - 
     - 
   * - 003
     - trc_capture
     - GDS, whole sign-off
     - +33.9
     - 0
     - +12.4
     - 16
     - 0
     - 24,106 (118.1 x 204.1)
   * - 004
     - laterite_trc
     - GDS, whole sign-off
     - -181.6
     - 
     - +8.8
     - 0
     - 27 DRC, 0 router
     - 154,834 (368.6 x 420.1)
   * - 005
     - trc_capture
     - whole sign-off, PASS
     - +33.9
     - 0
     - +12.4
     - 
     - 0
     - 24,106 (118.1 x 204.1)
   * - 006
     - laterite_trc
     - whole sign-off, PASS
     - 0.0 (latch borrowing)
     - 0
     - +3.8
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 007
     - trc_capture
     - whole sign-off, PASS
     - +33.9
     - 0
     - +12.4
     - 
     - 0
     - 24,106 (118.1 x 204.1)
   * - 007
     - laterite_trc
     - whole sign-off, PASS
     - 0.0 (latch borrowing)
     - 0
     - +3.8
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 008
     - trc_capture
     - clean checkout, whole sign-off with goals, PASS
     - +33.9
     - 0
     - +12.4
     - 0
     - 0
     - 24,106 (118.1 x 204.1)
   * - 008
     - laterite_trc
     - clean checkout, second M9 pairs, whole sign-off with goals, PASS
     - 0.0 (+20.5 without borrowing latches)
     - 0
     - +3.8
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 009
     - both, flat
     - flat timing, SS, TT and FF, both modes
     - +21.5 (without borrowing latches)
     - 0
     - +9.4
     - 
     - 
     - 
   * - 010
     - trc_capture
     - release 1.0, ``--release``, PASS
     - +33.9
     - 0
     - +12.4
     - 0
     - 0
     - 24,106 (118.1 x 204.1)
   * - 010
     - laterite_trc
     - release 1.0, ``--release``, PASS
     - 0.0 (+20.5 without borrowing latches)
     - 0
     - +3.8
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 011
     - trc_capture
     - release 1.0 rebuilt, ``make signoff``, PASS
     - +33.9
     - 0
     - +12.4
     - 0
     - 0
     - 24,106 (118.1 x 204.1)
   * - 011
     - laterite_trc
     - release 1.0 rebuilt, ``make signoff``, PASS
     - 0.0 (+20.5 without borrowing latches)
     - 0
     - +3.8
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 011
     - laterite_trc_eco
     - release 1.1, drain-mask ECO, ``make signoff`` and ``--release``, PASS
     - 0.0 (+11.8 without borrowing latches)
     - 0
     - +3.4
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 012
     - trc_capture
     - release 1.2, spares and new tree, ``make signoff`` with ``--release``, PASS
     - +23.3
     - 0
     - +9.4
     - 23 tracks on 31 edges at global route (release 1.1: 14 on 17)
     - 0 DRC, 0 router
     - 24,106 (118.1 x 204.1)
   * - 012
     - laterite_trc
     - release 1.2, drain mask in the RTL, spares, ``make signoff`` with ``--release``, PASS
     - 0.0 (+0.5 without borrowing latches)
     - 0
     - +8.7
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 013
     - trc_capture
     - release 1.3, metal-only fix on release 1.2 (22 nets), ``make signoff`` with ``--record``, PASS
     - +23.1
     - 0
     - +9.4
     - none (only the changed nets were routed)
     - 0 DRC, 0 router
     - 24,106 (118.1 x 204.1)
   * - 013
     - laterite_trc
     - release 1.3, metal-only fix on release 1.2 (40 nets), ``make signoff`` with ``--record``, PASS
     - 0.0 (+0.5 without borrowing latches)
     - 0
     - +7.9
     - none (only the changed nets were routed)
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 014
     - trc_capture
     - release 1.4, SRAM clock gates, ``make signoff`` with ``--release`` (figures of the ``--record`` runs
       on the same layouts), SIGNOFF PASS; 17 of 18 steps (mask-mutants' stale check)
     - +32.8
     - 0
     - +13.8
     - 1 (global route)
     - 0 DRC, 0 router
     - 24,106 (118.1 x 204.1)
   * - 014
     - laterite_trc
     - release 1.4, new layout from the folded RTL, ``make signoff`` with ``--release``, SIGNOFF PASS
     - 0.0 (+36.4 without borrowing latches)
     - 0
     - +8.4
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 015
     - trc_capture
     - release 1.5, packer mends, ``signoff run --record`` on a working build, SIGNOFF PASS
     - +35.4
     - 0
     - +15.6
     - 164 edges (global route)
     - 0 DRC, 0 router
     - 24,106 (118.1 x 204.1)
   * - 015
     - laterite_trc
     - release 1.5, port budgets from the chip's edge and M7 straps on our tracks, ``signoff run --record`` on
       the same build, SIGNOFF FAIL on ``levels`` alone (29 passed, see run 015); a second run did not end
     - 0.0 (+2.5 without borrowing latches)
     - 0
     - +9.0
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 015b
     - trc_capture
     - release 1.5, ``signoff run --record`` on a clean build of 848a6b3 (same DEF as run 015), SIGNOFF PASS
     - +35.4
     - 0
     - +15.6
     - 164 edges (global route)
     - 0 DRC, 0 router
     - 24,106 (118.1 x 204.1)
   * - 015b
     - laterite_trc
     - release 1.5, ``signoff run --record`` on the same build, SIGNOFF PASS (30 passed, partitions' power
       counted, 134.98 mW)
     - 0.0 (+2.5 without borrowing latches)
     - 0
     - +9.0
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 015c
     - trc_capture
     - release 1.5, clean ``SIGNOFF_FLAGS=--release make signoff`` of 6c7be79 (same DEF), SIGNOFF PASS; 18 of
       19 steps (flat timing, listed)
     - +35.4
     - 0
     - +15.6
     - 164 edges (global route)
     - 0 DRC, 0 router
     - 24,106 (118.1 x 204.1)
   * - 015c
     - laterite_trc
     - release 1.5, the same run, SIGNOFF PASS with the release bars (31 passed, record within 2%)
     - 0.0 (+2.5 without borrowing latches)
     - 0
     - +9.0
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
   * - 016a
     - laterite_trc
     - release 1.6, working build of 01e08a0 (threshold swap, four clock buffers at each retiming latch);
       ``make signoff-own`` 9 of 9, flat timing met in both modes at every corner (func SS +7.6)
     - 0.0 (flow's view)
     - 0
     - +9.9 (flow's view)
     - 0
     - 0 router
     - 154,835 (368.6 x 420.1)
   * - 016
     - trc_capture
     - release 1.6, clean ``SIGNOFF_FLAGS=--record make signoff`` of 01e08a0, SIGNOFF PASS (29 passed), the
       same DEF as run 015b
     - +35.4
     - 0
     - +15.6
     - 164 edges (global route)
     - 0 DRC, 0 router
     - 24,106 (118.1 x 204.1)
   * - 016
     - laterite_trc
     - release 1.6, the same run, SIGNOFF PASS (30 passed, partitions' power counted, 135.01 mW); flat timing
       +7.6 at SS
     - 0.0 (+9.7 without borrowing latches)
     - 0
     - +9.3
     - 0
     - 0 DRC, 0 router
     - 154,835 (368.6 x 420.1)
