Laterite-TRC interface
======================

This is what is seen at the ports and registers of the two levels, ``laterite_trc`` (the subsystem top) and
``trc_capture`` (the hardened capture partition, four copies). It is written so that a testbench and a
reference model can be built from it alone. Sizes and timing budgets are derived in the plan.

Clocks and phases
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``core_clk``
     - sampler output ``pll_clk`` (locked to ``pll_ref``), through the clock mux
     - 709 ps
     - func
   * - ``axi_clk``
     - ``core_clk`` through a clock gate that passes alternate pulses
     - 1418 ps
     - func
   * - ``scan_clk``
     - top port ``scan_clk``, through the clock mux when ``test_mode`` is 1
     - 5 ns
     - shift

The AXI clock rises at core edge n+1 when ``div_phase`` was 1 at core edge n. The chip drives ``div_phase``
from its own divider, high in the core cycle before each of its AXI edges, so both sides see the same AXI edges
from the first cycle. The gate is never enabled for two successive core edges, so ``axi_clk`` never has a period
shorter than 1418 ps, even when ``div_phase`` is held at 1 or the PLL runs slow while unlocked. Every AXI port is
timed on ``axi_clk``; every other functional port on ``core_clk``.

Top ports (``laterite_trc``)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``probe``
     - in
     - 256
     - south
     - none
     - asynchronous probe nets, straight to the sampler
   * - ``pll_ref``
     - in
     - 1
     - south
     - none
     - PLL reference, straight to the sampler
   * - ``trace_valid``
     - out
     - 1
     - north
     - core
     - a line is offered
   * - ``trace_ready``
     - in
     - 1
     - north
     - core
     - the trace memory controller takes the line
   * - ``trace_data``
     - out
     - 256
     - north
     - core
     - the line, slot i in bits 32i+31 to 32i
   * - ``trace_instance``
     - out
     - 2
     - north
     - core
     - capture instance that wrote the line
   * - ``trace_last``
     - out
     - 1
     - north
     - core
     - last line of a bank
   * - ``axi_aresetn``
     - in
     - 1
     - north
     - AXI
     - AXI reset, active low, synchronous
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - north
     - AXI
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - north
     - AXI
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - north
     - AXI
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - north
     - AXI
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - north
     - AXI
     - read data channel
   * - ``sync_in``
     - in
     - 1
     - north
     - core
     - chip sync, one-cycle pulse
   * - ``rst_n``
     - in
     - 1
     - north
     - core
     - capture and drain reset, active low, synchronous
   * - ``div_phase``
     - in
     - 1
     - north
     - core
     - AXI phase from the chip's divider
   * - ``scan_clk``
     - in
     - 1
     - north
     - scan
     - shift clock
   * - ``scan_en``
     - in
     - 1
     - north
     - scan
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - selects ``scan_clk`` for the whole tree
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - north
     - scan
     - chain inputs and outputs

AXI4-Lite has no protection ports here (``awprot`` and ``arprot`` are not used). Every AXI output comes straight
from a register and every AXI input goes first to a register. ``scan_out`` is 0 in the functional mode until the
chains are stitched in the layout.

Capture partition ports (``trc_capture``)
-----------------------------------------

