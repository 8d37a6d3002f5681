Laterite-TRC integration notes
==============================

Laterite-TRC samples 256 asynchronous probe nets and sends 256-bit trace lines to the chip's trace memory
controller. The chip carries eight of them. Each one is a hard block (``laterite_trc``) of 368.6 x 420.1 um,
built around a vertical spine 132 um wide. The sampler macro (cell ``trc_sampler``, instance ``u_sampler``) sits
at the south end of the spine, and four capture partitions (``trc_capture``) stand in two columns beside it. The
west column holds ``u_capture_sw`` (south) and ``u_capture_nw`` (north) in R0, and the east column holds
``u_capture_se`` and ``u_capture_ne`` mirrored (MY), so every partition has its pins on the spine. The probe nets
and ``pll_ref`` enter on the south edge right under the sampler. Every other port is on the north edge.

The ports, registers and behaviour are specified in the interface (Laterite-TRC interface), and the floorplan and
budgets are derived in the plan (Laterite-TRC plan). The main figures at hand-off are these.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - outline
     - 368.6 x 420.1 um (154,835 um2), partition 118.1 x 204.1 um
     - 008
   * - setup at SS (``core_clk``, 709 ps)
     - top +20.5 ps without the borrowing scan latches (sign-off reads 0.0 ps with them), partition +33.9 ps
     - 008
   * - hold
     - top +3.8 ps (shift mode, FF, on a ``D`` pin that shift does not use), partition +12.4 ps (FF)
     - 008
   * - flat timing of both levels
     - setup +21.5 ps at SS without borrowing latches, hold +9.4 ps at FF
     - 009
   * - power on the bench workload
     - 244.4 mW in all, 50.0 mW a partition, 18.0 mW for the sampler
     - 008
   * - static drop
     - VDD 1.86%, VSS 1.75%, VDDA 1.82% (12.7 mV) at the top, 0.66% inside a partition
     - 008
   * - sample and sync latency
     - 3 core cycles in all four instances
     - measured report of run 010

Release 1.1
-----------

Release 1.1 adds the top register ``DRAIN_MASK`` at 0x030 (reset 0xF), whose bit k enables the drain of
instance k (Laterite-TRC interface, Register map and Drain and trace stream). With every bit at 1 the block
behaves exactly as release 1.0. The change was made on release 1.0's routed top: the outline, the pins, the
partitions, the power grid and the placement of every other cell are unchanged, so the abstract and the pin
list are the same as release 1.0's. ``make eco-handoff HANDOFF_RUN=NNN`` writes the release 1.1 views into
``build/handoff_eco/`` with their manifest, loads them against the ECO's sign-off, and compares their LEF pins
with release 1.0's, shape by shape. The partition views are release 1.0's.

Release 1.2
-----------

Release 1.2 is the base-layer revision for tape-out. It has release 1.1's function, now built from the RTL,
and both levels were laid out again with spare cells for metal-only fixes (Laterite-TRC plan, Release 1.2).
The outlines, the pins and the port budgets are release 1.1's: sign-off's ``[frozen]`` check holds ports,
pins, pin order and outline of each level against release 1.1's layout, and ``make handoff-pins`` compares
the hand-off LEFs with release 1.1's, shape by shape. The per-instance budgets below therefore stand. ``make
handoff HANDOFF_RUN=NNN`` writes the views into ``build/handoff/`` as before.

The spare cells are named ``spare_*``. They sit on no clock tree and no scan chain, with every input tied low
and every output open, so the views, the scan chain lengths and the functional models do not see them. A
metal-only fix that uses one changes the netlist, the SPEF and the timing views of its level, and the chip
takes those views again.

Release 1.3
-----------

Release 1.3 adds two sticky status bits, ``LINE_LOST`` (instance ``STATUS`` bit 5) and ``STREAM_STALL`` (top
``STATUS`` bit 2), both write-1-to-clear (Laterite-TRC interface, Register map). It is a metal-only change of
release 1.2 in both levels: the base layers, every cell's place, the outlines, the pins and the port budgets are
release 1.2's, and the fix uses spare cells (Laterite-TRC plan, Release 1.3). The partition is one hardened
block, so all four instances have the bit. ``make eco-handoff HANDOFF_RUN=NNN`` writes the views of both levels
into ``build/handoff_eco/``, loads them against the ECO's sign-off, and compares both LEFs' pins with release
1.2's, shape by shape. The chip takes the netlists, SPEF, Liberty views and GDS of both levels again. The LEFs
do not change.

