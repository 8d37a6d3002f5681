Laterite-TRC plan
=================

Laterite-TRC records the activity of 256 asynchronous probe nets for an emulator trace chip, which carries
eight of these subsystems. A hard sampler macro samples every probe at eight phases of the 1.41 GHz core clock
and delivers one 8-bit phase word per probe per cycle. Four capture instances turn the words into time-ordered
32-bit transition records, pack them into 256-bit lines and keep the lines in ping-pong SRAM banks. The top
drains one line per cycle to the chip's trace memory controller and carries a 32-bit AXI4-Lite register block.
The kit is ASAP7 and the slow corner (SS, 0.63 V, 100 C) sets the 709 ps period.

The ports, registers, record codes and reset rules are specified in the interface document (Laterite-TRC
interface). This document gives the structure, the floorplan, the clocking and the budgets behind them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``laterite_trc``
   * - hardened capture partition
     - ``trc_capture``, instances ``u_capture_sw`` (0), ``u_capture_se`` (1), ``u_capture_nw`` (2), ``u_capture_ne`` (3)
   * - sampler macro
     - ``trc_sampler``, instance ``u_sampler``
   * - SRAM
     - platform ``fakeram_256x64`` behind ``trc_sram_256x64``
   * - clocks
     - ``core_clk`` (709 ps), ``axi_clk`` (1418 ps), ``scan_clk`` (5 ns)
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``MERGE_WIDTH``, records per cycle per instance (4 to 8)

Capture instance
----------------

Each instance serves 64 channels and runs this pipeline:

#. The input register takes 512 sample bits and the sync flag at the partition pins.
#. 64 detectors find every transition of a channel inside the cycle, its level and its width since the
   channel's previous transition, and flag glitches against the channel's programmed width.
#. The idle-mark logic counts the cycles since each channel's last record and requests a mark when the count
   reaches the programmed interval.
#. The merge network orders the cycle's transitions by phase and channel and keeps the first
   ``MERGE_WIDTH``. It compacts each phase's 64 channels to ``MERGE_WIDTH`` candidates, sums the eight phase
   counts, and selects one candidate for every output slot. Marks fill the free slots in the last stage, where
   the idle counters live, so the counters need no feedback across pipeline stages.
#. The packer fills 256-bit lines and writes time records at bank starts, after syncs, after dropped lines and
   at enable.
#. Two banks of four SRAMs hold the lines. A handed-over bank is read ahead into a 16-line buffer at the
   drain port.
#. The configuration registers answer the top's request bus at a fixed latency.

Top
---

The sampler sits at the spine's south end. Station S0 registers all 2,048 sample bits at the macro's north
edge, station S1 beside each instance's sample pins registers that instance's 512 bits with its sync, reset
and configuration signals, and the instance's input register is the third stage. The north end holds the
input registers of ``sync_in``, ``rst_n`` and ``div_phase``, the 64-bit timestamp base, the drain arbiter, the
output FIFO and the AXI block.

The drain arbiter grants instances in round-robin order, a quantum of up to 32 lines at a time, and issues one
line request per cycle while the output FIFO has a credit. The request and return paths of all four instances
are padded to the same round trip, so returning lines share one 256-bit path up the spine without colliding.
With ``trace_ready`` high the drain moves one line per cycle.

Drain budget
------------

A bank is free again once its last line has left the SRAMs for the read-ahead buffer. When one instance fills a
bank at a line per cycle, the drain must therefore read the handed-over bank in the 256 cycles that the other
bank takes to fill. The SRAM reads start in the cycle after the hand-over, but the first line is only taken from
the buffer once ``drn_avail`` has reached the arbiter and its request has come back, which is L = 8 cycles (one to
count the bank, three up to the north end, four back down). With a buffer of D lines the last line leaves the
SRAMs at h + max(256, L + 256 - D), so D must be at least L. We use 16 lines, which leaves 8 cycles of margin.

Four instances at two records per cycle fill exactly the port's line per cycle, and idle marks and time records
add about 0.6% on top, so that load is over the drain's capacity and loses lines at any buffer depth once the
banks fill. The sustained figure in the testbench is therefore taken just below the port's rate.

Clocking
--------

``core_clk`` is created at the sampler's ``pll_clk`` pin. It passes the clock mux (``test_mode`` selects
``scan_clk``) and one tree that reaches every top register, the four instances' ``clk`` pins and the sampler's own
``clk`` pin. The PLL locks the sampler's ``clk`` pin to ``pll_ref``, so that pin is the chip's edge. The pin is
clocked a little after the registers' mean arrival (see below), so each functional port budget is set from whichever
of the two is stricter on its side: the sampler's pin for an input's latest arrival and an output's hold, the mean
for an input's hold and an output's setup. ``make chip-edge`` reads the delays back at SS, TT and FF and checks
every budget against the sampler's pin. The instances' internal insertion delay is taken off their branch of the top
tree, and the sampler's clock pin is balanced with the leaves of S0 on one shared branch, because the samples launch
from it and the S0 hold margin at 50 ps clock-to-output is small.

``axi_clk`` is ``core_clk`` through an integrated clock gate that passes every other pulse. The gate's enable is
registered from ``div_phase``, which the chip drives from its own divider, so our AXI edges fall on the chip's
from the first cycle. The enable is never set for two core edges in a row, so ``axi_clk`` keeps at least
1418 ps between edges even while the PLL is unlocked and ``div_phase`` is sampled twice alike.

Sizes
-----

The planned sizes come from a count of the registers and the SRAMs.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - basis
   * - scan flops per instance
     - 9,000 at 0.36 um2
     - ASAP7 ``SDFHx1`` is 1.35 x 0.27 um
   * - other cells per instance
     - 53,000 at 0.075 um2
     - mostly NAND, AOI and inverters of 0.06 to 0.09 um2
   * - cell area per instance
     - 8,400 um2
     - including 15% for the clock tree and repair
   * - SRAMs per instance
     - 5,620 um2
     - eight macros of 16.72 x 42 um
   * - instance core at 62% utilization
     - 22,600 um2
     - (8,400 + 5,620) / 0.62
   * - instance outline
     - 115 x 200 um
     - long side on the spine
   * - subsystem
     - 362 x 412 um (1.14:1)
     - two instance columns, a 132 um spine and a 12 um channel between the rows

The cell counts are estimates until the first synthesis sets ``MERGE_WIDTH``. The runs table records both counts
and the choice.

Floorplan
---------

The subsystem is a rectangle with the spine vertical. The spine is 132 um wide (the macro's 120 um plus its
6 um halo on each side). The macro sits at the spine's south end, two rows (0.54 um) above the die edge: each
probe and ``pll_ref`` port lies on the edge right under its macro pin and reaches it by a straight 0.3 um M5
wire, so that every net of the top has a wire that extraction sees. The strip is blocked on every other layer
below M8. The west column holds
``u_capture_sw`` (south) and ``u_capture_nw`` (north) in R0, and the east column ``u_capture_se`` and
``u_capture_ne`` mirrored (MY), so every instance has its pins on the spine-facing edge. The two copies of a
column are at most 12 um apart.

