013 Release 1.3: sticky status bits as a metal-only fix of both levels
======================================================================

Release 1.3 adds ``LINE_LOST`` (instance ``STATUS`` bit 5) and ``STREAM_STALL`` (top ``STATUS`` bit 2) to
release 1.2's routed layouts, made from spare cells alone (Laterite-TRC plan, Release 1.3). ``rtl/`` and ``tb/``
stay release 1.2's. The change lives in ``eco/sticky_status/``: the RTL and bench patches, one fix file for each
level, the flat paths of the new logic and ``eco.mk``. ``make eco`` takes the spares on each level's final
database and routes only the changed nets again, with every other net held.

Run 013 is one clean ``SIGNOFF_FLAGS=--record make signoff`` of commit 38f3994: a fresh clone, an empty
``build/`` and the lock beside it. It rebuilt release 1.2's levels, signed them off, made the fix on both, and
signed off both ECO configurations, with every own step of both releases. ``--record`` renewed
``runs/signoff.csv``, so the record check was not applicable in that run. ``signoff run --release`` then ran on
each ECO configuration on the same build, against the committed record.

::

    SIGNOFF PASS trc_capture: 29 passed; not applicable: antenna, rebuilt, levels, faults, record        (1,106 s)
    SIGNOFF PASS laterite_trc: 30 passed; not applicable: antenna, rebuilt, faults, record               (1,801 s)
    SIGNOFF PASS trc_capture_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record    (968 s)
    SIGNOFF PASS laterite_trc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record           (1,618 s)
    PASS  frozen    11 of 11 items passed (trc_capture_eco), 13 of 13 (laterite_trc_eco)
    PASS  goals     cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 22 and 40
    eco_spares: 10 taken, 705 left with dont_touch, every tie net dont_touch               (partition)
    eco_spares: 19 taken, 410 left with dont_touch, every tie net dont_touch               (top)
    metal_route: 22 nets routed on M2 to M6 with no violation; 40 nets routed on M2 to M5 with no violation
    metal_db: no violation on M1 to M6 (partition), M1 to M7 (top), the whole layout
    equiv trc_capture: PASS, equiv laterite_trc: PASS (make eco-equiv); test-eco-equiv: PASS
    eco_gatesim: PASS, +test=sticky on both fixed netlists; test_eco_gatesim: PASS
    scan_shift: PASS, 8 chains (chain 4: 1,305 top flops, 1,460 in each partition)
    25 passed, 0 failed, in 129 min: the flow 272 s, release 1.2's sign-offs 1,106 and 1,801 s, its own checks
    738 s (idle-mark proof 218 s), the fix 344 s, the ECO sign-offs 968 and 1,618 s, their own checks 344 s,
    eco-equiv 32 s, test-eco-equiv 332 s, sticky-mutants 36 s, and the rest under 100 s each

The fix
-------

Each level's fix file names the registers that its taps are functions of, the taps by their function, and the
spare gates by group. ``flow/eco/spare_map.py`` finds each tap: a net that agrees with the function on 4,096
random patterns is taken only if its cone reads the named registers alone and it equals the function on every
value of them. The nearest such net with the fewest pins wins. The metal stage then takes the spares, joins each
spare flop to its leaf and into a chain, checks ``dont_touch``, and the router lays the changed nets in a scratch
copy whose other nets are special wires. Their wiring is spliced into the release DEF, and the router's checker
reads the whole result.

.. list-table::
   :header-rows: 1

   * - level
     - groups taken
     - spares taken
     - nets rerouted (plan ceiling)
     - layers changed
     - spare flop, leaf and chain
   * - ``trc_capture``
     - ``spare_bank_2``
     - 9 gates and the ``SDFHx1``
     - 22 (24)
     - M1 to M6
     - ``spare_bank_2_sdfhx1_0`` on ``clknet_leaf_200_clk``, chain 4 between ``u_bank_count.count[12]`` and
       ``rsp_rdata[10]``
   * - ``laterite_trc``
     - ``spare_arbiter_2``, ``spare_grid_0_8``, ``spare_registers_0``
     - 15 gates, 3 ``BUFx2`` and the ``SDFHx1``
     - 40 (40)
     - M1 to M5
     - ``spare_arbiter_2_sdfhx1_0`` on ``clknet_leaf_105__13735_``, chain 4 between
       ``u_drain_arbiter.flight_total[4]`` and ``[3]``