Two spare flops join scan chain 4, one in each partition and one at the top, so chain 4 grows by five flops and
five inversions to 7,145, and the other seven chains stay at 7,140 (1,304 in the top segment and 1,459 in each
partition, 1,305 and 1,460 on chain 4). The partition's flop was taken from ``spare_bank_2`` and the top's from
``spare_arbiter_2``; their names stay ``spare_bank_2_sdfhx1_0`` and ``spare_arbiter_2_sdfhx1_0``, and they hold
``u_cfg_regs.line_lost`` and ``u_reset_ctrl.stream_stall`` of the patched RTL. The spares left are tied and
open as before.

Release 1.4
-----------

Release 1.4 is a base-layer revision of both levels with release 1.3's function, now in the RTL, and a clock
gate in front of each SRAM (Laterite-TRC plan, Release 1.4). The outlines, pins, pin order, ports and port
budgets are release 1.3's, and ``make handoff-pins`` compares both LEFs with release 1.3's in ``releases/``,
shape by shape. The chip takes every view again: GDS, netlists, SPEF, Liberty and SDC of both levels, and the
flat timing. The LEFs do not change.

The power figures for the chip's grid change. On the workload, a partition now draws 25.1 mW in place of
51.2 mW, and the subsystem 145.3 mW in place of 249.6 mW (run 014). That average is not the current to plan a
grid for. A bank fill accesses all eight SRAMs of a partition in every cycle for 256 cycles while the drain
reads the other bank, and each SRAM then draws 3.92 mW, as it did in every cycle before. Our drop analysis
counts every SRAM at the specification's 3 mW on top of its workload power (49.1 mW a partition), and the top
reads within its 2% share there. With 3.92 mW on top (56.5 mW a partition) the top read 2.09% on VDD, so the
chip should plan its grid for about 56 mW a partition and take the top's drop as that figure's.

The partition's clock insertion grew, from 228 ps to 280 ps at SS (run 014), because its tree has 1,030 buffers
in place of 651. The top's tree takes that off the partitions' branch, as before, and the views carry it. The
scan chains are unchanged in length (1,304 or 1,305 flops in the top segment, 1,459 or 1,460 in each
partition).

Release 1.5
-----------

Release 1.5 lays both levels out again with three mends in the partition's packer, every functional port
budget held from the chip's edge as well as from the mean arrival (see Port budgets), and the top's M7 straps
on our own tracks, a full M7 spacing clear of the reserved ones (see Routing). The outlines, signal pins, pin
order, ports and budget values are release 1.3's. ``make handoff-pins`` finds the partition's LEF equal to
release 1.3's shape by shape, and the top's different in 18 M8 supply shapes west and east of the sampler, each
of which holds release 1.3's shape whole: nine VDD straps end at x = 116.971 um in place of 116.955 um, and nine
VSS straps start at x = 251.416 um in place of 254.053 um (run 015). The chip takes every view again.

On the workload a partition draws 22.6 mW and the subsystem 135.0 mW (run 015b). Counted as in Release 1.4,
with 3.92 mW added to each of a partition's eight SRAMs, a partition comes to about 54 mW, so release 1.4's plan
of about 56 mW a partition covers it. The top's drop was not run again at that figure.

Release 1.6
-----------