Inside an instance the eight SRAMs stand in two columns of four along the outer edge, with their pins facing
the logic, and the detectors and merge network lie between them and the pins. Sample and sync pins start
60 um above the instance's south edge, which clears the macro (to 45.54 um), its halo (6 um) and the S0 rows beside
the near pair. Drain pins lie above them and configuration pins above those.

The macro's sample pins alternate between M3 and M5 along its north edge. The near pair's bits leave at the
two ends of the edge and the far pair's from the middle, so each group runs straight up the spine to its S1
station.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - ``trc_capture``
     - M1 to M6
     - pins on M6
   * - ``laterite_trc``
     - M1 to M7, every third M7 track left free for the chip
     - M8 and M9 only

Over the macro and its halo (132 x 51 um) nothing of the top lies below M8 but the macro's own supply, apart from
the sample wires leaving its north pins. The subsystem's abstract obstructs that region to the chip, so the
chip's buses cannot use the reserved M7 tracks over the macro either.

Timing budgets
--------------

All figures are at SS with 21 ps setup uncertainty and 5% OCV. Wire delays are estimates for buffered M5 to M7
routes until the layout measures them.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - basis
   * - sampler to S0
     - 709 - 110 (latest sample) - 21 - setup (about 20) = 558 ps for a short hop
     - hold at FF: 50 ps earliest sample against 8 ps uncertainty plus the shared-branch skew
   * - S0 to S1, far pair
     - 709 - 60 (clock to output) - 21 - 20 - 35 (OCV) = 573 ps for 300 to 400 um
     - buffered wire about 180 to 240 ps
   * - S1 to instance input register
     - partition input budget 250 ps, leaving 709 - 250 - 21 - 20 = 418 ps inside the partition
     - registered at both ends
   * - instance output to S1
     - partition output budget 250 ps
     - registered at both ends
   * - drain return up the spine
     - one register stage per 300 to 400 um
     - equal for all four instances
   * - AXI input to register
     - 1418 - 700 - 21 - 20 = 677 ps
     - every AXI input goes first to a register
   * - AXI register to output
     - 1418 - 700 - 21 = 697 ps
     - every AXI output comes from a register
   * - trace outputs and ``trace_ready``
     - 709 - 300 = 409 ps after the clock, 709 - 280 = 429 ps to the first register
     - the FIFO pop is the only logic behind ``trace_ready``

A path from an AXI input straight to an AXI output would have 1418 - 700 - 700 - 21 = -3 ps, so none exists.

The partition's port budgets (the hand-off's per-instance budgets) are:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (min, max)
     - output delay (min, max)
     - clock
   * - ``rst``, ``smp_*``, ``cfg_*``, ``drn_*``
     - 30, 250 ps
     - 0, 250 ps
     - ``core_clk`` at the mean arrival
   * - ``scan_in``, ``scan_out``
     - 0, 2000 ps
     - 0, 2000 ps
     - ``scan_clk`` (shift)
   * - ``scan_en``, ``test_mode``
     - held by case analysis
     - none
     - static in each mode

In the shift mode no PLL deskews ``scan_clk``, which enters on the north edge and passes the whole tree. Hold at
``scan_in`` is therefore checked against the pin with the tree's real insertion delay, and each chain input
gets enough delay to meet it.

In the functional mode the paths from the top's lockup latches into the partitions' ``scan_in`` pins are false.
``scan_en`` is 0 there, so the flops behind those pins take D and never SI. Two own checks back this up. The
scan-port check (``make checks``) shows that every SE pin is driven from ``scan_en`` through buffers and
inverters alone, and the scan-shift trace (``make scan-shift``) fails if a partition's ``scan_in`` reaches
anything other than an SI pin or a lockup latch in front of one.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - supply
     - limit
     - share
   * - VDD (0.7 V)
     - 3% (21 mV)
     - 2% (14 mV) in the top, 1% (7 mV) inside an instance, since their drops add
   * - VDDA (0.7 V)
     - 2% (14 mV) at the macro pins
     - the macro's 18 mW (25.7 mA) on its own straps from four bumps

VDD and VSS come from a bump array over the outline, assumed at a 40 um pitch, on M9 and M8 straps down to the
instances' M6 pins and the top's rails. M8 and M9 carry nothing else, so their straps take the widest 2 um: on M8
VDD and VSS alternate every 3 um, and on M9 a VDD and VSS pair stands under every bump column and halfway
between columns. A second M9 pair, 1.6 um wide, fills the 10 um between those pairs, because each instance draws
about 71 mA through the straps above it and the worst drop of run 007 sat at the instances' centres and the
macro. The M7 straps are single tracks, a pair every 2.7 um, since a wider strap would cover a track
that is the chip's. VDDA has its own M8 and M9 straps from four dedicated bumps to the macro's VDDA pins. The
bump between the two VDDA columns in the lowest row is VSS, as the macro's return, because the next VSS bumps
stand 47 um north of it. Run 007 measured 1.98% on VDD, 1.99% on VSS and 1.82% on VDDA at the top with the
first M9 pairs alone (run 008 gives the figures with both). The macro's Liberty carries no power, so its whole
18 mW is added in the analysis, and each SRAM must count at least 3 mW of its own.

Test
----

Every flop is an ASAP7 scan flop (``SDFH``), swapped in after the floorplan and stitched by location after a
first global placement. Each instance has eight chains, and each top chain passes its own segment and then one
chain of each instance, with lockup latches where the clock arrival changes. ``scan_en`` has a buffer tree of
its own, and no chain ends on a synchronizer's first stage. Clock gates are ASAP7 ICG cells with their test
enable on ``scan_en``. ``scan_en`` and ``test_mode`` are buffered only at the partition boundary, never
registered, because a register there would shift the chains by a bit at each hop.

Release 1.1: drain mask as a functional ECO
-------------------------------------------

Release 1.1 adds the top register ``DRAIN_MASK`` (offset 0x030; Laterite-TRC interface, Register map and Drain and
trace stream). It is made as a late change to the signed-off top: the release 1.0 RTL, bench and scripts stay as they are, so that
``make flow`` still rebuilds release 1.0's databases, and the change is a scripted stage on the routed top
database. The partitions do not change.