All ports are on the spine-facing edge and are registered at the boundary on both sides, except ``scan_en`` and
``test_mode``, which are only buffered. Instance k (0 ``u_capture_sw``, 1 ``u_capture_se``, 2 ``u_capture_nw``,
3 ``u_capture_ne``) takes sample bits 512k to 512k+511.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from the instance's S1 station
   * - ``smp_data``
     - in
     - 512
     - bit 8c+p is phase p of channel c
   * - ``smp_sync``
     - in
     - 1
     - the samples in ``smp_data`` are cycle 0 of a new sync epoch
   * - ``cfg_req_valid``
     - in
     - 1
     - configuration request
   * - ``cfg_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_req_addr``
     - in
     - 10
     - word address within the instance window (byte offset / 4)
   * - ``cfg_req_strb``
     - in
     - 4
     - byte enables of a write
   * - ``cfg_req_wdata``
     - in
     - 32
     - write data
   * - ``cfg_req_tag``
     - in
     - 4
     - returned with the response
   * - ``cfg_rsp_valid``
     - out
     - 1
     - response to one request, reads and writes alike
   * - ``cfg_rsp_tag``
     - out
     - 4
     - the request's tag
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - read data (0 for a write)
   * - ``drn_req``
     - in
     - 1
     - request the next line of the oldest handed-over bank
   * - ``drn_valid``
     - out
     - 1
     - a requested line is returned
   * - ``drn_data``
     - out
     - 256
     - the line
   * - ``drn_last``
     - out
     - 1
     - the line is its bank's last
   * - ``drn_avail``
     - out
     - 10
     - lines handed over and not yet requested
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - shift enable and test mode, buffered only
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chain ends

The configuration bus takes one request per cycle from the second cycle after ``rst`` falls and answers each one
exactly once, in order, a fixed number of cycles later (``CFG_LATENCY``, 3 core cycles between the request and the
response at the ports of ``trc_capture``). A request in the first cycle after ``rst`` falls is lost without a
response, and the top never sends one that early. A line is returned exactly ``DRN_LATENCY`` (3) core cycles after
its request at the ports. The drain side never requests more lines than ``drn_avail`` allows, counting its own
requests still in flight; a request with none available is ignored.

Sampler and latency
-------------------

The sampler (``trc_sampler``) launches one phase word per probe on every rise of its clock pin ``clk``: bit
8n+p of ``sample`` is phase p of probe n, and phase 0 is the earliest in the cycle. Samples change 50 to 110 ps
after ``clk``. Station S0 registers every bit at the next core edge, the instance's S1 station at the edge after,
and the instance input register at the third. So a sample launched at edge n enters the detectors at edge n+3,
in every instance alike.

``sync_in`` is sampled at the north input register. A pulse sampled at core edge n marks the sample launched
at edge n as cycle 0 of a new epoch, and it reaches each instance as ``smp_sync`` together with that sample.
The 64-bit timestamp base at the top reads 0 in that sample's cycle, counted at the instances' input registers.

Detection
---------

Each channel keeps its last level L (reset 0) and the phase steps since its last transition, D (reset 255,
saturating at 255). In each cycle, with w the phase word and w[-1] = L, a transition is found at every phase
p where w[p] differs from w[p-1]. Its level is w[p]. Its width is the steps since the channel's previous
transition, counted in phase steps of 88.6 ps (one eighth of the cycle) and saturated at 255, across cycle
boundaries. It is a glitch if its width is less than the channel's ``GLITCH_WIDTH``; a width of 0 flags
nothing. After reset, the first transition of a channel has width 255. Up to eight transitions per channel per
cycle are legal. The detectors run while capture is disabled, so widths stay exact across an enable, but only
cycles while ``ENABLE`` is 1 produce records.

Example: ``GLITCH_WIDTH`` 3, channel level 0, and the words 8'b0000_0000, 8'b0000_0110 (bit 0 is phase 0). The
second cycle has transitions at phase 1 (rise, width from the previous transition) and phase 3 (fall, width 2,
a glitch).

Records
-------

.. list-table::
   :header-rows: 1

   * - bits
     - transition
     - idle mark
     - time record
     - empty slot
   * - 31
     - 0
     - 1
     - 1
     - 1
   * - 30:25
     - channel
     - channel
     - T[44:39]
     - all ones
   * - 24:5
     - cycle[19:0]
     - cycle[19:0]
     - T[38:19]
     - all ones
   * - 4:2
     - phase
     - 000
     - 001
     - 111
   * - 1
     - level after the transition
     - channel level at phase 7
     - sync flag
     - 1
   * - 0
     - glitch flag
     - 0
     - dropped-line flag
     - 1