Release 1.6 lays the top out again on release 1.5's partition, whose layout and views do not change, so that
the flat timing of both levels meets setup (plan, Release 1.6). The top's outline, signal pins, pin order,
ports and budget values are release 1.5's, its floorplan and power grid come from release 1.5's scripts, and
sign-off's ``frozen`` check holds the first four to release 1.3's. Inside the top, each retiming latch at ``scan_in`` is clocked one buffer later (about
97 ps after the top registers' mean at SS), and a few cells behind ``trace_ready`` and the chip controls are
SLVT. Of the hand-off of release 1.6 only the LEFs were written (run 016): the partition's equals release 1.3's, and
the top's differs from release 1.3's in the same 18 M8 supply shapes as release 1.5's, at the same
coordinates. The other views were not made.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/``. A manifest there lists each file with the commit, the
run and the corner or mode it comes from. ``make handoff-load`` times the top from the views alone (see Checks on
the views).

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - ``laterite_trc``, ``trc_capture``
     - the top's GDS has the four partitions merged in, and the sampler is left as a black box
   * - LEF abstract
     - ``laterite_trc``, ``trc_capture``
     - pins where the floorplan placed them, M1 to M7 obstructed over the sampler and its halo, reserved M7
       tracks free elsewhere (see Routing)
   * - Liberty
     - ``laterite_trc``, ``trc_capture``
     - functional mode at SS, TT and FF (``lib/LEVEL_CORNER.lib``) and shift mode at SS and FF
       (``lib/LEVEL_shift_CORNER.lib``), each corner written in a session of its own, without driving cells
   * - netlist
     - each level, and the flat netlist of both levels
     - final netlists after layout, with the scan chains stitched
   * - SPEF
     - each level, and the flat design
     - one extraction serves SS, TT and FF, as in sign-off; the flat file times like the top's SPEF read with the
       partition's under each instance (``make handoff`` checks that)
   * - SDC
     - each level, ``func`` and ``shift``
     - written out by the timer after the clock tree
   * - sampler LEF, Liberty (SS, TT, FF) and Verilog stub
     - ``trc_sampler``
     - in ``macros/trc_sampler/``, written from the data sheet, estimates only

The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C (not 25 C).

The committed constraints call procedures of the sign-off installation to find the mean clock arrival, so they
are not handed off. The SDC in the hand-off is the one the timer writes after the clock tree, and it needs no
file of the sign-off installation.

The sampler is a black box to us, defined by its LEF. Its cell is named ``trc_sampler`` in the top's GDS and
netlists, so the mixed-signal team's GDS of that cell can be merged in its place.

The top's functional models carry its pins and their capacitance but no timing arcs. ``core_clk`` and
``axi_clk`` start inside the block at the sampler's PLL output, so no port clocks the top's registers, and the
functional budgets at the ports are given by the SDC (see Port budgets). In the shift mode ``scan_clk`` enters at
its own port, and the shift models carry setup and hold at the inputs and clock-to-output at the outputs, all
against ``scan_clk``. The chip can time its scan chains through the subsystem from the shift models alone.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - placement
   * - ``probe[255:0]``, ``pll_ref``
     - south
     - M5
     - each on the die edge right under its sampler pin, with that pin's width, nine M5 tracks (0.432 um) apart
   * - AXI, trace, chip controls, scan
     - north
     - M3
     - in four bands from west to east in the order AXI, trace, chip controls (``sync_in``, ``rst_n``,
       ``div_phase``) and scan (``scan_*``, ``test_mode``), within the spine less its 6 um halo on each side

The sampler stands 0.54 um above the south edge, and each probe and ``pll_ref`` port reaches its sampler pin by a
straight 0.3 um M5 wire. In the sampler's pin order ``pll_ref`` lies between ``probe[127]`` and ``probe[128]``,
with a free slot on each side.

Checks on the views
~~~~~~~~~~~~~~~~~~~

Before it writes the manifest, ``make handoff`` checks that the top's GDS holds the four partitions, that the
top's abstract keeps to the floorplan's rules and that the flat SPEF times like the split one.

``make handoff-load`` then times the top in a fresh session for each mode and corner below. A session reads only
hand-off views: the platform's cells, the top's netlist and SPEF, the top's SDC of that mode, and the partition's
and the sampler's models of that corner. Its worst setup and hold slack must lie within 1 ps of sign-off's figures
for the same mode and corner. The same session reads the top's own model of the mode and corner, which must have
a pin for every port of the netlist. ``make -k handoff-load`` runs every check even after one has failed.

.. list-table::
   :header-rows: 1

   * - mode
     - corners
     - partition model read
     - top model checked
   * - func
     - SS, TT, FF
     - ``lib/trc_capture_CORNER.lib``
     - ``lib/laterite_trc_CORNER.lib``, pins only
   * - shift
     - SS, FF
     - ``lib/trc_capture_shift_CORNER.lib``
     - ``lib/laterite_trc_shift_CORNER.lib``, with setup and hold at every ``scan_in`` and an arc to every
       ``scan_out``, all from ``scan_clk``

The hand-off SDC of each mode was written at SS, so its budgets count from the register nearest the mean clock
arrival at SS, with the sampler pin's offset from that register at SS added where the chip's edge is stricter. That
offset is the largest at SS, so the delays are no looser than the chip's edge at TT and FF. Sign-off picks that
register again at each corner, so at TT and FF the budgets can differ slightly from sign-off's, and the load checks
there include that difference.

The load check names every driver that has no parasitics in the top's SPEF, and fails if any of them has a
load. Four input ports have none: ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``. Registers are 32-bit words, so
no logic reads the byte address bits below the word (Laterite-TRC interface, Register map), and their nets have
no wire to extract.

The sessions that write the timing models read the constraints with ``set_driving_cell`` ignored, so that no
driver is counted into the models. The slack that these sessions log is therefore not sign-off's. At FF the
top's worst hold in its model session is at an AXI input (``axi_wstrb[0]``), which arrives earlier without its
driver, while sign-off's worst is a path between two of the top's registers. The load check reads the hand-off
SDC with its drivers, as sign-off does.

The views of another top database, such as an ECO's, are made by naming its folders and its sign-off report.
Every view of the top then comes from that build, and the partition's from ``HANDOFF_CAP_DIR``.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``HANDOFF``
     - ``build/handoff``
     - output folder
   * - ``HANDOFF_TOP_DIR``
     - ``build/laterite_trc``
     - the top's ``final.odb``, ``final.def`` and ``final.gds``
   * - ``HANDOFF_CAP_DIR``
     - ``build/trc_capture``
     - the partition's final layout and its flow's LEF
   * - ``HANDOFF_SIGNOFF``
     - ``build/signoff/laterite_trc/report.json``
     - the top's sign-off figures that ``make handoff-load`` compares with
   * - ``HANDOFF_RUN``
     - none
     - the run named in the manifest

An ECO of the top must keep the pins of release 1.0. ``make check-lef-pins LEF_PINS_REF=A.lef LEF_PINS_NEW=B.lef``
compares the PIN sections of two abstracts (names, directions, uses and every port shape with its layer) and
fails on any difference, printing each one. A renamed pin, a moved rectangle and a rectangle on another layer are
reported as such, and ``make test-lef-pins-check`` shows each of these failing.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``core_clk``
     - sampler output ``pll_clk``, locked to ``pll_ref``, through the clock mux
     - 709 ps
     - func
   * - ``axi_clk``
     - ``core_clk`` through a clock gate that passes alternate pulses
     - 1418 ps
     - func
   * - ``scan_clk``
     - port ``scan_clk`` through the clock mux when ``test_mode`` is 1
     - 5 ns (200 MHz)
     - shift

``pll_ref`` runs at the core rate (709 ps) and goes straight to the sampler, which has no timing arc from it. The
PLL locks our sampler's ``clk`` pin to it, so the chip's edge is that pin's arrival of ``core_clk``. Our tree
clocks the pin one buffer after the S0 registers, a few tens of ps after the mean arrival of our registers. Every
functional port budget holds from the sampler's pin, and from the mean arrival of ``core_clk`` (or ``axi_clk``)
at our registers as well, whichever is stricter on each side (see Port budgets).

The chip drives ``div_phase`` from its own AXI divider. It must be high in the core cycle before each of the
chip's AXI rising edges, and it arrives within 280 ps of the core edge like the other chip controls. A register samples it, and the gate then passes the next core pulse, so our ``axi_clk`` rises at edge
n+1 when ``div_phase`` was 1 at edge n. Our AXI edges therefore fall on the chip's from the first cycle, and no
sync or reset realigns them. ``axi_clk`` is high for one core half period in each 1418 ps period.

The gate is never enabled on two successive core edges, so ``axi_clk`` never has a period shorter than 1418 ps,
even when ``div_phase`` is held at 1 or the PLL runs slow while unlocked. When the synchronized lock falls, the
gate lets one more AXI edge through so that the AXI outputs go low, and then stops ``axi_clk`` until lock returns.

Every AXI input goes first to a register and every AXI output comes from one, because a path from an AXI input
to an output would have 1418 - 700 - 700 - 21 = -3 ps.

Sync
----

``sync_in`` is a one-cycle pulse on ``core_clk``, with the same 0 to 280 ps input budget as the other chip
controls. The north input register samples it. A pulse sampled at core edge n marks the sample launched by the
sampler at edge n as cycle 0 of a new epoch. The mark reaches every instance as ``smp_sync`` together with that
sample, and the 64-bit timestamp base reads 0 in that sample's cycle. Subsystems that sample the pulse at the same
core edge therefore share their cycle 0.

A sync during capture restarts the local time at 0. Records of earlier cycles still in the pipeline keep their old
cycle values, the next record is preceded by a time record with the sync flag, and no counter is cleared.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` low (core_clk, 0 to 280 ps)
     - 16 core cycles
     - the stations, every capture instance (configuration to reset values, counters, banks empty,
       pipelines), the timestamp base, the drain arbiter, the output FIFO, ``DRAIN_LINES``, ``LOCK_LOST``, and
       the AXI clock gate's stop state
     - the AXI handshake state
   * - ``axi_aresetn`` low (axi_clk, 0 to 700 ps)
     - 16 AXI cycles
     - the AXI handshake state, outstanding transfers and their tags
     - capture, drain and every register
   * - PLL lock low (inside, from the sampler)
     - 3 core cycles to be seen
     - as ``rst_n``, except ``LOCK_LOST``, which is set
     - ``LOCK_LOST``, the AXI handshake state

Both resets are synchronous and active low. ``rst_n`` passes the north input register, and the core side is then
held in reset while that register or the synchronized lock is low, and for 16 core cycles after both are high
again. Each instance receives the reset as ``rst`` (active high) from its S1 station. ``rst_n`` should be asserted
at power-up, since it also starts the AXI clock gate from a known state. ``pll_lock`` passes a two-stage
synchronizer, and ``LOCK_LOST`` in the top ``STATUS`` register is cleared only by ``rst_n`` or by writing 1 to it.

While the core side is in reset every AXI READY output is 0, a transfer already forwarded is answered with
SLVERR, ``trace_valid`` is 0 and lines not yet transferred are lost. While ``axi_aresetn`` is low every AXI READY
and VALID output is 0. ``axi_aresetn`` is not seen while ``axi_clk`` is stopped.

Port budgets
------------

Functional delays are in ps from the chip's edge, the arrival of ``core_clk`` at the sampler's ``clk`` pin, and
also hold from the reference clock's mean arrival at our registers. The SDC sets each side from the stricter of
the two: an input's maximum and an output's minimum from the sampler's pin, which is the later, and an input's
minimum and an output's maximum from the mean. Shift delays count from the mean arrival of ``scan_clk``, except
``scan_in``.

.. list-table::
   :header-rows: 1

   * - port group
     - mode
     - input (min, max)
     - output (min, max)
     - reference clock
   * - AXI (``axi_*``)
     - func
     - 0, 700
     - 0, 700
     - ``axi_clk``
   * - ``trace_ready``
     - func
     - 0, 280
     -
     - ``core_clk``
   * - ``trace_valid``, ``trace_data``, ``trace_instance``, ``trace_last``
     - func
     -
     - 0, 300
     - ``core_clk``
   * - ``sync_in``, ``rst_n``, ``div_phase``
     - func
     - 0, 280
     -
     - ``core_clk``
   * - ``scan_in``, ``scan_out`` (idle)
     - func
     - 0, 280
     - 0, 300
     - ``core_clk``
   * - ``scan_in``
     - shift
     - 0, 2500
     -
     - ``scan_clk`` at the port
   * - ``scan_out`` and every other data port
     - shift
     - 0, 2000
     - 0, 2000
     - ``scan_clk``
   * - ``test_mode``, ``scan_en``
     - func, shift
     - held at 0 in func and at 1 in shift
     -
     -
   * - ``probe``, ``pll_ref``
     - func
     - none, asynchronous to the sampler
     -
     -

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Clock uncertainty is 21 ps for
setup and 8 ps for hold, and on-chip variation is a 5% derate each way on cells and nets.

In the shift mode no PLL deskews ``scan_clk``, so hold at ``scan_in`` is taken against the clock at the port,
with the tree's real insertion delay. The 2500 ps maximum there is the 2000 ps budget plus room for up to 500 ps
of insertion, so setup is no easier than 2000 ps from the mean arrival.

Capture partition budgets
-------------------------

The four partitions were signed off with the same port budgets, and we list them per instance because each
instance has its own wires to its S1 station. Beside each budget, the worst setup and hold slack across that
boundary is given at SS and FF.

.. list-table::
   :header-rows: 1

   * - instance
     - index
     - place
     - sample bits
     - register window
   * - ``u_capture_sw``
     - 0
     - west, south, R0
     - 511 to 0
     - 0x1000
   * - ``u_capture_se``
     - 1
     - east, south, MY
     - 1023 to 512
     - 0x2000
   * - ``u_capture_nw``
     - 2
     - west, north, R0
     - 1535 to 1024
     - 0x3000
   * - ``u_capture_ne``
     - 3
     - east, north, MY
     - 2047 to 1536
     - 0x4000

The groups are ``smp_`` (``smp_data``, ``smp_sync``), ``cfg_`` (``cfg_req_*`` in, ``cfg_rsp_*`` out), ``drn_``
(``drn_req`` in, ``drn_valid``, ``drn_data``, ``drn_last`` and ``drn_avail`` out), ``rst`` and scan
(``scan_in``, ``scan_out``). Functional budgets count from the mean arrival of ``core_clk``, shift budgets from the
mean arrival of ``scan_clk``, and both are in ps. ``scan_en`` and ``test_mode`` are held by case analysis in each
mode. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

.. list-table:: ``u_capture_sw``, functional mode (ps)
   :header-rows: 1

   * - port group
     - input budget
     - output budget
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``smp_``
     - 30, 250
     - 
     - 218.4
     - 164.8
     - 457.6
     - 63.7
   * - ``cfg_``
     - 30, 250
     - 0, 250
     - 211.1
     - 94.8
     - 431.4
     - 49.1
   * - ``drn_``
     - 30, 250
     - 0, 250
     - 159.7
     - 141.5
     - 411.0
     - 69.4
   * - ``rst``
     - 30, 250
     - 
     - 225.5
     - 300.0
     - 473.8
     - 130.6
   * - scan
     - 30, 250
     - 0, 250
     - 48.5
     - 139.6
     - 101.8
     - 72.7

.. list-table:: ``u_capture_se``, functional mode (ps)
   :header-rows: 1

   * - port group
     - input budget
     - output budget
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``smp_``
     - 30, 250
     - 
     - 229.0
     - 160.8
     - 464.0
     - 60.5
   * - ``cfg_``
     - 30, 250
     - 0, 250
     - 213.6
     - 147.2
     - 418.0
     - 51.3
   * - ``drn_``
     - 30, 250
     - 0, 250
     - 161.2
     - 126.3
     - 401.1
     - 61.9
   * - ``rst``
     - 30, 250
     - 
     - 283.9
     - 242.1
     - 499.6
     - 105.1
   * - scan
     - 30, 250
     - 0, 250
     - none
     - 229.8
     - 28.8
     - 120.8

.. list-table:: ``u_capture_nw``, functional mode (ps)
   :header-rows: 1

   * - port group
     - input budget
     - output budget
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``smp_``
     - 30, 250
     - 
     - 173.5
     - 181.7
     - 451.0
     - 66.2
   * - ``cfg_``
     - 30, 250
     - 0, 250
     - 279.0
     - 82.3
     - 506.8
     - 36.7
   * - ``drn_``
     - 30, 250
     - 0, 250
     - 208.8
     - 134.1
     - 465.5
     - 61.3
   * - ``rst``
     - 30, 250
     - 
     - 306.7
     - 216.9
     - 516.5
     - 88.7
   * - scan
     - 30, 250
     - 0, 250
     - 47.7
     - 141.6
     - 117.8
     - 69.5

.. list-table:: ``u_capture_ne``, functional mode (ps)
   :header-rows: 1

   * - port group
     - input budget
     - output budget
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``smp_``
     - 30, 250
     - 
     - 176.8
     - 180.3
     - 447.9
     - 69.9
   * - ``cfg_``
     - 30, 250
     - 0, 250
     - 299.5
     - 103.7
     - 506.3
     - 47.3
   * - ``drn_``
     - 30, 250
     - 0, 250
     - 190.8
     - 118.1
     - 457.4
     - 58.6
   * - ``rst``
     - 30, 250
     - 
     - 311.0
     - 213.3
     - 521.1
     - 84.4
   * - scan
     - 30, 250
     - 0, 250
     - 21.5
     - 99.1
     - 182.5
     - 46.9

The slack figures are the flat timing of both levels with extracted parasitics in run 009. The scan group's setup at
SS leaves out the ends at borrowing lockup latches, and at ``u_capture_se`` every scan end at SS is one. In the
shift mode every group of every instance is budgeted 0 to 2000 ps each way, and the flat timing there reads at
least 1,949 ps of setup and 36.7 ps of hold across every boundary.

.. list-table:: Worst path across each boundary (run 009)
   :header-rows: 1

   * - instance
     - worst setup, SS
     - worst hold, FF
   * - ``u_capture_sw``
     - 48.5 ps, ``smp_data_q[457]`` to ``scan_lockup_3_1/D``
     - 49.1 ps, ``cfg_rsp_rdata[16]`` to ``u_station_s1_sw.cfg_rsp_rdata_s1[16]/D``
   * - ``u_capture_se``
     - 161.2 ps, ``drn_data[220]`` to ``u_station_s1_se.drn_data_out[220]/D``
     - 51.3 ps, ``u_station_s1_se.cfg_req_wdata[10]`` to ``cfg_wdata_q[10]/D``
   * - ``u_capture_nw``
     - 47.7 ps, ``smp_data_q[457]`` to ``scan_lockup_3_3/D``
     - 36.7 ps, ``cfg_rsp_rdata[30]`` to ``u_station_s1_nw.cfg_rsp_rdata_s1[30]/D``
   * - ``u_capture_ne``
     - 21.5 ps, ``u_front.u_marks.count[2][10]`` to ``scan_out[0]``
     - 46.9 ps, ``u_read_ahead.g_entry[6].data[223]`` to ``scan_out[7]``

One abstract serves all four: the mirrored instances (``se``, ``ne``) and the far pair (``nw``, ``ne``) time in
the same range as ``sw``. The worst setup paths leave through a partition's ``scan_out`` pin, which in the
functional mode carries a chain's last flop into a lockup latch or to the top's ``scan_out`` port.

In the functional mode the paths from the top's lockup latches into the partitions' ``scan_in`` pins are false,
because ``scan_en`` is 0 and the flops behind those pins take D. The shift mode times the same paths on
``scan_clk``.

Power
-----

.. list-table::
   :header-rows: 1

   * - supply
     - feed
     - static drop budget
     - measured
   * - VDD and VSS (0.7 V)
     - bump array over the outline, M9 and M8 straps down to the partitions' M6 pins and the top's rails
     - 3% (21 mV), of which 2% (14 mV) in the top and 1% (7 mV) inside a partition
     - top 1.86% (VDD) and 1.75% (VSS), partition 0.66%, run 008
   * - VDDA (0.7 V)
     - four dedicated bumps, its own M9 straps and the sampler's M8 grid
     - 2% (14 mV) at the sampler's pins
     - 1.82% (12.7 mV), run 008

The bumps are assumed at a 40 um pitch, centred on the outline. That gives 9 columns by 10 rows, with VDD and VSS
in a checkerboard (42 VDD and 44 VSS). VDDA takes the two lowest rows of the two columns over the sampler's west
and east thirds (bump centres at x = 144.3 and 224.3 um), and the bump between them in the lowest row is VSS,
as the sampler's return. VDDA must stay separate from VDD in the chip's grid.

On M9 a VDD and VSS pair of 2 um straps stands under every bump column and halfway between columns, and a
1.6 um pair fills each 10 um between them. M8 alternates VDD and VSS every 3 um.

Our analysis feeds each supply at points on the M9 straps under the bumps (4 um west of a VDD bump centre and
4 um east of a VSS one). The budgets above therefore start at M9, and the drop in the chip's bumps and package is
not part of them.

The sampler draws 18 mW (25.7 mA) from VDDA, and its views carry no power, so the analysis adds that load whole.
Each SRAM counts at least 3 mW, its Liberty power included. From release 1.4 on, the SRAMs are clock gated and
draw about 0.4 mW each on the workload, so the drop is also judged with 3 mW added to every SRAM (see
Release 1.4).

Routing
-------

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

M7 tracks run north to south at a 0.064 um pitch, offset 0.016 um from the west edge of the subsystem. In each
group of three tracks counted from the west edge, the third one (index 2) has no track of ours. The reserved
tracks are thus at x = 0.144 + 0.192k um. Our own M7 straps are single tracks (0.032 um wide) on the two free
tracks of a group, a VDD and VSS pair every 2.688 um. M8 and M9 over the outline carry only our power grid, so
the chip's buses cross the subsystem only on the reserved M7 tracks.

Over the sampler and its halo (132 x 51 um at the south end of the spine) the chip must not use M1 to M7 at all,
the reserved tracks included, because nothing but the sampler's own supply may lie below M8 there. The abstract
obstructs that region. The strip of 0.54 um between the south edge and the sampler is open only on M5, for the
probe and ``pll_ref`` wires.

Scan
----

The subsystem has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with 57,116 flops on them in all
(7,139 or 7,140 a chain: 1,303 or 1,304 in the top and 1,459 in each partition, run 008). In release 1.3 the
chains hold 57,125 flops, 7,140 a chain and 7,145 on chain 4 (see Release 1.3).
Chain i runs through these elements in order:

#. a port buffer under the ``scan_in[i]`` pin, and a retiming latch (``scan_retime_i``) that is open while the
   clock is high,
#. the top's own segment i, from the north edge to the south end of the spine,
#. chain i of ``u_capture_sw``, ``u_capture_se``, ``u_capture_nw`` and ``u_capture_ne`` in that order, each
   behind a lockup latch (``scan_lockup_i_0`` to ``scan_lockup_i_3``) by the partition's ``scan_in`` pin,
#. a buffer under the ``scan_out[i]`` pin.

Every flop is an ASAP7 scan flop (``SDFH``), which has only an inverted output, so the data is inverted at every
stage of a chain. The length of each chain is not recorded. It can be read from the flat hand-off netlist by
following each flop's ``QN`` to the next flop's ``SI`` from ``scan_retime_i`` to ``scan_out[i]`` and counting
the scan flops. The top's segments and each partition's chains are cut to equal numbers of flops, so the eight
chains are close to equal. Note that in the hand-off netlist ``scan_out[i]`` follows the last flop of chain i in
the functional mode too, while the RTL ties it to 0.

In the shift mode ``test_mode`` and ``scan_en`` are held at 1. ``test_mode`` makes the clock mux pass
``scan_clk`` (5 ns, 200 MHz) to the whole tree, the AXI clock gate included, and ``scan_en`` makes every flop
take ``SI`` and every clock gate pass. ``scan_en`` has its own buffer tree and is switched only between shifts.
In the functional mode both are held at 0. At the partition boundary both are buffered only, never registered.

The route stage's report gives shift-mode hold slack at ``scan_in`` of 1,932 ps at SS and 2,161 ps at FF. Shift
was simulated through all eight chains (``make scan-shift``, run 008).

Estimates and open items
------------------------

* The sampler's LEF, Liberty and Verilog stub are written from its data sheet. The data sheet gives 50 to 110 ps
  from ``clk`` to ``sample`` with no load or slew dependence, and we added a drive slope. Every path through the
  sampler, S0 hold at FF in particular, is an estimate until the sampler's own characterization is delivered.
* The sampler is a LEF-only black box in DRC and LVS.
* The SRAM (``fakeram_256x64``) has only a typical timing view, so its own delays are derated by 10% each way
  instead of 5%.
* DRC was run on sampled windows, 319 of 1,591 at the top and 51 of 252 in the partition (run 008).
* Sign-off reported its antenna and fault checks as not applicable at both levels (run 008).
* The functional false path into the partitions' ``scan_in`` pins rests on a structural argument (the scan-port
  check and the scan-shift trace), not on a formal proof of the mode.
* The margins are thin. Each supply's drop is within 0.25 points of its 2% limit at the top, shift-mode hold
  at FF is +3.8 ps on a path that carries no data in shift, and the partition's clock slew at SS is 0.9 ps
  under its 60 ps (run 008).
* The bump pitch of 40 um is an assumption. The drop figures hold for that array only.
* The routing ECO stage passes the routed database through unchanged.
