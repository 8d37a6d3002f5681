Laterite-TRC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases from the
requirements and the plan. A second review raised four more cases against the plan after the RTL had been started,
and each was tested on the design and fixed at its cause. The release 1.1 change (``DRAIN_MASK``) was reviewed
before its patch was written, from the requirements, the specification and the plan's ECO section, with the
cases worked on short simulations of the release 1.0 RTL with the planned logic added by hand. The release 1.2
spare cells were reviewed from the requirements and the plan's spare-cell section, after a first trial of the
spare stage on the partition, with each case worked on that database by placement-estimate timing. Each row
below is a fault that was shown with its failing case, the fix that the plan and the specification took, and
the test or run that covers it. Bench runs are the ``+test=`` runs of the
top-level testbench (``tb/laterite_trc_tb.sv``); scripts are in ``scripts/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The AXI divider left reset on a random core edge, so half the time our AXI edges fell 709 ps off the
       chip's, with about -40 ps of setup slack on AXI inputs that timing against ``axi_clk`` could not see.
     - high
     - New input ``div_phase`` from the chip's divider drives the AXI clock gate's enable through a register, so
       no realignment is needed.
     - bench ``axi`` (AXI write and readback before any sync, with the divider started on each parity); ``scripts/check_gate_enable.tcl`` (the gate enable comes only from ``div_phase`` through
       registers); AXI port timing in the func mode
   * - 2
     - ``rst_n`` alone let the AXI block accept a write to an instance in reset, whose response never came;
       ``axi_aresetn`` alone returned a stale read as the next read's data.
     - high
     - All configuration and status lives in the core domain. The AXI block sees the core reset state, holds
       READY low while it is set and answers forwarded transfers with SLVERR. Requests carry tags, and late
       responses are dropped. Minimum reset lengths are specified.
     - bench ``resets`` (``rst_n`` at its minimum length at each cycle offset of an instance read, write and top
       register access; ``axi_aresetn`` with a read outstanding, then a read of another instance in the first
       cycle after; every accepted transfer gets one response)
   * - 3
     - Lock fell one cycle after a write was accepted, the pending B response was cleared, and the master waited
       forever. The lock status could never be read as 0.
     - high
     - Only ``axi_aresetn`` clears AXI handshake state. While lock is low every READY is low, and an interrupted
       transfer is answered with SLVERR after relock. A sticky ``LOCK_LOST`` bit records the loss.
     - bench ``lock`` (lock dropped in each cycle of a write and of a read, and while a write or read response
       waits for READY; one SLVERR response each; ``LOCK_LOST`` reads 1) and ``resets`` (lock loss in mid-traffic)
   * - 4
     - At full load a quiet channel's idle mark waited 2^20 cycles and left with a cycle field that decoded one
       wrap short.
     - high
     - The mark request compares at or above the interval, and a mark that has waited 64 cycles takes the last
       slot ahead of transitions, the displaced transition being counted as dropped.
     - bench ``marks`` (small interval, ``MERGE_WIDTH`` channels toggling every cycle, each quiet channel's mark
       within the bound, every absolute time decoded)
   * - 5
     - After a sync in mid-capture, or lines dropped in a long stall, the 20-bit cycle field decoded to the wrong
       absolute time.
     - high
     - Time records carry the upper time bits with sync and dropped-line flags, at the start of every bank,
       after every sync and after dropped lines.
     - bench ``stall`` (sync in mid-capture and a stall long enough to drop lines; flags checked and every
       time decoded)
   * - 6
     - Registered ``scan_en`` and ``test_mode`` at the partition boundary shifted every chain by two bits at each
       top-to-instance hop.
     - high
     - ``scan_en`` and ``test_mode`` are buffered only.
     - ``scripts/check_scan_ports.tcl`` (no flop between those ports and any SE or TE pin); scan shift
       simulation of the netlist with the hardened instances
   * - 7
     - One instance at a line per cycle found no empty bank at cycle 512, losing five lines every 517 cycles.
     - medium
     - A handed-over bank is read from the next cycle into a read-ahead line buffer deeper than the status and
       request latency.
     - bench ``burst`` (one instance at ``MERGE_WIDTH`` records per cycle for 4,096 cycles) and ``share`` (four
       instances at 2 records per cycle for 16,000 cycles, one quiet cycle in 32), records in equal records out
   * - 8
     - Round-robin by whole banks made a quiet instance's one-line flush wait about 770 cycles, so half its
       glitches were dropped.
     - medium
     - Grants are a quantum of 32 lines, and an idle-timeout flush hands a bank over only when the other bank is
       empty.
     - bench ``pulse`` (three instances bursting, one pulsing every 300 cycles; every pulse in the trace)
   * - 9
     - Sample pins low on the near pair's spine edge sat beside the macro's halo, and their wires took 74% of the
       halo strip's vertical tracks.
     - medium
     - Sample and sync pins start 60 um above the instance's south edge.
     - ``scripts/check_floorplan.py`` (every ``smp_`` pin above the macro, halo and S0); global-route congestion
       of the halo strips; S1 to instance timing at SS and FF
   * - 10
     - 625 of the M7 tracks over the macro are reserved for the chip, and a chip bus on one crosses the sampler.
     - medium
     - The abstract obstructs M1 to M7 over the macro and its halo, and the integration notes say so.
     - ``scripts/check_floorplan.py`` (nothing of the top below M8 over the macro but its supply, no top wire on
       a reserved M7 track)
   * - 11
     - The SRAMs' power was counted twice in the IR analysis (Liberty power plus the added 3 mW).
     - medium
     - The added SRAM power left the locked limits. Each SRAM counts at least 3 mW, Liberty power included. The
       sampler's 18 mW is its whole load.
     - the power report check of each level (every SRAM at 3 mW or more, the sampler at 18 mW); IR at both levels
   * - 12
     - The locked cell ceiling lets the capture level pass sign-off's size check at 186,000 synthesized cells,
       above what one level fits on this machine.
     - high (as rated)
     - None in the limits, which are a ceiling at twice the estimate. The first synthesis sets ``MERGE_WIDTH``
       to come nearest 62,000 cells, and a level over about 110,000 lowers it.
     - runs table: cell counts of the first synthesis of each level and the ``MERGE_WIDTH`` chosen
   * - 13
     - An AXI path from input to output has 1418 - 700 - 700 - 21 = -3 ps.
     - medium
     - Every AXI output comes from a register and every input goes first to one.
     - AXI port timing in the func mode at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - At ``MERGE_WIDTH`` 8 an unbroken full-rate burst gains one word per bank from the time records, and at the
       eighth bank start the packer holds two lines' worth of words.
     - medium
     - The packer takes at most 15 words a cycle (7 carried, one time record, 8 records) and drops the cycle's
       latest records, counted in ``DROP_COUNT``, when a time record would exceed that. The specification states
       the lossless burst at a width of 8 (seven time records, 1,792 cycles). At the width built (5) a full-rate
       cycle brings six words at most, so the carry never grows.
     - bench ``burst`` (4,096 cycles at full rate, ten banks or more; packer drops equal the model's count and
       ``DROP_COUNT``, which is 0 at ``MERGE_WIDTH`` 5)
   * - 15
     - While the PLL is unlocked ``div_phase`` can be sampled twice at 1, so the gate passes two adjacent core
       pulses and the AXI registers see a 716 ps period; SLVERR responses are sent on unaligned edges.
     - high
     - The gate is never enabled on two successive core edges. When lock falls, the AXI outputs go low and
       ``axi_clk`` stops. Owed SLVERR responses are sent after relock.
     - bench ``lock`` (``div_phase`` held at 1 while unlocked; no two AXI events one core cycle apart)
   * - 16
     - In the shift mode ``scan_in`` hold was budgeted from the mean clock arrival, which only the PLL provides,
       so a chain input could capture the next bit in silicon while timing was clean.
     - high
     - Shift-mode hold at ``scan_in`` is checked against the pin with the tree's real insertion delay, and the
       chain inputs get the delay they need.
     - sign-off timing of the routed top in the shift mode, with ``scan_in`` delays taken at the ``scan_clk``
       port (runs 006 and 007, hold met), the route stage's ``scan_inputs.rpt`` (shift hold slack 1,932 ps at SS
       and 2,161 ps at FF on the layout of run 007), and ``make scan-shift`` through all eight chains
   * - 17
     - The reset caused by lock loss cleared the sticky lock-lost bit, so software read lock 1 and lock-lost 0
       after an outage that reset capture.
     - medium
     - ``LOCK_LOST`` is excluded from the lock-loss reset. It is set when the synchronized lock falls and cleared
       only by writing 1 or by ``rst_n``.
     - bench ``lock`` and ``resets`` (``LOCK_LOST`` reads 1 after relock until written 1)

