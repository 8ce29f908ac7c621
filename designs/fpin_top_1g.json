{
  "top": "fpin_top",
  "files": [
    "rtl/fpin_pkg.sv",
    "rtl/fpin_clock_gate.sv",
    "rtl/fpin_hist_ram.sv",
    "rtl/fpin_hist_bank.sv",
    "rtl/fpin_round_robin.sv",
    "rtl/fpin_lane_arbiter.sv",
    "rtl/fpin_hist_lane.sv",
    "rtl/fpin_log_bin.sv",
    "rtl/fpin_ingress.sv",
    "rtl/fpin_event_queue.sv",
    "rtl/fpin_event_queues.sv",
    "rtl/fpin_link_counters.sv",
    "rtl/fpin_congestion_monitor.sv",
    "rtl/fpin_notify.sv",
    "rtl/fpin_config_register.sv",
    "rtl/fpin_part_regs.sv",
    "rtl/fpin_part.sv",
    "rtl/fpin_sync.sv",
    "rtl/fpin_reset_sync.sv",
    "rtl/fpin_axi_slave.sv",
    "rtl/fpin_core_access.sv",
    "rtl/fpin_part_access.sv",
    "rtl/fpin_top_regs.sv",
    "rtl/fpin_ntf_buffer.sv",
    "rtl/fpin_ntf_merge.sv",
    "rtl/fpin_rec_ram.sv",
    "rtl/fpin_pace_ram.sv",
    "rtl/fpin_lookup.sv",
    "rtl/fpin_desc_build.sv",
    "rtl/fpin_desc_fifo.sv",
    "rtl/fpin_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_axi",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpin_tb",
    "files": [
      "model/fpin_model_pkg.sv",
      "tb/fpin_tb_pkg.sv",
      "tb/fpin_els_receiver.sv",
      "tb/fpin_axi_checker.sv",
      "tb/fpin_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=regmap",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=overflow",
      "+test=notify",
      "+test=congestion",
      "+test=pacing",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fpin_model_pkg.sv",
  "macros": [
    "fpin_part",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpin_top/config.mk",
    "sdc": [
      "constraints/fpin_top_func_1g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