Logic. Four flops ``drain_mask[3:0]`` in the register block (``u_axi_regs``), written in the core cycle that
decodes a top-window write to word 0x00C with ``wstrb[0]`` at 1 and the core side out of reset, and set to 0xF
by the core-side reset (``core_rst``, the reset that clears every other top register). They leave the register
block as a 4-bit output and enter the drain arbiter (``u_drain_arbiter``) as ``mask``, where bit k gates that
instance's "lines waiting" term: ``waiting[k] = mask[k] && unrequested[k] != 0``. The round-robin then skips an
instance that is not waiting, and a grant is kept only while its instance is waiting. So that a masked grant
ends even in a cycle that issues nothing (a full FIFO, or no other instance waiting), the quantum is set to its
end (32) in any cycle without a request whose granted instance is masked. An instance unmasked later therefore
starts a new grant in its turn, never the rest of the old one. The in-flight counts still count every issued
request until its line is shown and returned, and the read path gains word 0x00C in the top register read
multiplexer, bits 3:0.

Path and timing. The mask is one register stage on ``core_clk`` from the decode to the arbiter, with no
crossing: the register block runs on ``core_clk``, and only its AXI side waits for ``axi_clk`` edges. The arbiter
sees a written value one core cycle after the decode cycle, and the response leaves at least two core cycles
after the decode (reply state, then the registered response pulse before an AXI edge), so the value acts before
the response leaves. The change brings three paths, all inside ``core_clk``:

.. list-table::
   :header-rows: 1

   * - path
     - what bounds it
   * - ``drain_mask`` and ``drn_avail`` through ``waiting`` to the arbiter's registers
     - The AND sits on the arbiter's existing worst path (in-flight count, 10-bit subtraction, zero test,
       pick, in-flight adder), which had the least arbiter slack of release 1.0. Synthesis maps the new cone
       afresh against the same constraints, so the mask can join the zero test's last gate. Setup at SS must
       stay positive with the 21 ps uncertainty; the ECO repairs this path first if it does not.
   * - ``drain_mask`` to ``answer_rdata[3:0]`` through the read multiplexer
     - The new flops stand by the arbiter, about 40 um from the register block's answer flops, one buffered
       wire more than release 1.0's read paths from the arbiter's wait counts, which reach the same flops.
   * - decode state, address, strobe and write data to ``drain_mask``
     - A decode of two address bits and an enable, also across that 40 um.

Hold at FF on all three is flop to flop on leaves of the same tree with at least one gate between, and the
ECO's hold repair covers what does not meet the 10 ps margin of the flow. The ECO's run record gives each
path's setup slack at SS and hold slack at FF from the extracted layout.

Registers whose next state changes. By the RTL: the four new ``drain_mask`` flops; ``answer_rdata[3:0]`` in the
register block (read data of word 0x00C); and every arbiter register that depends on ``waiting``: ``drn_req``,
``grant``, ``quantum``, ``flight_valid[0]``, ``flight_instance[0]``, ``flight_count`` and ``flight_total``.
``eco/drain_mask/registers.txt`` names them. A structural comparison of the two syntheses' cones cannot find
them, because synthesis maps shared logic differently from one run to the next: on this change it flagged
3,384 registers. The new flops are found as the registers that only the patched netlist has, and the
equivalence check of the last netlist against the patched RTL shows that no other register changed.

The stage. ``eco/drain_mask/`` holds the RTL patch and the bench patch; make applies them to a copy under
build/ and never edits ``rtl/`` or ``tb/``. The patched top is synthesized with release 1.0's settings. The ECO
stage then reads release 1.0's routed top database and:

#. copies the fan-in cone of each changed register from the patched netlist into the database, with new
   instance and net names, joins the cone's inputs to the nets of the registers and ports of the same name,
   and moves each changed register's D pin to its new cone;
#. creates the new flops as scan flops, on the clock leaf net and scan enable net of their nearest register
   in the arbiter, and stitches them into that register's chain;
#. removes the gates left without loads, repeatedly;
#. locks every start cell, places the new cells in free sites near their loads, and repairs only the nets
   and paths that it touched;
#. routes the changed nets incrementally. The top's final stage then fills and writes the final database, and
   the hand-off writes the SPEF and views from it.

A database is saved after each step. The sign-off configuration of the ECO (``signoff/laterite_trc_eco.toml``)
includes the locked ``laterite_trc`` limits unchanged and adds a ``[frozen]`` table against release 1.0's final
top database: ports, pins, pin order, outline, placement and clock tree are kept, and only the removed dead
gates and the new flops are excepted. Its own goals are no start cell moved, and ceilings on cells added and
nets rerouted, set from the synthesized cone.

Ceilings. The patched synthesis gives cones of 414 gates for the 40 changed registers and the 4 new flops, with
434 new nets and 178 nets where the cones start (``build/eco_drain_mask/cones.json``). We allow half again for
repair, so ``cells_added`` may be at most 1.5 x 418 = 627. Every net that the cones touch is routed again (the
new nets, the nets where they start, the 40 old D nets, and the clock and scan enable nets of the new flops),
and the detailed router also takes up neighbouring wires, so ``nets_rerouted`` may be at most
2 x (434 + 178 + 40 + 8) = 1,320. That ceiling was first set at 1.5 times. Sign-off's frozen check of a trial
run of the stage on the same cone counted 1,252 nets routed again, most of them neighbours, so we doubled the
allowance for them.

Release 1.2: the drain mask in the source, and spare cells
----------------------------------------------------------

Release 1.2 is the base-layer revision that the chip takes to tape-out. It has release 1.1's function, the same
outlines, pins and port budgets, and spare cells in both levels, so that a fix found after tape-out can be made
in metal alone.

The drain mask in the RTL. Release 1.1 made ``DRAIN_MASK`` as an ECO on the routed top and kept its RTL change as
a patch. Release 1.2 lays both levels out again, so the patch is folded into ``rtl/top`` and the bench patch
into ``tb/``. This is an RTL change after freeze, and its only reason is release 1.1's signed-off function. The
partition's RTL does not change. The top's new netlist is proved equal to release 1.1's patched RTL, which make
rebuilds from that release's commit (``make equiv-release``).

Unused adder outputs. Release 1.1's ECO top had sixteen adder outputs that drove nothing. They were full adders
(``FAx1``), twelve with an open sum and four with an open carry, and synthesis did not leave them: the ECO's
sweep removes a gate only when all its outputs are dead, so the twelve release 1.0 adders whose sums fed the old
"unrequested" test kept their carries, and four copied cone adders had their carry loads outside the copied cone.
Synthesis of the folded RTL leaves no open adder output at the top, so the respin removes the cause. The
partition's synthesis leaves eight open carries on the last bits of the adders over ``u_front.s1_hit`` and
``u_packer.p2_count``. A full adder is the cheapest cell for those bits even with its carry unused, and the
partition's RTL stays as released, so they stay.

Spare cells
~~~~~~~~~~~