Release 1.1 review
------------------

The cases worked were a mask cleared in the cycle of a grant with requests in flight, all four masked with
lines in the output FIFO and ``trace_ready`` low, a bit set again while ``DRAIN_WAIT`` is at its largest with a
bank half drained, a ``DRAIN_MASK`` write in the first cycle after each reset ends, the AXI reset alone with a
mask in use, and the new paths at SS and FF. These showed no fault beyond the four rows below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the mask gating only the "lines waiting" term, grant and quantum changed only when a request
       was issued. An instance masked while the FIFO was full, or while no other instance waited, kept its
       grant and the rest of its quantum, and took them up again when unmasked (19 more lines of instance 0
       before instance 2's turn in the full-FIFO case).
     - medium
     - The quantum is set to its end in any cycle without a request whose granted instance is masked, so the
       grant ends at once and an unmasked instance starts a new grant in its turn. The specification says so.
     - bench ``mask`` (a mask change in each cycle of a quantum, with the FIFO full and with one instance
       alone); ``make mask-mutants`` (29 drain-mask mutants, none surviving)
   * - R2
     - The specification's row for a ``DRAIN_MASK`` write during a core reset promised SLVERR and 0xF, but a
       write offered during the reset is not accepted while READY is 0; it is accepted afterwards, answered
       OKAY and takes effect.
     - low
     - Two rows: a write accepted before the reset and decoded during it gets SLVERR and leaves 0xF; a write
       offered during the reset waits and then takes effect.
     - bench ``mask`` (writes offered during and just before each core-side reset)
   * - R3
     - A write decoded in the last cycles before a core reset keeps its OKAY, which can leave while the reset
       is on, though the reset has set ``DRAIN_MASK`` back to 0xF. The Resets section said that every transfer
       answered during the reset gets SLVERR.
     - low
     - The Resets section and a row of requests that meet say that a transfer decoded before the reset keeps
       its answer and that the reset then sets the register to 0xF. The logic of release 1.0 stays.
     - bench ``mask`` (a write decoded before ``rst_n`` falls, read back after the reset)
   * - R4
     - The plan called the mask path shorter than the arbiter's worst path, but the AND on ``waiting`` sits on
       that path (about 47 ps of setup slack at SS by an estimate on placement wires), and the read-back and
       write paths of the new flops were not budgeted.
     - medium
     - The plan budgets the three paths and the ECO's flat timing reports each at SS and FF.
     - flat timing of the ECO layout (``make signoff-own-eco``, path groups of ``eco/drain_mask/paths.txt``):
       see the release 1.1 run record

Release 1.2 spare-cell review
-----------------------------

The cases worked were a fix that inverts a status bit, adds a term to an enable or adds a one-cycle delay flop in
each control unit of both levels, the wires such fixes get, spare flops' reset and scan state in shift mode,
floating outputs and antennas, the spares' leakage at SS, and a spare flop joined to a clock leaf at SS. Each
fix was made on a copy of the partition's first database with spares (grid and two groups at each unit's
register median) and timed with placement estimates. The top had no spares yet, so its groups were placed by the
stage's arithmetic without legalizing. These showed no fault beyond the rows below: every register lies within
the grid's reach (18.5 um, 40.5 um at the top), each case fits one group's cells, a delay flop on its
register's own leaf met setup and hold, a spare flop stitched into a chain met hold in shift mode, two spare
flops at the reach add about 7 ps of slew to a leaf, and the subsystem's spares leak about 30 uW at SS.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A NAND2 term in front of ``u_front.s3_total[7]`` (40.8 ps of setup slack at SS) from the nearest group,
       13.4 um away, left -36.1 ps, and one in front of ``u_packer.idle_near`` (42.9 ps), 12.8 um away,
       left -21.5 ps. The old driver must charge the new wire, so such a term costs 17 ps at 1 um and 39 ps at
       5 um. The plan sized the spares by distance alone.
     - high
     - The plan gives the cost against distance, and each control unit's three extra groups stand at its
       registers of least setup slack after placement, at least 10 um apart.
     - the spare stage's log (each unit group with its register and slack); ``make spare-report`` (each unit
       group holds the kit within 10 um of a register of its unit); run 012
   * - S2
     - The unit groups stood at the median of all the unit's registers, among the packer's line registers and
       81 um from ``u_front.s3_total[*]``, so only 2 to 11% of the detector, coder, merge and packer registers
       had the promised three groups within 10 um.
     - medium
     - The same fix as S1. The plan promises groups by the least-slack registers, not three groups near every
       register.
     - ``make spare-report``
   * - S3
     - A fix to per-channel logic needs 64 copies. Delaying ``u_marks.due[*]`` in every channel found spare
       flops for 50 channels only, at a median of 86 um.
     - medium
     - The plan says that the spares serve logic that exists once, and that a per-channel fix needs a
       base-layer change.
     - the plan (a scope, not a test)
   * - S4
     - Ten of the partition's 50 spare flops had a gated leaf as their nearest leaf (read-ahead entries, glitch
       counters, the packer's record gate). A delay flop on ``u_packer.sync_pending`` joined there met timing
       but would sample only while that gate is open.
     - medium
     - The plan says that a spare flop joins the leaf of the register that launches its ``D``, or the nearest
       ungated leaf.
     - covered by release 1.3's metal stage, which checks each spare flop's leaf for clock gates up to the root,
       and by the equivalence of its netlists with the fixed RTL (rows T10 and T7, run 013)
   * - S5
     - The plan named ``make spare-report``, which did not exist, so no run checked the zones, ties and fixed
       state.
     - medium
     - ``scripts/spare_report.py`` and the targets ``spare-report`` and ``test-spare-report``.
     - ``make test-spare-report`` (a group removed, an output connected, a spare not fixed, an input off its
       tie net, each failing); ``make signoff``
   * - S6
     - The scan checks leave out flops named ``spare_*``, so a used spare that was clocked but not stitched
       would pass.
     - low
     - A spare flop is left out only while its ``CLK``, ``SE`` and ``SI`` are on a spare tie net; otherwise it
       counts as any other flop.
     - ``tests/cases/scan_shift`` (a clocked spare off the chains fails)
   * - S7
     - The tree stage read 52.1 ps at SS against the 50 ps target, at the input of the first buffer of an SRAM's
       hang (54.5 ps routed), while register leaves read 38.5 ps.
     - low
     - The first buffer of each SRAM hang is a ``BUFx8``, the plan keeps the 50 ps budget for the leaves that
       spares join, and the tree stage flags a miss. Two causes found later were mended too: the root buffer
       moves toward the clock pin, and the spares are only placed while the tree builder runs.
     - the tree stage's log; the clock-slew check (run 012: 44.8 ps at SS)
   * - S8
     - The plan said each group lies in one row, but after legalizing a group covers three to five rows within
       about 4 um.
     - low
     - The plan says so.
     - ``make spare-report`` (the groups by region)
   * - S9
     - The spares' tie nets are ``dont_touch``, so a trial fix that moved a spare's input off its tie net was
       refused by the database.
     - low
     - The plan says that the ECO clears ``dont_touch`` on the cells it takes and their tie net, and sets it
       again on what stays spare.
     - covered by release 1.3's metal stage (rows T10 and T11, run 013)