The empty-slot word is 32'hFFFF_FFFF. Codes with bit 31 set and phase 010 to 110, and idle marks with bit 0 set,
are reserved and never written. ``cycle`` counts core cycles since the last sync at the sampler, modulo 2^20.
The instance's local time T counts the same cycles in 45 bits and wraps at 2^45.
After a reset, T and ``cycle`` count from 0 at the sample of the first cycle after ``rst`` falls, with no sync flag,
until the first sync; the top's timestamp base is aligned with them by a sync.

Order. Within an instance, records appear in cycle order. Within one cycle, transitions come first, ordered
by phase and then channel, and idle marks follow them in ascending channel order.

Merge. At most ``MERGE_WIDTH`` records are written per cycle per instance. Transitions beyond the first
``MERGE_WIDTH`` in that order are dropped and counted in ``DROP_COUNT``.

Idle marks. Each channel counts the cycles since its last written record, from 0 when capture is enabled. When the
count is at or above ``IDLE_INTERVAL`` (and that is not 0), the channel requests a mark. A channel whose last
record was written in cycle c requests a mark in cycle c + ``IDLE_INTERVAL``. At most one mark is written per
cycle. A request that has waited ``MARK_WAIT`` (64) cycles comes first: the lowest such channel takes the first
free slot after the transitions, or, if no slot is free, is forced into the last slot, and the transition it
displaces is counted in ``DROP_COUNT``. Otherwise, if a slot is free, the lowest requesting channel takes it. Every
cycle thus serves one waited request while there is one, so no request waits more than 64 + 63 cycles. A channel's
wait counts the cycles since its request was raised. A written mark or transition restarts the channel's count and
ends its request. A record that the packer drops at its 15-word limit (below) counts as written for its channel.
Requests are taken from the counts at the start of the cycle, so a channel can take a mark in the same cycle as one
of its own transitions.

Time records. The packer writes a time record in the first slot of every bank, ahead of the first record
after a sync (with the sync flag), in the first line written after one or more dropped lines (with the
dropped-line flag), and ahead of the first record after capture is enabled. T is the local time of the
cycle in which the time record is written. Reasons that meet at the same word give one time record with
both flags. A bank start that falls later in the same cycle, after a sync or enable time record, gets a time
record of its own, and the 15-word limit below then counts both.

Decoding. Every record after a time record lies within 2^17 cycles of its T, because ``IDLE_INTERVAL`` and
``IDLE_TIMEOUT`` are 16-bit values. With B = T[44:19] x 2^19, the first record after a time record has
t = (B - 2^17) + ((cycle - (B - 2^17)) mod 2^20), and each later record t = t_prev + ((cycle - t_prev) mod 2^20).
This needs consecutive records less than 2^20 cycles apart, which idle marks give while ``IDLE_INTERVAL`` is not 0.

Lines and banks
---------------

Records are packed into 256-bit lines of eight slots, slot 0 first. A line holds records of one instance only. Two
banks of 256 lines each hold the lines; the packer writes one while the drain reads the other. When bank 0 is empty
the packer opens it, otherwise bank 1. The packer writes a line when its eight slots are full. A flush pads the
open line with empty-slot words and writes it.

The packer takes at most 15 words in a cycle: up to 7 carried from the previous cycle, one time record and
``MERGE_WIDTH`` records. It writes one line per cycle. If a time record would make more than 15 words,
the latest records of that cycle are dropped and counted in ``DROP_COUNT`` to keep the carry at 7. At
a width of 8 an unbroken full-rate burst would carry one more word per time record, so it would be lossless
for seven time records (1,792 cycles from an empty packer, counting bank starts only) and the eighth would drop
one transition. At the width built here (``MERGE_WIDTH`` 5) a full-rate cycle brings at most six words, so the
carry never grows and a burst of any length loses nothing in the packer. A cycle with fewer than eight words
drains the carry.