What a late fix needs. Release 1.1's ECO cones (400 gates for 44 registers) were mostly inverters (114),
OAI22 (55), NAND2 (47), AOI221 and OAI221 (35), OAI21 and AOI21 (27) and small ANDs and ORs, plus 16 full
adders of a counter. A metal-only fix is much smaller than that: it inverts a status bit, adds a term to an
enable, or delays a signal by a cycle. So each spare group holds the cells for one or two such fixes, all in
one row, with the tie cell that holds their inputs:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - serves
   * - ``INVx2`` (LVT)
     - 2
     - an inverted bit or select
   * - ``NAND2xp5``, ``NOR2xp67`` (LVT)
     - 2 each
     - one more term in an enable or a clear
   * - ``AOI21xp5``, ``OAI21xp5`` (LVT)
     - 1 each
     - AND-OR and OR-AND terms
   * - ``AOI22xp5``, ``OAI22xp5`` (LVT)
     - 1 each
     - a two-way select
   * - ``BUFx2`` (LVT)
     - 1
     - a long wire or a new load
   * - ``SDFHx1`` (RVT)
     - 1
     - a one-cycle delay, the scan flop that the chains use
   * - ``TIELOx1`` (RVT)
     - 1
     - holds every input of the group low

A group is 13 cells with 4.48 um of row (1.21 um2). The gates are LVT because a fix lands on control paths,
and the arbiter's worst path has only 41 ps at SS. The flop is RVT like 9,004 of the partition's 11,672 flops.
A group leaks 85 nW at SS by the Liberty's default leakage (the LVT gates 81 nW of it), so the spares of the
subsystem leak about 30 uW at SS, against a design of 244 mW on the workload at TT. The power check reads the
spares with the rest of the netlist.

How many, and where. About 1% of a level's cells is the usual allowance. A regular grid over the logic rows gives
every point a group within reach, and three more groups stand by the registers of least setup slack in each
control unit that a late fix is likeliest to touch.

.. list-table::
   :header-rows: 1

   * - level
     - grid over the logic rows
     - control units with three more groups each
     - groups
     - cells
     - reach in the grid
   * - ``trc_capture``
     - 4 x 10 over x 48.06 to 115.94 um, y 2.16 to 201.69 um (regions 17.0 x 20.0 um)
     - detector (``u_front.u_detect``), run-length coder (``u_front.u_marks``), merge control (the phase
       totals, kept, total, slot, drop and time registers of ``u_front``), packer (``u_packer``), bank
       control (``u_bank_ctrl``)
     - 55
     - 715 (1.2% of 62,041)
     - 18.5 um
   * - ``laterite_trc``
     - 3 x 9 over the spine's rows, x 124.15 to 244.40 um, y 51.84 to 419.85 um (regions 40.1 x 40.9 um)
     - drain arbiter (``u_drain_arbiter``), register block (``u_axi_regs``)
     - 33
     - 429 (1.8% of 24,340)
     - 40.5 um

The reach is the Manhattan distance from the farthest point of a region to its group in the middle. Distance
costs more than the wire's own delay, because the old driver of the net that a fix taps must charge the new
wire at SS. On the partition's release 1.2 database, with placement estimates, a NAND2 term in front of
``u_front.s3_total[7]`` cost 17 ps at 1 um, 39 ps at 5 um, 70 ps at 10 um and 121 ps at 18.5 um, and an
inverter in front of ``u_front.u_marks.threshold[15]`` cost 7 ps at 5 um and 37 ps at 18.5 um. The tightest
control paths have about 40 ps (merge control, packer) at SS. So the grid serves fixes on paths with some
100 ps to spare, and each control unit's three extra groups stand at its registers of least slack after
placement, at least 10 um apart, where a fix has the least time to spend on wire. The spare stage picks those
registers from the placed database's own timing.

The spares serve fixes to logic that exists once: the control units and the top. A fix to logic that is
repeated for each of the 64 channels (the detector's or the run-length coder's per-channel state) needs 64
copies, and the partition's 55 flops and 110 NAND2 cannot serve it within reach. Such a fix needs a base-layer
change.

How they are left. Every input of a group, the flop's ``CLK``, ``D``, ``SI`` and ``SE`` included, is tied low
through the group's own ``TIELOx1``, and every output is left open. The cells and the tie nets are
``dont_touch``, so repair neither sizes nor buffers them, and once legalized they are fixed in place. A spare
flop adds no sink to the clock tree and sits on no scan chain. In shift mode its ``SE`` stays low, so it holds
whatever it powered up with, and nothing reads its ``QN``. Every spare is named ``spare_*``: groups are
``spare_grid_C_R`` and ``spare_UNIT_K``, cells ``GROUP_KIND_N`` and ``GROUP_tie``. Reports, the scan checks
and a later ``[frozen]`` except find them by that name.

The stage. ``spares.tcl`` of each level runs on the placed database, after the scan chains are stitched and before
the clock tree. It creates the groups at the regions' centres and by each control unit's least-slack registers,
legalizes, and fixes them. Legalizing spreads a group over three to five rows within about 4 um. ``make spare-report`` lists the spares of each final database by kind,
by region of the grid and by control unit, and fails where a region or a unit's 10 um zone lacks its kits, or
where a spare is not tied, not open or not fixed.

Using a spare. A fix cuts and rejoins metal only. The ECO first clears ``dont_touch`` on the cells it takes and
on their tie net, and sets it again on what stays spare. A gate's inputs are lifted off the tie net and joined
to the fix's nets, and its output drives the new load. A spare flop's ``CLK`` joins the clock leaf net of the
register that launches its ``D``, or the nearest leaf that no clock gate stops. Ten of the partition's spare
flops stand nearer a leaf behind a clock gate (the read-ahead entries, the glitch counters, the packer's
record gate), and a flop joined there would pass timing but sample only while that gate is open. Its ``D`` takes
the new logic, and, so that it can be scanned, its ``SI`` the ``QN`` of a
neighbouring chain flop and its ``QN`` the ``SI`` that followed, with ``SE`` on that neighbour's scan enable net.
The chain then has one more flop and one more inversion, and the scan-shift check is run again. ``SDFHx1`` has
no reset, like every scan flop of the kit: a flop that needs one takes the synchronous reset through a spare
NAND or NOR in front of ``D``.

Clock tree of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's partition read 59.1 ps of clock slew at SS, 0.9 ps under the 60 ps limit, at the input of the
buffer that hangs an SRAM on the register tree. That buffer stood halfway between the nearest leaf and the
SRAM, so it stretched the leaf's feed by up to 35 um. Register pins read 45.3 ps at worst and clock gates
47.1 ps.

A fix that hangs a spare flop on a leaf adds its pin and a wire of up to the reach. On release 1.1's database,
one ``SDFHx1`` clock pin placed 10, 19 and 30 um from the driver of a 55-pin leaf raised that leaf's worst slew
by 1.9, 3.7 and 6.6 ps at SS (placement estimates), and the same trial on release 1.2's fullest leaf gave 1.8,
3.6 and 6.8 ps. Two spare flops at the partition's reach of 18.5 um thus add about 7 ps. The tree is therefore
built to 50 ps at SS, which leaves 10 ps under the limit. That budget is for the leaves that spare flops join.
Pins inside the tree (buffer inputs) take no spare and are held only to the limit. The tree stage prints its
worst clock pin against the target and flags a miss, and the clock-slew check measures every clock pin of the
routed layout at every corner and mode.