Release 1.3 review
------------------

The metal-only fix of release 1.3 was reviewed before its stage was written, from the requirements, the
specification's release 1.3 text, the plan's release 1.3 section and the RTL patch. The gate tables were
checked by hand against the patched RTL, and the taps, groups, leaves and chain neighbours were looked up in
release 1.2's final DEF of each level. The cases worked were a set and a clear in one cycle for each bit, each
reset alone in mid-traffic and an access in the first cycle after it, the spare flops' clock leaves, partly
used groups and their tie nets, antennas on the new wires, the layers each level may change, scan shift with
the new flops, the four mirrored instances, the write strobe, joined gate inputs, the equivalence check and the
nets rerouted. These showed no fault beyond the rows below. In both levels a set in the cycle of a clear wins,
in the patch and in the gates. ``rst_n`` clears both bits, lock loss clears ``LINE_LOST`` only and the AXI reset
neither. Both clears need ``wstrb[0]``. The chosen leaves (``clkbuf_leaf_200_clk`` in the partition and
``clkbuf_leaf_115`` at the top, fed from the clock mux) pass no clock gate. The partition's gate table is right
in function and polarity, with ``~line_drop_inc`` on a buffered copy of the drop flop's ``QN`` that reaches
within 2 um of ``spare_bank_2``. The held layers leave the reserved M7 tracks and the top's M6 and M7 alone,
and one hardened fix serves all four instances.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The top's read term (``answer_rdata[2]``'s old ``D`` or a read of word 1 in DECODE with
       ``stream_stall``) has no ``~rst``. With ``STREAM_STALL`` at 1, lock falls and a top ``STATUS`` read is
       decoded while ``core_rst`` is 1, because lock loss keeps the bit. It is answered SLVERR with data
       0x0000_0004, but the specification and the RTL give 0. The equivalence check fails on it.
     - medium
     - The read term is DECODE, ``~rst``, ``~write``, ``top_window``, ``status_word`` and ``stream_stall``.
       It is taken from the net that already selects ``top_rdata`` into ``answer_rdata`` where one exists,
       otherwise with one more gate from ``spare_grid_0_8``, which still has its AOI21 and OAI21. The top
       then reroutes at most 39 nets against its ceiling of 40.
     - the plan names ``~rst`` in the read term: ``read_select_n`` is a NAND2 of the top-read select and ``~rst``, so
       no gate was added. Equivalence of the top ECO netlist with its patched RTL passed (sign-off ``equiv`` and
       ``make eco-equiv``), and the bench's ``sticky_resets`` part reads STATUS during and after a lock-loss reset
       with ``STREAM_STALL`` at 1 (run 013)
   * - T2
     - The reach paragraph says a tap costs "a few ps within 5 um", but the plan's own figures for a NAND2
       term are 17 ps at 1 um and 39 ps at 5 um. ``read`` has 35.7 ps, so a tap 5 um away leaves about -3 ps.
       The partition's taps lie up to 22 um out, over the 18.5 um reach. At the top the nearest copies of
       ``trace_ready`` (after ``hold14028``) and the ``trace_valid`` flop are about 21 um from
       ``spare_arbiter_2``, not 3 to 5 um. A ``BUFx2`` from the same group does not help, because the old
       driver still charges the wire up to the group.
     - medium
     - Take the cost from the Spare cells figures. A tap with less slack than that cost at its distance gets
       a ``BUFx2`` from a group beside the tapped driver, or a nearer copy of the net. The plan gives each
       tap's distance and slack on release 1.2's extraction at both levels.
     - the plan's reach paragraph now gives the cost figures and each long tap. The taps that the first layout
       timed short were mended: ``trace_ready`` (-102.3 ps, then -3.1 ps at SS) now comes from its input buffer
       through three spare ``BUFx2`` and reads +122.2 ps setup at SS and +20.6 ps hold at FF in flat timing; the
       partition's read path reads +24.4 ps at SS (``make signoff-own-eco``, run 013)
   * - T3
     - Each changed net is routed anew, and the report covers only the new paths. The tapped ``trace_ready``
       copy runs through hold buffers (``hold14017``, ``hold14023``, ``hold14024``, ``hold14028``). The leaf of
       ``answer_rdata[2]`` has 49 pins, that of ``rsp_rdata[5]`` 28, and the scan enable nets 37 and 24. New
       wiring on these moves hold and skew on paths that the fix does not touch.
     - medium
     - The old wires of every tapped, clock and scan enable net are kept, and only the new branch is routed.
       Where that cannot be done, every path through a rerouted net is timed for setup and hold at SS and FF
       in both modes.
     - not mended as proposed: the changed nets are rerouted whole, and every path is timed instead. Flat timing of
       both ECO layouts passes in both modes at SS, TT and FF, and sign-off's slack check passes at both levels.
       A tap on ``trace_ready``'s hold chain slowed the FIFO's own path to -0.5 ps, which is why the tap moved
       (run 013)
   * - T4
     - On the ECO layouts ``scripts/check_scan_ports.tcl`` faults every ``spare_*`` SE that a TIELO does not
       drive, which is the case for the used flop. ``scripts/spare_report.py`` fails on outputs that drive
       nets and inputs off the tie net, and on ``spare_bank_2``, ``spare_registers_0``, ``spare_arbiter_2``
       and region 0,8 lacking the kit. ``make signoff`` then fails on both ECO levels.
     - medium
     - Both scripts read the taken spares from the fix file. A taken spare is checked as an ordinary gate or
       flop, the rest must stay tied, open and fixed, and a used group is reported as used rather than
       missing.
     - ``make eco-checks``: the scan-port check takes the taken flops as ordinary flops (CHECK_TAKEN) and the spare
       report takes the spare maps (``--taken``), and both pass on the ECO layouts. ``make test-spare-report``
       has a taken spare that passes with the map and a map naming a missing cell that fails (run 013)
   * - T5
     - The partition's flop joins chain i of all four instances, so top chain i gains four flops and four
       inversions, and five with an odd count if the top's flop is on the same chain. The integration notes
       still say that spares are on no chain and give 7,139 or 7,140 flops a chain. The new ``QN`` drives the
       next flop's ``SI`` directly. If that flop is on another leaf or its old ``SI`` wire held hold buffers,
       shift hold at FF can fail (at the top the ``SI`` of ``answer_rdata[2]`` comes from
       ``u_station_s1_ne.cfg_rsp_rdata_out[26]``).
     - medium
     - The flop goes between two chain flops of its own leaf, with any hold buffer left on the ``SI`` it
       feeds. The integration notes give the new chain lengths and the inversion count of each chain.
     - each spare flop goes between two chain flops of its own leaf, so no hold buffer moved. ``make scan-shift`` on
       the ECO netlists passes through all eight chains, and the ECO stage reports the lengths (chain 4: 1,304 to
       1,305 at the top, 1,459 to 1,460 in the partition). The integration notes give the new lengths (run 013)
   * - T6
     - The new wires run up to 42 um (``~req_wdata[5]``'s driver) and about 30 um (``stall_set``) into single
       gate inputs. The ASAP7 technology LEF has no antenna rules and sign-off reports antenna as not
       applicable, and the kit has no diode, so neither a violation nor a repair can be shown.
     - low
     - The plan says that antennas stay unchecked, as in every release. The stage routes new wires with a
       layer change near each gate input and prints the longest single-layer run of each new net.
     - not run: the kit has no antenna rules, so sign-off reports antenna as not applicable on both ECO
       configurations, as in every release. The longest new nets are listed in run 013
   * - T7
     - The used flops keep the names ``spare_bank_2_sdfhx1_0`` and ``spare_registers_0_sdfhx1_0``, which the
       equivalence check cannot match by name to ``u_cfg_regs.line_lost`` and ``u_reset_ctrl.stream_stall``.
       Taps resolved on random values can also pick a net that differs from the RTL signal in rare states or
       in the shift mode.
     - low
     - The fix file gives both register pairs to the equivalence check as matches. A resolved tap is accepted
       only when the proof passes.
     - the fix files name the register each spare flop holds. Sign-off reads the patched synthesis with the two
       registers renamed to the spare flops (``synth_matched.v``), and ``make eco-equiv`` reads the ECO netlist
       with the flops renamed to the registers; both pass. The exact tap check of the spare map came from this
       row: the first partition fix took a net that equalled ``~rst`` on the sampled patterns but was also a
       counter clear, and both equivalence checks failed on it until each tap was proved over every value of
       the registers it reads (run 013)
   * - T8
     - ``lost_read`` uses an AOI21 with A1 and A2 joined, and the read terms use an AOI22 with B1 and B2
       joined. Liberty times one input switching at a time. With both inputs of the series stack rising
       together the output falls later than the arc, so timing is optimistic on ``rsp_rdata[5]`` (57.5 ps
       less about 35 ps for the AOI22 and inverter) and on ``answer_rdata[2]``.
     - low
     - Keep 10 ps of setup margin on paths through a joined pair, or take a NOR2 from a neighbouring group
       for ``lost_read``.
     - the read paths use no joined input (the old ``D`` enters the single B input of an AOI21). Joined inputs remain
       on ``lost_read`` and ``stall_next_n``, which have over 300 ps of setup slack at SS in flat timing
   * - T9
     - The partition's table takes nine gates and the flop, but the plan says "the flop, ten gates and their
       tie cell" with two spares left, which makes 14 cells of a 13-cell group.
     - low
     - The plan says nine gates.
     - the plan (text), corrected before the stage was written
   * - T10
     - Review row S4 has no covering run. A spare flop on a gated leaf would sample only while the gate is
       open.
     - medium
     - This ECO is the first use. The stage prints each used flop's leaf buffer and checks that its path to
       the root passes no ICG.
     - the stage's leaf report (``eco_leaf`` in each level's ``metal.log``): ``spare_bank_2_sdfhx1_0`` on
       ``clknet_leaf_200_clk`` and ``spare_arbiter_2_sdfhx1_0`` on ``clknet_leaf_105__13735_``, each with its
       buffers to the root and no clock gate; equivalence of both netlists passes (run 013)
   * - T11
     - Review row S9 has no covering run. The stage also leaves the tie nets of four partly used groups
       (``spare_bank_2``, ``spare_registers_0``, ``spare_grid_0_8``, ``spare_arbiter_2``) feeding the spares
       left, so ``dont_touch`` must come back on those nets as well as on the cells.
     - low
     - The stage's check covers tie nets as well as cells. It fails if a taken spare or a taken input keeps
       ``dont_touch``, or a spare left or its tie net lacks it.
     - the stage's ``dont_touch`` check (``eco_spares`` in ``metal.log``: 10 taken and 705 left in the partition,
       19 taken and 410 left at the top, every tie net ``dont_touch``), and ``make eco-checks`` (run 013)

