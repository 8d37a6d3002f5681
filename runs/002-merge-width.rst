002 Merge width from the full partition count
=============================================

The first placement of ``trc_capture`` (run 001's netlist, ``MERGE_WIDTH`` 8) reached -184 ps of worst setup
slack at SS, all of it in the idle-mark stage of the merge front end. The front end was then rebuilt around
thermometer-coded ranks with a five-cycle pipeline, which added about 3,000 registers, so the cell count had to be
taken again before the width was chosen.

Every width from 4 to 8 was synthesized on the same RTL (front end of commit 91ce6af before the width was set,
flow constraints, 3 threads each):

.. list-table::
   :header-rows: 1

   * - MERGE_WIDTH
     - cells
     - registers
     - SLVT
     - worst slack at synthesis (ps)
   * - 8
     - 78,790
     - 12,482
     - 10.4%
     - -208
   * - 7
     - 74,024
     - 12,267
     - 10.4%
     - -258
   * - 6
     - 69,557
     - 12,052
     - 11.9%
     - -180
   * - 5
     - 64,328
     - 11,837
     - 10.1%
     - -298
   * - 4
     - 59,268
     - 11,622
     - 12.4%
     - -131

The width whose partition comes nearest the planned 62,000 cells is 5 (64,328, 4% over), so ``MERGE_WIDTH`` is
5. The burst rate follows: five records per cycle per instance, a bank filled in about 410 cycles. At this width a
full-rate cycle brings at most six words to the packer (five records and a time record), so the packer's carry
never grows and the long-burst loss that the second review found for a width of 8 cannot occur.

Slack at synthesis is an estimate with ideal clocks and fan-out wires. Its worst paths at width 5 run from the
idle-mark requests to the idle counters (-298 ps): the stage ranked 64 requesters to fill free slots in one
cycle. The specification now writes at most one idle mark per cycle, which turns the rank into two find-first
searches, and the front end is being rebuilt to that rule. The second worst group, from the bank state to the
SRAM address pins (-131 ps at width 4), is in the bank controller and needs the SRAM inputs driven straight from
registers.
