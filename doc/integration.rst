Laterite-TRC integration notes
==============================

These notes are for the chip team that places eight Laterite-TRC subsystems. The ports and their behaviour are
in the interface document (Laterite-TRC interface), and the floorplan and budgets in the plan (Laterite-TRC plan).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - notes
   * - GDS of ``laterite_trc`` and of ``trc_capture``
     - ``make handoff``
     - the capture partition is merged into the top's GDS
   * - LEF abstract of ``laterite_trc``
     - ``make handoff``
     - obstructs M1 to M7 over the sampler and its halo, and every third M7 track is free elsewhere
   * - Liberty of ``laterite_trc`` at SS, TT and FF
     - ``make handoff``
     - one corner per session, from an SDC without driving cells
   * - sampler views (LEF, Liberty at SS, TT and FF, Verilog stub)
     - ``scripts/sampler_views.py``
     - written from the sampler's data sheet figures, so every timing figure through the sampler is an estimate
   * - netlists, SPEF and SDC by mode
     - ``make handoff``
     - SDC files are the committed ones in ``constraints/``

Clocks and phases
-----------------

The chip drives ``div_phase`` from its own AXI divider, on ``core_clk`` with 280 ps of input delay, high in the
core cycle before each of its AXI rising edges. Our AXI clock then rises at the chip's AXI edges from the first
cycle, and no sync or reset realigns it. ``sync_in`` is a one-cycle pulse on ``core_clk``; the sample launched
at the core edge where it is sampled is cycle 0 in every instance and in the timestamp base.

In the shift mode ``test_mode`` and ``scan_en`` are held at 1 and ``scan_clk`` (200 MHz) drives the whole tree.

Power
-----

VDD and VSS are fed from a bump array over the outline, assumed at a 40 um pitch, on M9 and M8 straps. VDDA comes
from four dedicated bumps on its own M8 and M9 straps to the sampler's VDDA pins, and it must stay separate from
VDD in the chip's grid. The static drop budget is 3% of VDD (2% in the top, 1% inside an instance) and 2% of VDDA
at the sampler's pins, with the sampler drawing 18 mW.

Routing
-------

The subsystem routes signals on M1 to M7 and leaves every third M7 track over its outline free for the chip's
buses. Over the sampler and its halo (132 x 51 um at the south end of the spine) the chip must not use M1 to M7 at
all, the reserved tracks included, because nothing but the sampler's own supply may lie below M8 there. M8 and
M9 are used only for power.