Both leaves reach the clock's root through buffers alone (7 and 14 cells) with no clock gate. With the spare
flops on them, the leaves' worst slew is 27.3 ps at SS and 15.5 ps at FF in the partition and 25.4 and 15.2 ps
at the top (``make eco-reports`` on run 013's build, whose level lines read the functional constraints without
sign-off's port budgets and stand for nothing else). The clock-slew check's worst pins of both levels did not
change. Every spare left
keeps ``dont_touch``, and so does every tie net. The longest new single-layer runs are 26.7 um (M5, the top's
``trace_valid`` tap) and 10.5 um (M5, the partition's ``req_wdata[5]`` tap).

What the first layouts showed
-----------------------------

The first fix of each level failed a check, and the stage changed three times before run 013:

- The partition's first ``~rst`` tap equalled ``~rst`` on the random patterns but was also the clear of the
  mark counter (0 on a write to ``MARK_COUNT``). Both equivalence checks failed on ``rsp_rdata[5]`` and the
  sticky flop. A comparison of the two next-state functions found the case (``valid``, ``write``, address 5,
  a drop), and the spare map now proves each tap over every value of its registers. 24 of the 26 nets that
  agreed on the patterns were exact.
- At the top the sticky flop first stood in ``spare_registers_0``, by the read. Flat timing read -102.3 ps at SS
  from ``trace_ready`` to it: the port's 280 ps budget, four hold buffers (210 ps) and three gates over 30 um.
  With the flop and the set moved beside the FIFO in ``spare_arbiter_2`` it read -3.1 ps, and the tap on the hold
  chain had slowed the FIFO's own path to ``trace_valid`` from +46.8 to -0.5 ps. ``trace_ready`` now comes from
  its input buffer through three spare ``BUFx2`` for hold: +122.2 ps setup at SS and +20.6 ps hold at FF.
- Both equivalence checks pair registers by name and found no partner for the spare flops. The fix files now
  name the register that each spare flop holds, and the checks get that map (plan, Release 1.3, Sign-off).
- The patched top bench had thirteen runs, one over the limit of twelve. The mask and sticky tests now share
  ``+test=mask_sticky``.


Sign-off and own checks
-----------------------

Both ECO configurations passed every check that applies, ``frozen`` and ``goals`` included, and so did release
1.2's levels, rebuilt in the same run with figures equal to run 012's record. Equivalence, in sign-off and in
our own check, passed against the patched RTL with the register map of the fix files. The bench has twelve runs
at each level: the partition's eleven and ``sticky``, the top's with ``mask_sticky``. Sign-off's gate-level runs
passed on both fixed netlists, and our own gate-level run of the sticky test passed on both too, and failed on a
partition netlist with the sticky bit's reset input moved to the clear. The 28 sticky-bit mutants were all
caught (``make sticky-mutants``). The idle-mark mutant proof of ``signoff-own`` passed in 218 s for all its tasks, its induction in about 20 s.

Before and after
----------------

Release 1.2 is this run's rebuild of it, which equals run 012. Flat timing and clock slew are our own checks on
the extracted layouts; the rest is sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trc_capture`` 1.2
     - ``trc_capture`` 1.3
     - ``laterite_trc`` 1.2
     - ``laterite_trc`` 1.3
   * - setup at SS
     - +23.3 ps
     - +23.1 ps
     - 0.0 ps (+0.5 ps without borrowing latches)
     - 0.0 ps (+0.5 ps without borrowing latches)
   * - hold at FF, func and shift
     - +9.4 and +9.4 ps
     - +9.4 and +9.4 ps
     - +8.7 and +8.7 ps
     - +7.9 and +7.9 ps
   * - clock slew at SS, TT, FF (func and shift alike)
     - 44.8, 37.6, 35.1 ps
     - 44.8, 37.6, 35.1 ps
     - 41.2, 34.5, 33.1 ps
     - 41.2, 34.5, 33.1 ps
   * - drop, VDD / VSS / VDDA
     - 0.94 / 0.74%
     - 0.94 / 0.74%
     - 1.899 / 1.787 / 1.82%
     - 1.899 / 1.787 / 1.82%
   * - power on the workload
     - 51.167 mW
     - 51.170 mW
     - 249.613 mW
     - 249.632 mW
   * - spares left (taken)
     - 715
     - 705 (10)
     - 429
     - 410 (19)
   * - nets rerouted
     - (all)
     - 22
     - (all)
     - 40
   * - chain lengths
     - 1,459 a chain
     - 1,460 on chain 4
     - 1,304 top flops a chain
     - 1,305 on chain 4; the chain in all 7,145
   * - wire
     - 543,890 um
     - 543,951 um
     - 751,047 um
     - 751,325 um

The spares left by kind are ``make eco-checks``' spare reports. In the partition one each of two ``INVx2``, two
``NAND2xp5``, two ``NOR2xp67``, ``AOI21``, ``OAI21``, ``AOI22`` and the ``SDFHx1`` went, from ``spare_bank_2``
alone; at the top five ``NAND2xp5``, five ``NOR2xp67``, two ``INVx2``, three ``BUFx2``, and one each of
``AOI21``, ``OAI21``, ``AOI22`` and ``SDFHx1``.

The partition's setup fell by 0.24 ps, on its worst path, which is not one of the new ones. The top's hold at
FF fell by 0.7 ps: its worst path now ends at ``u_station_s1_ne.drn_data_out[152]``, a flop on
``clknet_leaf_105__13735_``, the leaf that the top's spare flop joined and whose wire was routed again. The thin
margins of release 1.2 are not spent: the top's setup without the borrowing latches is +0.5 ps on the same path,
and the partition's drop is 0.94%.

The new paths, in flat timing of both levels (worst over the four partitions):

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - anything into ``LINE_LOST``'s flop
     - +237.4 ps
     - +34.0 ps
   * - ``LINE_LOST`` to ``u_cfg_regs.rsp_rdata[5]``
     - +465.2 ps
     - +58.7 ps
   * - anything into ``u_cfg_regs.rsp_rdata[5]``
     - +24.4 ps
     - +29.9 ps
   * - anything into ``STREAM_STALL``'s flop (``trace_ready``)
     - +122.2 ps
     - +20.6 ps
   * - the FIFO's registers into it
     - +344.7 ps
     - +55.0 ps
   * - ``STREAM_STALL`` to ``u_axi_regs.answer_rdata[2]``
     - +434.0 ps
     - +42.7 ps
   * - anything into ``u_axi_regs.answer_rdata[2]``
     - +73.4 ps
     - +18.1 ps

In the shift mode at FF the same paths hold by 18.1 ps or more. The partition's read path had 57.5 ps at SS
before the fix (release 1.2's extraction, functional constraints alone), and sign-off's worst path of the level
did not change.

.. image:: pictures/trc_capture_eco_fix.png
   :width: 320

.. image:: pictures/laterite_trc_eco_fix.png
   :width: 320

The pictures show the changed nets' wires and the cells they join: in the partition the group by the register
block with the long taps of ``req_wdata[5]`` and the line-drop copy, at the top the three groups, the buffered
``trace_ready`` from the north edge and the wires between the FIFO and the register block.

Hand-off
--------

``make eco-handoff HANDOFF_RUN=013`` on run 013's build took 3.7 min and wrote 29 files (1,158.6 MB) into
``build/handoff_eco/`` with their manifest. The manifest names commit 38f3994 as dirty: the build's only change
was ``runs/signoff.csv``, renewed by ``--record``, which is commit e7f77a9's. The abstract, GDS-merge and
flat-SPEF checks passed, the views loaded within 1 ps of sign-off in every mode and corner, and both LEFs keep
release 1.2's pins shape for shape:

::

    load: func FF hold 7.909 ps, sign-off 7.917 ps
    load: shift FF hold 7.909 ps, sign-off 7.917 ps
    flat_spef: PASS, every figure within 0.1 ps
    lef_pins: PASS, 658 pins with 902 shapes alike in build/handoff/lef/laterite_trc.lef and build/handoff_eco/lef/laterite_trc.lef
    lef_pins: PASS, 893 pins with 965 shapes alike in build/handoff/lef/trc_capture.lef and build/handoff_eco/lef/trc_capture.lef

Release bars
------------

``signoff run --release`` on run 013's build, each with its own ``--out``, against the record of commit e7f77a9
(the build's ``runs/signoff.csv`` is that commit's):

::

    SIGNOFF PASS trc_capture_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults     (26 min)
    SIGNOFF PASS laterite_trc_eco: 31 passed; not applicable: antenna, rebuilt, faults            (28 min)
    PASS  record       16 of 16 items passed (partition), 17 of 17 (top)
    PASS  frozen       11 of 11 items passed (partition), 13 of 13 (top)

The partition's run overlapped the last own checks of run 013 and the hand-off, so its time is longer than a
quiet one.

Not checked, or left
--------------------

- Antennas are not checked: the kit has no antenna rules, so sign-off reports antenna as not applicable. The
  longest new single-layer runs are 26.7 um at the top and 10.5 um in the partition.
- The changed nets were routed again whole, not only their new branches, so the paths that they carried before
  changed a little too (review row T3). Every path is timed by sign-off and by flat timing. The new load on
  ``trace_ready``'s input buffer costs the FIFO's own paths from it about 5.5 ps at SS: +38.6 ps at worst (to
  ``fill[1]``), against +44.2 ps in release 1.2.
- The equivalence checks pair the spare flops with the RTL's registers by the fix files' map. A wrong map would
  fail them, but the map itself is not derived by a tool.
- Joined inputs remain on two gates off the read paths (``lost_read``, ``stall_next_n``), where Liberty's
  single-input arcs may be optimistic; both have over 300 ps of setup slack.
- The spare map's exact tap check takes about five minutes at the top, where the address and state fields give
  up to 2^20 values.
- The bench's model places each set and clear in a window of edges, and 7 of its 78 STATUS reads in the sticky
  parts are left open by it. The write offered during ``rst_n`` is accepted, but its clear cannot be seen.
- As in release 1.2: DRC on sampled windows, the sampler a black box, typical-only SRAM timing, the scan_in false
  path argued structurally, and an assumed bump array for the drop.