Each SRAM now hangs on two buffers: a ``BUFx8`` beside the driver of its nearest leaf, fed from that driver's
input, and a ``BUFx12f`` beside the SRAM's pin. They stand at the depths of the leaf's driver and of the leaf,
so the SRAM's clock still arrives with the registers around it, the leaf's feed gains one pin and no wire, and
the SRAM's 25 fF pin is driven from close by. With a ``BUFx4`` first, its output read 55.6 ps at the second
buffer over 60 um at the tree stage.

Two more things set the tree. The builder places its root buffer amid the sinks, about 77 um from the clock pin
on the east edge, and that wire from the pin read 60.4 ps at SS in a trial. The root now moves a third of the way
toward the pin, so that it drives most of the wire itself. And the spares, fixed in place, made the builder
build around them: 11 levels and 250 ps of insertion against 7 levels and 200 ps without them. They are only
placed while it runs, and fixed again before anything is legalized.

The top keeps its margin. Its tree read 49.1 ps at SS in release 1.1; with the spares in place it is built to
48 ps, under the same limit of 60 ps.

Release 1.3: sticky status bits in metal
----------------------------------------

Release 1.3 adds ``LINE_LOST`` (instance ``STATUS`` bit 5) and ``STREAM_STALL`` (top ``STATUS`` bit 2), as the
specification gives them, to release 1.2's routed layouts of both levels. It uses the spare cells alone, so
every base layer, cell place, outline, pin and port budget stays release 1.2's. As in release 1.1, ``rtl/``
stays release 1.2's, and ``eco/sticky_status/`` holds the RTL and bench patches, the fix of each level and the
ECO's settings. The partition is one hardened block, so its four mirrored instances take the same fix.

What each fix is. The fixes are written against nets that the routed netlists already have, found by function
rather than by name. A register holds its RTL value on ``D`` and shows its complement on ``QN``, as every
``SDFHx1`` of the design does, so most terms are at hand in one polarity only and the gates below are chosen
for it. Names are the RTL's: ``write`` is ``req_valid & req_write`` of the instance's register block, ``read``
is ``req_valid & ~req_write & ~rst``, ``hit_status`` is the decode of word 3.

.. list-table:: Partition, group ``spare_bank_2`` (x 102.9 um, y 156.0 um)
   :header-rows: 1

   * - spare
     - output
     - function
   * - ``NOR2xp67``
     - ``status_write``
     - ``~(~write | ~hit_status)``, both taps at hand inverted
   * - ``NAND2xp5``
     - ``status_write_n``
     - ``~(status_write & req_strb[0])``
   * - ``NOR2xp67``
     - ``lost_clear``
     - ``~(status_write_n | ~req_wdata[5])``
   * - ``OAI21xp5``
     - ``lost_hold``
     - ``~((~line_lost | lost_clear) & ~line_drop_inc)``, the drop or the kept bit
   * - ``NAND2xp5``, ``INVx2``
     - ``D`` of the flop
     - ``~rst & lost_hold``
   * - ``SDFHx1``
     - ``QN`` = ``~line_lost``
     - the sticky bit
   * - ``AOI22xp5`` (A1 with A2, B1 with B2 joined)
     - ``lost_read``
     - ``~(~hit_status | ~line_lost)``
   * - ``AOI21xp5``, ``INVx2``
     - ``D`` of ``u_cfg_regs.rsp_rdata[5]``
     - the old ``D`` or ``read & lost_read``, the old ``D`` on the single input B

The flop and nine gates come from one group with its tie cell; the group's ``OAI22xp5`` and ``BUFx2`` stay
spare. Joined inputs stand only where there is slack to spare, because Liberty times one input switching at a
time.
``spare_bank_2`` is the group next to the register block's decode (the taps' centroid is 3.1 um away). Its
farthest tap is ``u_cfg_regs``' copy of ``req_wdata[5]`` at 42 um, the others lie within 22 um.

.. list-table:: Top, groups ``spare_registers_0`` (x 142.5, y 399.8), ``spare_grid_0_8`` (x 143.1, y 399.2) and
   ``spare_arbiter_2`` (x 145.7, y 369.7)
   :header-rows: 1

   * - group
     - spares
     - function
   * - ``spare_arbiter_2``
     - ``OAI21xp5``, ``NAND2xp5``, ``NOR2xp67``
     - ``stall_set = (fill[4] | fill[3] & fill[2]) & trace_valid & ~trace_ready``
   * - ``spare_arbiter_2``
     - ``SDFHx1``, ``INVx2``, ``AOI22xp5`` (B1 and B2 joined), ``NOR2xp67``
     - the sticky bit: ``D = rst_n_q & (stall_set | stream_stall & ~stall_clear)``
   * - ``spare_grid_0_8``
     - ``NAND2xp5``, 2 ``NOR2xp67``, ``NAND2xp5``
     - ``stall_clear_n``, the W1C decode of the register block's DECODE state (``state``, ``top_window``,
       ``write``, ``~rst``) with ``status_word``, ``strb[0]`` and ``wdata[2]``
   * - ``spare_grid_0_8``, ``spare_registers_0``, ``spare_arbiter_2``
     - one ``BUFx2`` each
     - ``trace_ready`` from its input buffer, delayed for hold on its way to the set
   * - ``spare_registers_0``
     - 2 ``NAND2xp5``, ``NOR2xp67``, ``AOI21xp5``, ``INVx2``
     - ``status_word`` from its two decode halves, ``~(DECODE & top_window & ~write & ~rst)`` from the
       register block's top-read select and ``~rst``, and the old ``D`` of ``u_axi_regs.answer_rdata[2]`` (on
       B) or that read of word 1 with ``stream_stall``

Fifteen gates do not fit one group: a group has two NAND2 and two NOR2, and the top's fix needs five of each.
The decode and the read lie by the register block, in ``spare_registers_0`` beside
``u_axi_regs.answer_rdata[2]``, and the clear's decode in ``spare_grid_0_8``, 0.7 um away. The set and the
sticky flop are taken in ``spare_arbiter_2``, 3 to 5 um from the FIFO's fill registers, because
``trace_ready`` is the late input. It enters the chip with an input budget of 280 ps and passes four hold
buffers (about 210 ps at SS) before the FIFO reads it, and the FIFO's own path from it to ``trace_valid`` has
8.6 ps of setup slack at SS. In the first layout of the fix the flop stood in ``spare_registers_0``, the set
travelled 30 um north through two more gates, and flat timing read -102.3 ps at SS from ``trace_ready`` to the
flop. With the flop beside the set, ``trace_ready`` passes three gates in one group. A tap on that hold chain loads the FIFO's own paths: tapped after the second hold buffer, the new path read
-3.1 ps at SS and the FIFO's path to ``trace_valid`` fell from +46.8 to -0.5 ps. So ``trace_ready`` is taken
from its strong input buffer, ahead of the hold chain, and passes three spare ``BUFx2`` (one in each group) for
the hold that the chain gave: flat timing then reads +122.2 ps of setup at SS and +20.6 ps of hold at FF, and
the FIFO's paths from ``trace_ready`` keep +38.6 ps. The flop's
``QN`` (with 500 ps to spare) and ``stall_clear_n`` (340 ps) make the 30 um between the groups.