A bank is handed to the drain when it is full, when capture is stopped (``ENABLE`` written 0, after the flush), or
on an idle timeout (no record for ``IDLE_TIMEOUT`` cycles, after the flush) when the other bank is empty. If the
other bank is not empty at the timeout, the line is flushed and the bank is handed over as soon as the other bank
is empty, unless a record comes first. A handed-over bank is read from the next cycle into a read-ahead line buffer
of 16 lines at the drain port. The bank is empty again once its last line has been read into that buffer, which can
be up to 16 lines before the drain requests it. ``STATUS`` then shows the bank empty while ``drn_avail`` and
``DRAIN_WAIT`` still count its lines, and either count can reach 528 (two full banks and 16 lines in the buffer). A
line that finds its bank full and the other bank not empty is dropped and counted in ``LINE_DROP_COUNT``. Banks are
drained in the order they were handed over. The last line of each bank leaves with ``trace_last`` set.

Drain and trace stream
----------------------

A line is transferred at a core edge where ``trace_valid`` and ``trace_ready`` are both 1. Once ``trace_valid``
is 1, it and the other ``trace_*`` outputs hold until the transfer. ``trace_valid`` is 0 while the core side is
in reset. The drain arbiter grants instances with lines waiting in round-robin order (0, 1, 2, 3), a quantum of
up to 32 lines a grant, and requests one line per cycle while the output FIFO has room. The order of lines
from different instances is free within those rules; lines of one instance leave in the order written. With
``trace_ready`` at 1 the drain moves one line every cycle (1000 lines per 1000 cycles while lines wait).

Drain mask (added in release 1.1). Bit k of ``DRAIN_MASK`` enables the drain of instance k. While the bit is 0 the
arbiter issues no new request to instance k and its round-robin skips it, as if it had no lines waiting. A grant
held by instance k ends in the first cycle in which the arbiter sees the 0, whether or not a request is issued in
that cycle, and the next instance with lines waiting and its bit at 1 takes a new grant (a full quantum). An
instance whose bit is set again starts a new grant when its turn comes, never the rest of an old one. Requests
already issued complete, and their lines leave in the order written. A masked instance keeps capturing: its handed-
over banks wait, ``DRAIN_WAIT[k]`` still counts their lines, and once both its banks are handed over its new lines
are dropped and counted in its ``LINE_DROP_COUNT``. When the bit is set again, its lines wait for their turn in the
round-robin like any other instance's, and its banks drain in the order they were handed over. With every bit at 0
no request is issued, and ``trace_valid`` falls once the output FIFO is empty and the requests in flight have left.
With every bit at 1 the drain is as in release 1.0.

Dropped lines (release 1.2). While no bank is empty the packer still packs lines, and it groups the dropped lines
into runs as if each run were a bank of its own. A run begins with a line that has a time record in slot 0, placed
as at any bank start. A line is started in the cycle of the word in its slot 0 and completed in the cycle of the
word in its slot 7, or in the cycle of the flush that pads it. The drop of a run's first line reaches the packer
three cycles after the cycle in which that line was completed (cycle n + 3 for a line completed in cycle n), and
the first line started in that cycle or later begins the next run. Lines started before then belong to the run, get
no time record of a bank start, and their drops start no run. The later lines of a run are dropped even if a bank
has emptied meanwhile, because only a line that starts with the time record of a bank start opens a bank. A drop
that reaches the packer after a newer bank start has been placed (after a stop, an enable, an idle hand-over or a
full bank) begins no run. If the open line still holds carried words when a run is due, it is completed with the
records that follow, and the time record takes slot 0 of the line after it.

On a masked instance whose banks are both handed over, every line is dropped in this way until capture stops,
the line padded by the stop's flush included, and each one adds 1 to ``LINE_DROP_COUNT``. With one record in
every cycle, a run starts with a time record and the records of cycles n to n + 6, which complete its first line
in cycle n + 6. The line started in cycle n + 7 is still part of the run and holds the records of cycles n + 7
to n + 14, so every run has two lines and 15 records. With five records in every cycle the runs have three lines
and 23 records.

Register map
------------

