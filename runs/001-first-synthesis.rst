001 First synthesis and the merge width
=======================================

Both levels were synthesized at full size at the slow corner, with the flow constraints, LVT, RVT and SLVT
cells and registers kept as written (``make synth``, ``make top-synth``, commit 774fa76 and daabaee).

.. list-table::
   :header-rows: 1

   * - level
     - MERGE_WIDTH
     - cells
     - registers
     - plan
     - SLVT
   * - ``trc_capture``, first run
     - 8
     - 66,628
     - 9,377
     - 62,000
     - not recorded
   * - ``trc_capture``, shared constraints read
     - 8
     - 66,331
     - 9,377
     - 62,000
     - 18.0%
   * - ``laterite_trc`` (partitions as black boxes)
     - none
     - 23,979
     - 10,432
     - 25,000
     - 0.8%

The first capture run had silently skipped the shared constraints file (uncertainty and derates), which synthesis
reports only as a warning. The script now lets a constraint file read from the folder above its own, and the
second run with the full constraints and the HB delay cells barred is the one we count.

The choice of ``MERGE_WIDTH`` is made on the re-pipelined front end (run 002), since pipelining moves the count.

Synthesis estimated the capture clock missed by 585 ps at ideal clocks, on the idle-mark selection of the merge
front end (see run 002).
