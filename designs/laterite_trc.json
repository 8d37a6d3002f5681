{
  "top": "laterite_trc",
  "files": [
    "rtl/common/trc_clock_gate.v",
    "rtl/common/trc_clock_mux.v",
    "rtl/common/trc_sram_256x64.v",
    "rtl/common/trc_sync2.v",
    "rtl/capture/trc_bank_ctrl.v",
    "rtl/capture/trc_capture.v",
    "rtl/capture/trc_capture_front.v",
    "rtl/capture/trc_cfg_regs.v",
    "rtl/capture/trc_detect.v",
    "rtl/capture/trc_first_set.v",
    "rtl/capture/trc_group_base.v",
    "rtl/capture/trc_idle_marks.v",
    "rtl/capture/trc_increment.v",
    "rtl/capture/trc_local_rank.v",
    "rtl/capture/trc_packer.v",
    "rtl/capture/trc_phase_compact.v",
    "rtl/capture/trc_phase_merge.v",
    "rtl/capture/trc_read_ahead.v",
    "rtl/capture/trc_sat_counter.v",
    "rtl/capture/trc_thermo_add.v",
    "rtl/capture/trc_thermo_prefix.v",
    "rtl/top/laterite_trc.v",
    "rtl/top/trc_axi_clock_ctrl.v",
    "rtl/top/trc_axi_regs.v",
    "rtl/top/trc_axi_slave.v",
    "rtl/top/trc_drain_arbiter.v",
    "rtl/top/trc_drain_return.v",
    "rtl/top/trc_reset_ctrl.v",
    "rtl/top/trc_station_s0.v",
    "rtl/top/trc_station_s1.v",
    "rtl/top/trc_timestamp.v",
    "rtl/top/trc_trace_fifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "laterite_trc_tb",
    "files": [
      "tb/trc_sampler_feed.sv",
      "tb/models/trc_sampler.v",
      "tb/models/fakeram_256x64.v",
      "tb/trc_ref_model.sv",
      "tb/laterite_trc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=merge",
      "+test=marks",
      "+test=burst",
      "+test=share",
      "+test=pulse",
      "+test=stall",
      "+test=axi",
      "+test=resets",
      "+test=lock",
      "+test=workload",
      "+test=mask_sticky"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/trc_ref_model.sv",
  "macros": [
    "trc_capture",
    "trc_sampler",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/laterite_trc/func.sdc",
      "constraints/laterite_trc/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