Byte addresses on ``axi_awaddr`` and ``axi_araddr`` (16 bits). Registers are 32 bits wide; bits 1:0 of an address
are ignored. Window 0x0000 to 0x0FFF holds the top registers, and window 0x1000 x (k+1) holds instance k.
An address from 0x5000 up answers DECERR (``resp`` 2'b11) and has no effect. An unused address inside a window
reads 0 and ignores writes (OKAY). Read-only bits ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x4C54_5243
     - identity
   * - 0x004
     - ``STATUS``
     - RO, bits 1 and 2 W1C
     - 0
     - bit 0 ``LOCK`` (synchronized ``pll_lock``), bit 1 ``LOCK_LOST`` (sticky), bit 2 ``STREAM_STALL``
       (sticky, added in release 1.3)
   * - 0x008
     - ``TS_LO``
     - RO
     - 0
     - timestamp base bits 31:0; the read latches bits 63:32 into ``TS_HI``
   * - 0x00C
     - ``TS_HI``
     - RO
     - 0
     - bits 63:32 latched by the last ``TS_LO`` read
   * - 0x010 + 4k
     - ``DRAIN_LINES[k]``
     - RO
     - 0
     - lines of instance k sent on the trace stream, wrapping
   * - 0x020 + 4k
     - ``DRAIN_WAIT[k]``
     - RO
     - 0
     - bits 9:0, lines handed over by instance k and not yet requested
   * - 0x030
     - ``DRAIN_MASK``
     - RW
     - 0xF
     - bits 3:0, bit k enables the drain of instance k; bits 31:4 read 0 and ignore writes; a write with
       ``wstrb[0]`` at 0 leaves it unchanged (added in release 1.1)

``LOCK_LOST`` is set when the synchronized lock falls. It is cleared only by writing 1 to bit 1 of ``STATUS``
or by ``rst_n``, never by the reset that lock loss causes.

``STREAM_STALL`` (release 1.3) tells software that the trace stream held the drain back. It is set at the core
edge that ends a cycle in which the output FIFO is full (it holds 12 lines, the depth the drain counts its room
against), ``trace_valid`` is 1 and ``trace_ready`` is 0: in such a cycle the FIFO can neither hand a line on nor
take one, and the drain issues no request. The fill counted is the FIFO's at the start of the cycle, the
stream's handshake is the one at the ports in that cycle, and the line in the output registers is not counted.
Like ``LOCK_LOST``, it is cleared only by writing 1 to bit 2 of ``STATUS`` (with ``wstrb[0]`` at 1) or by
``rst_n``, never by the reset that lock loss causes, and an AXI reset keeps it. The clear takes effect at the
core edge at which the register block decodes the write, so no later than the cycle in which the write's
response leaves; a set in that same cycle wins and leaves the bit at 1. Bits 0 and 1 behave as before.

``DRAIN_MASK`` is set to 0xF by every core-side reset (``rst_n`` low, lock loss and the 16 core cycles after
either) and keeps its value through an AXI reset. A written value takes effect no later than the cycle in which
the write's response leaves the AXI port, the rule that the instance registers follow.

Instance registers (window of instance k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``CTRL``
     - RW, byte strobes
     - 0
     - bit 0 ``ENABLE``; writing 0 after 1 stops capture, flushes the open line and hands the bank over
   * - 0x004
     - ``IDLE_INTERVAL``
     - RW, byte strobes
     - 0x1000
     - bits 15:0, cycles without a record before a channel requests an idle mark; 0 writes no marks
   * - 0x008
     - ``IDLE_TIMEOUT``
     - RW, byte strobes
     - 0x0100
     - bits 15:0, the open line is flushed in the ``IDLE_TIMEOUT``-th cycle in a row without a record; 0 never
       flushes
   * - 0x00C
     - ``STATUS``
     - RO, bit 5 W1C
     - 0
     - bit 0 ``ENABLE``; bits 2:1 and 4:3 the state of bank 0 and bank 1 (0 empty, 1 writing, 2 handed over);
       bit 5 ``LINE_LOST`` (sticky, added in release 1.3)
   * - 0x010
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - transitions dropped, saturating at 2^32-1
   * - 0x014
     - ``MARK_COUNT``
     - RO, write clears
     - 0
     - idle marks written, saturating
   * - 0x018
     - ``BANK_COUNT``
     - RO, write clears
     - 0
     - banks handed over, saturating
   * - 0x01C
     - ``LINE_DROP_COUNT``
     - RO, write clears
     - 0
     - lines dropped for want of an empty bank, saturating
   * - 0x100 + 4w
     - ``GLITCH_WIDTH[w]``
     - RW, byte strobes
     - 0
     - byte b holds the glitch width of channel 4w+b, w = 0 to 15

A write to one of the four counters clears it, whatever its byte strobes.

``LINE_LOST`` (release 1.3) tells software that the instance dropped a line, without reading and clearing
``LINE_DROP_COUNT``. It is set at the core edge that ends any cycle in which a line is dropped, which is the edge
at which that drop adds 1 to ``LINE_DROP_COUNT`` (it is set as well while the counter is saturated). It is cleared
by a write to ``STATUS`` with bit 5 of the data at 1 and ``wstrb[0]`` at 1, or by the instance's reset, that is
every core-side reset (``rst_n`` low, lock loss and the 16 core cycles after either). The clear takes effect at
the edge at which the instance decodes the write, so no later than the cycle in which its response leaves the
instance; a drop in that same cycle wins and leaves the bit at 1, the rule that the counters follow. The other
bits of ``STATUS`` still ignore writes, and a write to ``STATUS`` changes nothing else.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write and read offered in the same cycle
     - one transfer is outstanding at a time; the write is taken first and the read after the write's
       response, so the read returns the written value
   * - configuration write during capture
     - takes effect no later than the cycle in which its response leaves the instance; a new
       ``GLITCH_WIDTH`` judges every transition detected after that, including one that ends a pulse begun
       earlier
   * - counter write in a cycle with an increment
     - the counter becomes that cycle's increment, so no event is lost
   * - counter at its maximum
     - the 32-bit counters saturate; ``cycle`` wraps at 2^20, T at 2^45, the timestamp base and
       ``DRAIN_LINES`` at 2^64 and 2^32
   * - capture and drain on one bank
     - cannot happen: the packer writes only an empty bank and the drain reads only a handed-over one
   * - sync during capture
     - the local time restarts at 0 with the sync's sample; records of earlier cycles still in the pipeline
       keep their old cycle values and come first; the next record is preceded by a time record with the
       sync flag; counters are not cleared
   * - ``ENABLE`` written 1 while both banks are handed over
     - capture runs and its lines are dropped and counted until a bank is empty
   * - ``DRAIN_MASK`` bit k cleared while instance k holds a grant (release 1.1)
     - the grant ends in the first cycle in which the arbiter sees the 0; requests already issued complete
       and their lines leave in order; the next instance with lines waiting and its bit at 1 is granted
   * - ``DRAIN_MASK`` bit k set while instance k has lines waiting (release 1.1)
     - instance k waits for its turn in the round-robin; its lines leave in the order written, a bank that was
       partly drained before the mask continues from its next line, and ``trace_last`` marks its last line
   * - ``DRAIN_MASK`` write accepted before a core-side reset and decoded during it (release 1.1)
     - answered with SLVERR like every such transfer; the register stays at 0xF
   * - ``DRAIN_MASK`` write offered during a core-side reset (release 1.1)
     - not accepted while READY is 0; once the reset ends it is accepted and takes effect as usual
   * - ``DRAIN_MASK`` write decoded just before a core-side reset (release 1.1)
     - keeps its OKAY response, which can leave while the reset is on; the write took effect and the reset
       then set the register to 0xF, so software that sees the reset (``LOCK_LOST`` or its own ``rst_n``) writes
       the mask again
   * - ``STATUS`` write with bit 5 at 1 to an instance in a cycle in which it drops a line (release 1.3)
     - ``LINE_LOST`` stays 1: the drop of that cycle sets it again, as it adds 1 to ``LINE_DROP_COUNT``
   * - top ``STATUS`` write with bit 2 at 1 decoded in a cycle in which the output FIFO is full and the stream
       holds it back (release 1.3)
     - ``STREAM_STALL`` stays 1
   * - ``STATUS`` write with bit 5 (instance) or bit 2 (top) at 1 accepted before a core-side reset and decoded
       during it (release 1.3)
     - answered with SLVERR like every such transfer; the reset has already cleared ``LINE_LOST``, and
       ``STREAM_STALL`` is cleared only if the reset is ``rst_n``, never by the write
   * - ``STATUS`` write offered during a core-side reset (release 1.3)
     - not accepted while READY is 0; once the reset ends it is accepted, decoded and clears as usual
   * - ``STATUS`` write offered during an AXI reset (release 1.3)
     - not accepted while every AXI READY is 0; neither bit changes, and the write has no effect unless the
       register block had decoded it before the AXI reset (see Resets)
   * - first access after a core-side reset ends (release 1.3)
     - ``LINE_LOST`` reads 0 in every instance; ``STREAM_STALL`` reads 0 after ``rst_n`` and keeps its value after
       lock loss; either is set again only by a drop or a stall after the reset
   * - first access after an AXI reset ends (release 1.3)
     - both bits read as before the AXI reset, with any set during it: capture and drain ran on

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` low
     - 16 core cycles
     - the stations, every capture instance (configuration to reset values, counters, banks empty,
       pipelines, ``LINE_LOST``), the timestamp base, the drain arbiter, the output FIFO, ``DRAIN_LINES``,
       ``LOCK_LOST``, ``STREAM_STALL`` (release 1.3), ``DRAIN_MASK`` (to 0xF, release 1.1)
     - the AXI handshake state
   * - ``axi_aresetn`` low
     - 16 AXI cycles
     - the AXI handshake state, outstanding transfers and their tags
     - capture, drain and every register, ``DRAIN_MASK``, ``LINE_LOST`` and ``STREAM_STALL`` included
   * - ``pll_lock`` low
     - 3 core cycles to be seen
     - as ``rst_n``, held while lock is low and for 16 core cycles after it returns, except ``LOCK_LOST``,
       which is set, and ``STREAM_STALL`` (release 1.3), which is kept; ``LINE_LOST`` is cleared
     - ``LOCK_LOST``, ``STREAM_STALL``, the AXI handshake state

The core side is in reset while ``rst_n`` or the synchronized lock is low, and for the stations' lag after
(16 core cycles in all). The AXI block sees that state at its own edges. While it is set every AXI READY output
is 0, and a transfer already accepted and forwarded is answered with SLVERR (``resp`` 2'b10), read data 0. A
transfer that the register block decoded before the reset began keeps its answer, even where the response leaves
during the reset.
Every accepted transfer gets exactly one response. Requests carry a tag, so a response to a transfer that an
AXI reset forgot is discarded. While ``axi_aresetn`` is low every AXI READY and VALID output is 0.
A write that an AXI reset cuts off gets no response; it has changed its register (``DRAIN_MASK`` too) only if
the register block had decoded it, in the core cycle after the AXI edge that passed it on. After an AXI reset,
software reads back what it needs.

When lock falls, the AXI block first takes every READY and VALID output low at its next edge, and the clock
gate then stops ``axi_clk`` until lock returns. Responses owed for transfers interrupted in this way are sent
as SLVERR once lock and ``axi_clk`` are back. ``axi_aresetn`` is not seen while ``axi_clk`` is stopped.

``trace_valid`` is 0 while the core side is in reset, and lines not yet transferred are lost.

Test
----

In the shift mode ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` drives the whole tree, the AXI clock gate
included. Each capture instance has eight chains; top chain i runs through the top's own segment i and then
chain i of each instance in the order ``u_capture_sw``, ``u_capture_se``, ``u_capture_nw``, ``u_capture_ne``.
Shift-mode hold at ``scan_in`` is met against the real insertion delay of ``scan_clk``, not the chip's edge
that functional budgets count from, because no PLL aligns ``scan_clk``.
