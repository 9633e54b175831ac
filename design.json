{
  "top": "porrima_svs",
  "files": [
    "rtl/svs_sync_cell.sv",
    "rtl/svs_reset_sync.sv",
    "rtl/svs_clock_gate.sv",
    "rtl/svs_clock_mux.sv",
    "rtl/svs_sram_512x32.sv",
    "rtl/svs_sram_256x32.sv",
    "rtl/svs_async_fifo.sv",
    "rtl/svs_front.sv",
    "rtl/svs_sync.sv",
    "rtl/svs_burst.sv",
    "rtl/svs_grade.sv",
    "rtl/svs_map.sv",
    "rtl/svs_rewrite.sv",
    "rtl/svs_cmd.sv",
    "rtl/svs_host.sv",
    "rtl/porrima_svs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_b",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "porrima_svs_tb",
    "files": [
      "tb/porrima_svs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mux +gaps=20",
      "+test=backpressure",
      "+test=table +gaps=20",
      "+test=errors",
      "+test=reset_scan",
      "+test=reset_packets,reset_crossing",
      "+test=reset_lists",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=scan_control +gaps=10",
      "+test=reset_ready,reset_held,cut_list,lock_after_start,stop_records,reset_beat"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/svs_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_map_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
