009 Flat timing of both levels on the release build
=====================================================

``make flat-timing`` linked the final netlists of both levels into one design, read the top's SPEF and the
partition's SPEF under each of the four instances (both extracted with the platform's rules and the cut layers'
resistance, as sign-off extracts them), and timed it in the functional and shift modes at SS, TT and FF. The
layouts are those of run 008 (commit d502b8a), and every session passed. Setup is given without the borrowing
scan latches, whose slack reads 0 by construction (run 008 explains them). A latch that does not borrow is
timed to its opening edge.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (clock)
     - TNS
     - worst hold
     - borrowing latches
   * - func SS
     - 21.5 ps (``core_clk``), 160.7 ps (``axi_clk``)
     - 0
     - 26.5 ps
     - 20
   * - func TT
     - 8.2 ps (``core_clk``, to a latch's opening edge), 333.8 ps (``axi_clk``)
     - 0
     - 16.7 ps
     - 10
   * - func FF
     - 28.8 ps (``core_clk``, to a latch's opening edge), 431.1 ps (``axi_clk``)
     - 0
     - 9.4 ps
     - 8
   * - shift SS
     - 1,949.0 ps
     - 0
     - 26.5 ps
     - 8
   * - shift TT
     - 2,094.2 ps
     - 0
     - 16.7 ps
     - 8
   * - shift FF
     - 2,174.9 ps
     - 0
     - 9.4 ps
     - 8

The worst paths at SS and FF in the functional mode:

::

    flat_timing: func SS setup core_clk: worst 21.5 ps, TNS 0.0 ps, 0 failing, not counting 20 borrowing latches, u_capture_ne/u_front.u_marks.count[2][10]$_DFFE_PP_/QN -> scan_out[0]
    flat_timing: func SS setup axi_clk: worst 160.7 ps, TNS 0.0 ps, 0 failing, not counting 20 borrowing latches, axi_aresetn -> u_axi_slave.state[0]$_SDFFE_PP0P_/D
    flat_timing: func SS hold core_clk: worst 26.5 ps, TNS 0.0 ps, 0 failing, u_drain_return.spine_data[73]$_DFF_P_/QN -> u_station_s1_ne.drn_data_out[83]$_DFF_P_/SI
    flat_timing: func FF hold core_clk: worst 9.4 ps, TNS 0.0 ps, 0 failing, u_drain_return.spine_data[137]$_DFF_P_/QN -> u_trace_fifo.entries[11][155]$_DFFE_PP_/SI
    flat_timing: func FF hold axi_clk: worst 9.8 ps, TNS 0.0 ps, 0 failing, axi_wstrb[0] -> u_axi_slave.req_strb[0]$_DFFE_PP_/D

Sampler to S0
-------------

The sampler's clock pin hangs one buffer after the S0 flops (run 006), so it lands 17 to 32 ps after their mean.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - sampler clk against the S0 mean
   * - SS
     - 473.7 ps (``sample_q[719]``)
     - 95.1 ps (``sample_q[856]``)
     - +31.7 ps
   * - TT
     - 536.2 ps
     - 66.9 ps (``sample_q[618]``)
     - +22.7 ps
   * - FF
     - 581.9 ps
     - 35.5 ps (``sample_q[596]``)
     - +17.5 ps

The figures are the same in the shift mode for hold, and setup there has the 5 ns period. Every path from the
sampler rests on its data-sheet views, so these are estimates.

Across each instance's boundary
-------------------------------

Worst slack of the paths that enter or leave each instance, by port group, in the functional mode (ps). The
``scan`` group's setup at SS leaves out the ends at borrowing lockup latches, and at ``u_capture_se`` every scan
end at SS is such a latch.

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``u_capture_sw``
     - ``smp_``, ``cfg_``, ``drn_``, ``rst``, scan
     - 218.4, 211.1, 159.7, 225.5, 48.5
     - 164.8, 94.8, 141.5, 300.0, 139.6
     - 457.6, 431.4, 411.0, 473.8, 101.8
     - 63.7, 49.1, 69.4, 130.6, 72.7
   * - ``u_capture_se``
     - ``smp_``, ``cfg_``, ``drn_``, ``rst``, scan
     - 229.0, 213.6, 161.2, 283.9, none
     - 160.8, 147.2, 126.3, 242.1, 229.8
     - 464.0, 418.0, 401.1, 499.6, 28.8
     - 60.5, 51.3, 61.9, 105.1, 120.8
   * - ``u_capture_nw``
     - ``smp_``, ``cfg_``, ``drn_``, ``rst``, scan
     - 173.5, 279.0, 208.8, 306.7, 47.7
     - 181.7, 82.3, 134.1, 216.9, 141.6
     - 451.0, 506.8, 465.5, 516.5, 117.8
     - 66.2, 36.7, 61.3, 88.7, 69.5
   * - ``u_capture_ne``
     - ``smp_``, ``cfg_``, ``drn_``, ``rst``, scan
     - 176.8, 299.5, 190.8, 311.0, 21.5
     - 180.3, 103.7, 118.1, 213.3, 99.1
     - 447.9, 506.3, 457.4, 521.1, 182.5
     - 69.9, 47.3, 58.6, 84.4, 46.9

The near pair (``sw``, ``se``) and the far pair (``nw``, ``ne``) time within the same range, and so do the
mirrored (``se``, ``ne``) and unmirrored instances. The worst path of each instance:

.. list-table::
   :header-rows: 1

   * - instance
     - worst setup (SS)
     - worst hold (FF)
   * - ``u_capture_sw``
     - 48.5 ps, ``smp_data_q[457] -> scan_lockup_3_1/D``
     - 49.1 ps, ``cfg_rsp_rdata[16] -> u_station_s1_sw.cfg_rsp_rdata_s1[16]/D``
   * - ``u_capture_se``
     - 161.2 ps, ``drn_data[220] -> u_station_s1_se.drn_data_out[220]/D``
     - 51.3 ps, ``u_station_s1_se.cfg_req_wdata[10] -> cfg_wdata_q[10]/D``
   * - ``u_capture_nw``
     - 47.7 ps, ``smp_data_q[457] -> scan_lockup_3_3/D``
     - 36.7 ps, ``cfg_rsp_rdata[30] -> u_station_s1_nw.cfg_rsp_rdata_s1[30]/D``
   * - ``u_capture_ne``
     - 21.5 ps, ``u_front.u_marks.count[2][10] -> scan_out[0]``
     - 46.9 ps, ``u_read_ahead.g_entry[6].data[223] -> scan_out[7]``

The worst setup paths leave through a partition's ``scan_out`` pin, which in the functional mode carries the
last flop of a chain into a lockup latch or to the top's ``scan_out`` port. Every data group has more than
140 ps of setup and 36 ps of hold.

Runtime and what was not checked
--------------------------------

The six sessions and the netlist and extraction step took 123 s with four threads. The flat timing uses the
partition's timing only through its netlist and SPEF, and the sampler through its data-sheet Liberty. The SRAM
has a typical view only, derated 10% each way. Crosstalk is not analysed.