Release 1.4 review
------------------

The SRAM clock gates of release 1.4 were reviewed before the RTL change, from the requirements, the
specification and the plan's Release 1.4 section, with the planned wrapper at hand. The cases were worked on
short simulations of the bank controller, the read-ahead buffer and the planned wrapper with the kit's clock
gate and SRAM models, and the cell figures were read from the kit's Liberty. These cases held: an access in the
first cycle after a reset, a reset in mid-traffic (only the first reset cycle can pass an edge, from the state
before it, and nothing enters the read-ahead buffer), a four-state start, a hand-over while the other bank is
read, a write and a read in one cycle (always in different banks), a bank emptied by its last read and opened
again in the next cycle, a drain stalled for 290 cycles with a full bank (the clock stopped and ``rd_out``
held), lock loss, the AXI reset alone, and ``scan_en`` falling with the clock high and low. The plan's power
rows, shares and lever figures were recomputed and agree.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The wrapper's assertion holds the gated clock to the same ``ce`` that opens the gate. The mutants
       ``.test_enable(1'b1)``, ``.ce(1'b1)`` and ``.ce(bank_write[b] | read_credit)`` at the bank controller's
       SRAM instance clock the SRAMs in up to every cycle and pass both the assertion and a scoreboard over
       4,000 cycles. One SRAM stuck open adds about 3.5 mW, under the partition's power goal.
     - high
     - A monitor beside the bench counts each SRAM's edges on the workload and holds each slice's two banks to
       two edges for every line that the instance drains, independently of ``ce``. The power-only mutants are
       run against it.
     - ``make sram-gate-check`` and ``make sram-gate-mutants`` (run 014)
   * - P2
     - The RTL's ``trc_clock_gate`` is an ``ICGx1``, which would drive the SRAM's pin with 329 to 385 ps of
       slew at SS, while the plan names an ``ICGx8DC``. The plan did not say which step makes the change.
     - medium
     - The tree stage swaps each SRAM's gate to ``ICGx8DC_ASAP7_75t_L`` and places it beside the pin. The plan
       says so, and the clock-slew check reads every gate and SRAM clock pin at every corner.
     - tree stage report; the partition's clock-slew check and the floorplan check (run 014)
   * - P3
     - ``ENA``'s setup at SS is about 89 ps against 50 ps at ``ce_in``, and the gate's clock arrives 38 ps
       before the SRAM's pin, so ``ce`` must arrive about 77 ps earlier than in release 1.3. The plan gave no
       slack for these paths.
     - medium
     - The plan gives run 013's +120 ps at ``ce_in`` and a first layout's +116 ps at the worst ``ENA``, both at
       SS. Sign-off times every ``ENA`` as a clock-gating check.
     - sign-off's slack group at SS (run 014)
   * - P4
     - The plan's step that moves every clock gate on the tree to the centre of its registers would put each
       SRAM gate on its macro's pin, and its figures for the tree after the move were missing.
     - medium
     - The move gave no steady gain on the tree and is dropped. The SRAM gates are placed beside their pins
       after the tree is built. The plan gives the tree's buffers, levels and insertion of each trial.
     - the plan's Layout table; tree stage report (run 014)
   * - P5
     - The drop configurations add 3 mW to each SRAM, but a bank fill accesses all eight SRAMs of a partition
       in every cycle for 181 ns, at 3.92 mW each, and the top would count each partition at about half of
       release 1.3's power.
     - medium
     - The top counts each partition at the power of the partition's drop run. The drop runs keep the
       specification's 3 mW. With 3.92 mW added instead, the top read 2.09% on VDD, over its 2% share, so the
       burst case is open and listed in the README.
     - ``make drop-trc_capture`` and ``drop-laterite_trc`` in ``make signoff``; the 3.92 mW case by hand
       (run 014)