Reach and slack. The plan's cost of distance (Spare cells) for a NAND2 term on a loaded net is 17 ps at 1 um,
39 ps at 5 um and about 120 ps at 18.5 um. The taps lie within 3 um of their groups except ``req_wdata[5]`` in
the partition (42 um from ``spare_bank_2``, 175.6 ps of setup slack through it at SS on release 1.2's
extraction), ``line_drop_inc``'s copy (about 2 um from its loads by the group, 128 ps), and at the top
``trace_valid`` (22 um from ``spare_arbiter_2``, 190 ps or more) and ``trace_ready``, which comes 30 um from
its input buffer on purpose (below). The setup slack at SS through the other taps is
35.7 ps (``read``), 57.5 ps (``u_cfg_regs.rsp_rdata[5]``'s ``D``), 64.8 ps (``rst``) and 69 ps or more for the
rest in the partition; at the top it is 86.5 ps or more (placement estimates). The read bit adds an AOI21 and an
inverter ahead of ``rsp_rdata[5]`` and ``answer_rdata[2]``, about 35 ps at SS. The partition's worst path
(+23.3 ps) and the top's path into the lockup latch (+0.5 ps without borrowing) do not pass through any tap.
Where a new load breaks setup or hold, the stage adds a spare ``BUFx2`` from the same group or moves the gate to
another group, never a new cell. ``line_drop_inc`` is taken from the buffered copy that feeds the line-drop counter (128 ps of slack
through it), not from the drop flop's own ``QN`` 42 um away, which has 42 ps.

The spare flop. ``SDFHx1`` has no reset, so each sticky bit resets through its ``D`` logic, as the RTL's
synchronous reset does. Its ``CLK`` joins the nearest leaf net of the level's core clock that no clock gate
stops: the leaf of ``u_cfg_regs.rsp_rdata[5]`` in the partition and of ``u_trace_fifo.fill[3]``, which
launches the set, at the top.
A leaf is taken only if it is driven by a clock buffer whose path to the root passes no ICG, and the stage
prints the leaf and its buffers up to the root; the clock-slew check measures the leaf in the routed layout. It joins a scan chain between two chain flops that both sit on its leaf: its ``SI`` takes the net that fed the
second flop's ``SI`` (with any hold buffer on it), its ``QN`` drives that ``SI``, and ``SE`` joins the scan
enable net of the first. No lockup latch is needed and shift hold is that of two flops on one leaf. The chain
grows by one flop and one inversion. The partition's flop joins chain i of all four instances, so top chain i
grows by four flops, and by five if the top's flop is on it too; the scan-shift check counts the inversions.
Chain lengths are reported before and after. The scan-port check and the spare report read the taken spares
from the fix files and check them as ordinary cells.

Layers and nets. Each changed net is routed anew, so the layers that the fix may change are those of the
changed nets' old wiring and the new wires. In the partition these reach M6, because the copy of
``req_wdata[5]`` and the buffered ``line_drop_inc`` run on M5 and M6, and they are the partition's own signal layers M1 to M6, with vias V1 to
V5. M7 to M9 and V6 to V8 are held. At the top every changed net lies on M1 to M5, so the fix may change M1 to
M5 and V1 to V4 and holds M6 to M9 with V5 to V8. The reserved M7 tracks over the partitions, the top's M6 and
M7 crossings and its power straps are thus untouched. Every other net's wiring is kept exactly.

.. list-table::
   :header-rows: 1

   * - level
     - new nets
     - tapped nets
     - moved load
     - tie nets
     - clock, scan enable, chain
     - nets rerouted
     - ceiling
   * - ``trc_capture``
     - 10
     - 7
     - 1
     - 1
     - 3
     - 22
     - 24
   * - ``laterite_trc``
     - 16
     - 14
     - 1
     - 3
     - 3
     - 37
     - 40

The ceilings leave two and three nets for a repair buffer. At the top all three went to the hold buffers of
``trace_ready`` (below), so the top reroutes 40 nets, at its ceiling; the partition reroutes 22. ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` are 0.

The stage. ``flow/eco/metal.tcl`` runs on a level's final database with the fix's Tcl, which
``flow/eco/spare_map.py`` writes from the fix file of the level (``eco/sticky_status/trc_capture.fix`` and
``laterite_trc.fix``). The script resolves every tap by function, exhaustively over the named registers and
with every other source random, and takes the tap nearest to the group where several nets qualify; a signal
that no net carries stops it. The stage clears ``dont_touch`` on the spares and tie nets that it takes, lifts
their inputs off the tie net and joins them to the fix's nets, sets ``dont_touch`` again on every spare left, and
fails if a taken spare keeps it or a left one lacks it. Routing follows the closing notes for a metal-only
change: a scratch copy of the layout makes every unchanged net special, with its wires as special wires, routes
the changed nets on the allowed layers, and their wiring is spliced into the final DEF. The spare flops, the
leaf and the chain are printed, and a timing report of the new paths at SS and FF follows.

Sign-off. ``signoff/trc_capture_eco.toml`` and ``signoff/laterite_trc_eco.toml`` include each level's locked
limits. Their ``[frozen]`` start is release 1.2's final layout of the level, with ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and the held layers, and no ``except``. The top ECO is timed with the ECO
partition's abstract and parasitics, and flat timing covers both levels on the ECO layouts. Each ECO netlist is
proved equal to its patched RTL. Both checks pair registers by name, and the fix's flops keep their spare names
(``spare_bank_2_sdfhx1_0`` for ``u_cfg_regs.line_lost``, ``spare_arbiter_2_sdfhx1_0`` for
``u_reset_ctrl.stream_stall``), so each check is given the map that the fix file states: sign-off reads the
patched synthesis with the two registers renamed to the spare flops (``synth_matched.v``), and our own check
reads the fixed netlist with the spare flops renamed to the registers. The names change nothing else, and a
wrong map fails both checks.

Release 1.4: SRAM clock gates
-----------------------------

Release 1.4 is a base-layer revision of both levels with release 1.3's function, outlines, pins and port
budgets. Its reason is the power of the workload run. In release 1.3 the subsystem drew 249.63 mW on the
locked bench's ``+test=workload`` at TT (run 013), and half of it went into SRAM clock pins that toggle in
every cycle while a bank is touched in one cycle of ten.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-split`` sorts every instance of a level's sign-off power report into one row. Clock edges draw
94% of the partition's power, and SRAM clock pins alone 59%. The figures below are run 013's (sign-off's
power report of the release 1.3 layouts, read by ``make power-split``).

.. list-table:: One partition, 51.17 mW
   :header-rows: 1

   * - row
     - cells
     - mW
   * - SRAMs of bank 0, of which clock pins
     - 4
     - 15.69, 15.16
   * - SRAMs of bank 1, of which clock pins
     - 4
     - 15.68, 15.16
   * - clock tree buffers, SRAM feed buffers and clock gates
     - 701
     - 6.48
   * - flop clock pins
     - 11,672
     - 11.50
   * - flop data
     - 11,672
     - 0.61
   * - logic of ``u_front``, ``u_packer``, ``u_bank_ctrl``, ``u_read_ahead``, the rest
     - 50,146
     - 0.52, 0.23, 0.05, 0.04, 0.03
   * - repair, hold and port buffers
     - 11,059
     - 0.33
   * - leakage, within the rows above (the eight SRAMs 1.03)
     -
     - 1.10

.. list-table:: Subsystem, 249.63 mW
   :header-rows: 1

   * - row
     - mW
   * - four partitions
     - 204.68
   * - sampler (fixed)
     - 18.00
   * - top clock tree and gates
     - 8.86
   * - trace FIFO flops (``u_trace_fifo``)
     - 5.80
   * - stations S0 and S1
     - 9.78
   * - drain return, arbiter, registers, timestamp, reset and the rest
     - 1.78
   * - top logic, repair, hold and port buffers
     - 0.71

SRAM activity
~~~~~~~~~~~~~

``make sram-activity`` binds a counter into each bank controller and runs the workload. The four SRAMs of a
bank share ``ce`` and ``we``, so one row stands for them. Every line written is read once.

.. list-table:: Cycles of the workload run (8,114 in all)
   :header-rows: 1

   * - instance
     - bank 0 written, read, idle
     - bank 1 written, read, idle
     - idle before the first access
     - after the last write
   * - ``u_capture_sw``
     - 440, 440, 7,234
     - 256, 256, 7,602
     - 2,050
     - 1,957 (184 reads)
   * - ``u_capture_se``
     - 344, 344, 7,426
     - 256, 256, 7,602
     - 2,072
     - 1,935 (88 reads)
   * - ``u_capture_nw``
     - 286, 286, 7,542
     - 256, 256, 7,602
     - 2,094
     - 1,913 (30 reads)
   * - ``u_capture_ne``
     - 256, 256, 7,602
     - 208, 208, 7,698
     - 2,116
     - 1,891 (208 reads)

The counts of ``u_capture_sw`` equal the duty of ``ce_in`` and ``we_in`` in sign-off's activity of run 013,
which takes that instance for every partition. A bank is accessed in 5% to 11% of the cycles, and a quarter
of the run passes before the first access.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - lever
     - estimate (subsystem, workload)
     - taken
   * - clock gate in front of each SRAM, enabled by the access
     - 112 mW, about 28 mW a partition
     - yes
   * - clock gates on the trace FIFO's entries, which have a write enable
     - 4.9 to 6.9 mW at the top
     - no, see below
   * - clock gates on the partition's output registers (``drn_data``, ``pop_data``)
     - 0.8 to 1.0 mW a partition, 3.2 to 4.0 mW for four
     - no
   * - smaller leaf buffers, larger leaves
     - at most 5.2 mW, and only by spending clock slew
     - no
   * - fewer hold buffers
     - at most 0.16 mW
     - no
   * - threshold-voltage swap
     - at most 0.31 mW of standard-cell leakage at TT
     - no

The estimates come from run 013's report, the kit's Liberty and the activity above. The SRAM gate saves
the fakeram's flat charge of 1.345 pJ per clock edge in the cycles without an access, and leaves each SRAM
about 0.4 mW. A real macro that draws little clock power with ``ce`` low would save less, so the saving is
the model's, as every SRAM figure of the project is.

The FIFO's entries are the next lever that a figure justifies. They are not taken in this release, because
twelve gated branches at the north end of the top change the top's clock tree, and the top's setup margin
without the borrowing latches was 0.5 ps in release 1.3. The partition's output registers would save 3% to 4% of
a gated partition's power for the same kind of change in its port timing, which the scan outputs already
bind. The other levers are not justified.

The SRAM clock gate
~~~~~~~~~~~~~~~~~~~

Each ``trc_sram_256x64`` clocks its macro through a ``trc_clock_gate`` of its own, so a partition has eight.
The enable is the macro's ``ce``, which is ``bank_write | bank_read`` of its bank, so the gate opens for
exactly the cycles in which the macro would act. ``ce`` stays on the macro as well.

One gate per SRAM rather than per bank, because the four SRAMs of a bank stand in one column 150 um tall.
A bank's gate would need a tree of its own along the column, with its own skew against the registers. A gate
beside each clock pin takes the place of the ``BUFx12f`` that drove the pin in release 1.3, so the SRAM's
clock still arrives with the registers around it. An idle ``ICGx8DC`` draws about 5 uW, so six more gates cost
about 30 uW.

.. list-table::
   :header-rows: 1

   * - item
     - design
   * - test enable
     - ``scan_en``, so the macros are clocked in every shift cycle, as in release 1.3
   * - cell and place
     - ``ICGx8DC`` (LVT, the tree's strength). The RTL's ``trc_clock_gate`` has an ``ICGx1``, which would
       drive the SRAM's 25 fF pin with over 300 ps of slew at SS, so the tree stage swaps each SRAM's gate to
       ``ICGx8DC`` and puts it 3 um from the SRAM's ``clk`` pin, in the first row beside it, found from the
       pin's position. The read-ahead's gates keep their own sizes.
   * - tree
     - the gate's ``CLK`` is taken off the clock net before the tree is built, and then hung on a ``BUFx8``
       beside the driver of the nearest register leaf, fed from that driver's input, as the SRAMs were
       hung in release 1.3
   * - enable timing
     - ``ce`` comes from the bank states, the packer's line flags and the read-ahead's credit through a few
       gates, and is timed as a clock-gating setup and hold check at ``ENA`` against the gate's ``CLK``, which
       arrives one gate delay (about 38 ps at SS) before the SRAM's pin. ``ENA``'s setup at SS is about 89 ps
       against the macro's 50 ps at ``ce_in``, so ``ce`` must arrive about 77 ps earlier than before. Run 013
       had +120 ps on ``ce_in`` at SS, and a first layout of release 1.4 had +116 ps at the worst ``ENA``
   * - ``rd_out`` with the clock stopped
     - holds the last line read, as it did in release 1.3 when ``ce`` was low

What reads ``rd_out``. The read-ahead buffer takes ``read_data`` only in the cycle after a read was issued
(``read_valid``), and ``read_sel`` picks the bank that was read. That cycle's edge passed the gate, because
the read set ``ce``. The drain return and the drain port read the read-ahead buffer, never the SRAMs. A
stalled drain with a full bank stops issuing reads (``read_credit`` is low), the bank's clock stops, and
``rd_out`` keeps a line that the buffer has already taken. A write and a read in one cycle go to different
banks, since a bank being written is never handed over, so each gate sees only its own access.

Resets. A reset clears the bank states, after which ``ce`` is low until a line arrives, so no edge passes
while a partition is idle in reset. The first access after a reset sets ``ce`` in that cycle like any other.
Lock loss resets the partitions through the top's reset controller; the clock keeps running and the gates
follow ``ce`` as before. The AXI reset alone does not reach the partitions.

Scan. In shift mode the gates pass every edge, because their test enable is ``scan_en``. When ``scan_en``
falls, each gate's latch takes the functional enable in the next low phase of the clock, so no partial pulse
reaches a macro, provided that ``scan_en`` meets the gate's setup and hold at ``SE``. No mode times that,
because both modes hold ``scan_en`` by case analysis, and the tester switches it only between shifts.

Checks. An assertion in ``trc_sram_256x64`` fails when an access finds no clock edge, or when an edge passes
without an access outside shift mode. It compares the edges with the same ``ce`` that opens the gate, so a
wrong ``ce`` or test enable at the bank controller that costs only power passes it and the bench. A monitor
beside the bench therefore counts every SRAM's edges on the workload and holds each slice's two banks to two
edges for every line that the instance drains (``make sram-gate-check``), and ``make sram-gate-mutants``
shows the gate's power-only mutants failing it. The scan-port and clock-gate checks take the new gates, and
``make equiv-release`` proves each level's netlist equal to release 1.3's RTL with the gate stated as the
only change.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is unchanged. Sign-off's drop runs at the workload's power, at which the SRAMs draw about 0.4 mW
each on average. The specification assumes 3 mW per SRAM for the drop, so each level is also judged with the
specification's 3 mW added to every SRAM: a second configuration of each level
(``signoff/trc_capture_drop.toml``, ``laterite_trc_drop.toml``) runs the power and drop checks alone, and the
top's counts each partition at that configuration's power, 49.1 mW. The partition's share stays 1% and the
top's 2%.

That average hides a bank fill: 256 lines in back-to-back cycles while the drain reads the other bank, so
all eight SRAMs of a partition can be accessed in every cycle for 181 ns, far longer than the grid's time
constants. An SRAM accessed in every cycle draws 2 x 1.345 pJ x 1.41 GHz + 0.13 mW = 3.92 mW, more than the
specification's 3 mW. With 3.92 mW added to every SRAM's workload power (56.5 mW a partition, which counts the
gated average twice), the top read 2.09% on VDD, over its 2% share, at ``u_capture_se`` (run 014). Release
1.3's partitions drew 51.2 mW on the workload and its top read 1.90%. The grid was designed for the
specification's figure, and that case stays open.

Layout
~~~~~~

The floorplan keeps release 1.1's outline. Until release 1.3 the core was sized from the cells at 62%; the
die's width is now fixed at 118.098 um, and the utilization is what the cells make of it (61.7%).

Release 1.3's partition tree had 651 buffers, 8 levels and 212 ps of insertion at SS. The same scripts on the
folded netlist built 950 buffers in 10 levels and 251 to 263 ps without the SRAM gates, and 997 to 1,069 with
them, 13 levels and up to 300 ps, depending on placement. The placer spreads each read-ahead line's 256 flops
over the whole height beside the SRAM rows, while the line's clock gate stays at the north edge, so each gated
branch runs 200 um and the builder pads every other branch to match. Three changes were tried on it:

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - outcome
   * - read-ahead flops kept in a region by the drain pins
     - 636 to 704 buffers, 8 levels
     - global routing overflowed on 30% of the die, around the SRAMs' pin edges
   * - each clock gate moved to the centre of its registers
     - 709 buffers on one placement, 1,069 on another (1,030 without the move)
     - no steady gain, so not kept
   * - the builder's skew bound raised from 25 to 46 ps, as its report proposed
     - 710 buffers, 9 levels, 226 to 241 ps
     - port registers spread to 13 ps from their mean and hold at FF in the abstract fell to -0.1 ps

None is kept. The tree of release 1.4 has 1,030 buffers in 12 levels and 274 to 287 ps at SS (tree stage of
run 014), and its buffers draw 7.6 mW a partition on the workload, 1.5 mW more than release 1.3's. The longer insertion reaches the top through the
scan outputs, which the top times in the functional mode with 300 ps of output delay after its own buffer, and
a layout with the partition's 250 ps budget missed that by 18 ps at SS. The partition's flow therefore repairs
the scan outputs to 400 ps of output delay. That is a target of the flow, not a budget: sign-off still holds
the partition to 250 ps.

Targets
~~~~~~~

The power targets are goals on sign-off's ``power_mw`` in each level's configuration: at most 36 mW a
partition and 190 mW for the subsystem. Every other target is release 1.3's: partition setup at least +20 ps
at SS, top setup at least 0 with and without the borrowing latches, hold at least +7 ps at FF in both modes,
clock slew within 60 ps, the drop shares, SLVT at most 32%, latency 3 cycles, 1,000 lines a kilocycle,
coverage of 90% and the mutant draw.

Release 1.6: flat timing of the inputs
--------------------------------------

Release 1.6 lays the top out again on release 1.5's partition, outline, pins and budgets, so that the flat
timing of both levels meets setup at SS (review row F6). Two changes in the top's flow carry it:

* Each retiming latch at ``scan_in`` gets a fourth RVT clock buffer of its own, which clocks it about 97 ps
  after the top registers' mean at SS instead of 75. The latch is open while the clock is high, so
  ``scan_in``'s functional budget then ends about 20 ps before the latch closes in the flat session. The
  latches stay under sign-off's ``[[timing.offset]]``, and hold into them is timed in both modes as before.
* A stage ``vt_swap`` between the router's ECO and fill gives the SLVT flavour of their master to the cells on
  the setup paths at SS from ``trace_ready``, ``sync_in``, ``rst_n`` and ``div_phase`` that have less than
  20 ps in the top's view, the same margin as the repair on global routes. The three flavours of an ASAP7 cell
  share outline and pins, so no wire moves. The HB hold buffers keep their flavour, a swap that takes a hold
  path through its cell under the 10 ps hold margin at FF goes back, and the stage fails if the worst hold at
  FF falls.

The targets are release 1.5's, and the flat timing of both levels is held to no negative slack in both modes
at SS, TT and FF.