Three lesser points were taken into the plan: six more gates cost about 30 uW, not 10; the output-register
lever is 3% to 4% of a gated partition's power; and ``scan_en`` is untimed at the gates' ``SE`` pins, because
both modes hold it by case analysis.

Release 1.5
-----------

Five faults were found in release 1.4 after its sign-off, three in the partition's packer and two in the top's
constraints and grid. Each was shown failing on release 1.4, mended at its cause, and laid out once in both
levels as release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With the drain idle and ``IDLE_TIMEOUT`` 1, a single record right after a timeout's hand-over is
       flushed by the next timeout, and its bank is handed over too, though the first bank is not empty.
       Every later line is dropped (``LINE_DROP_COUNT`` 61 at ``MERGE_WIDTH`` 8). A full bank or a stop
       followed by a timeout within two cycles does the same. The packer decided on the bank controller's
       ``spare_empty``, which shows a hand-over two cycles after the packer makes it.
     - high
     - The packer takes the spare as not empty while a hand-over or close token is in its second stage or its
       line register.
     - ``make packer-cases``: the idle-handover, timeout-after-full and stop-restart cases at widths 4, 5 and
       8 (9 of 61 cases fail on release 1.4)
   * - F2
     - ``IDLE_TIMEOUT`` written from 0 to 4 between two records one idle cycle apart flushed the open line at
       once, because the packer compared the idle count with the previous cycle's timeout.
     - medium
     - The idle count is compared with the timeout of the same cycle.
     - ``make packer-cases``: timeout-from-zero at 17 offsets, and raising and lowering between non-zero
       values
   * - F3
     - ``MARK_COUNT`` counted marks that the packer drops at its 15-word limit (1,167 against 1,165 marks
       drained at ``MERGE_WIDTH`` 8).
     - low
     - The packer passes on only the marks that it keeps, since a mark is always the last record of its group.
     - ``make packer-cases``: marks-limit at widths 7 and 8
   * - F4
     - The functional port budgets counted from the register nearest the mean arrival, while the PLL aligns
       the sampler's clock pin with the chip's edge. On release 1.4's layout that pin is 18.7 ps later at SS
       and 10.1 ps later at FF (early arrivals), so inputs were timed optimistic for setup and outputs for hold.
     - medium
     - Each side of a budget is set from the sampler's pin or the mean, whichever is stricter, for
       ``core_clk`` and ``axi_clk``. The retiming latches at ``scan_in`` are clocked one buffer later to keep
       that budget.
     - ``make chip-edge`` at SS, TT and FF, and ``make test-chip-edge`` on release 1.4's constraints
   * - F5
     - The top's M7 power straps were centred 16 nm off our track grid, so the VDD strap came within 16 nm of
       a minimum-width chip wire on a reserved track, once every 2.688 um. The floorplan check looked only
       16 nm around each reserved track's centre.
     - medium
     - The strap offset carries our track offset. The floorplan check keeps a band of half a wire and the M7
       spacing around each reserved track, as the abstract check does.
     - ``make check-floorplan`` and ``check-route`` (19,275 shapes in the bands on release 1.4's DEF), and the
       ``m7_straps`` case of ``make test-floorplan-check``. The move grew 18 of the top's M8 supply pin shapes
       beside the sampler, each holding release 1.3's whole, and ``make handoff-pins`` fails on them (run 015)

Release 1.6
-----------

One fault was found in release 1.5 after its sign-off, by a clean ``make signoff``, whose step ``signoff-own``
failed. It was shown failing on release 1.5's layout, mended in the top's flow, and the top was laid out again
as release 1.6 on release 1.5's partition.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F6
     - The flat timing of both levels missed setup at SS on nine endpoints of release 1.5's layout:
       ``trace_ready`` into the FIFO's ``fill[1]`` by 2.0 ps, and ``scan_in`` into the eight retiming latches,
       which borrowed to their closing edge, by 0.1 to 1.5 ps. The flat session counts the port budgets from a
       partition flop nearest the mean of all registers, clocked about 16 ps after the sampler's clock pin at
       SS, so the inputs' paths there have less slack than in the top's own view, which passed.
     - medium
     - A threshold swap behind the router gives SLVT to the cells on the setup paths at SS from
       ``trace_ready``, ``sync_in``, ``rst_n`` and ``div_phase`` that have less than 20 ps in the top's view,
       with no wire moved and a hold guard at FF. Each retiming latch has a fourth clock buffer of its own.
     - ``make flat-timing`` in ``make signoff`` (run 016: both modes at SS, TT and FF); the swap's report
       ``build/laterite_trc/vt_swap.rpt`` lists each endpoint before and after
