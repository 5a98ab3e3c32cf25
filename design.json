{
  "top": "vrx_slice",
  "files": [
    "rtl/vrx_pkg.sv",
    "rtl/vrx_clock_gate.sv",
    "rtl/vrx_reset_sync.sv",
    "rtl/vrx_reset_sync_edge.sv",
    "rtl/vrx_bit_sync.sv",
    "rtl/vrx_bit_sync_clear.sv",
    "rtl/vrx_accum.sv",
    "rtl/vrx_ahb_slave.sv",
    "rtl/vrx_ahb_target.sv",
    "rtl/vrx_aligner.sv",
    "rtl/vrx_feeder.sv",
    "rtl/vrx_front.sv",
    "rtl/vrx_host.sv",
    "rtl/vrx_ram_2048x64.sv",
    "rtl/vrx_ram_256x32.sv",
    "rtl/vrx_ram_256x48.sv",
    "rtl/vrx_ram_arbiter.sv",
    "rtl/vrx_regs.sv",
    "rtl/vrx_slice.sv",
    "rtl/vrx_tile.sv",
    "rtl/vrx_tile_cancel.sv",
    "rtl/vrx_tile_detect.sv",
    "rtl/vrx_tile_entries.sv",
    "rtl/vrx_tile_factors.sv",
    "rtl/vrx_tile_feedforward.sv",
    "rtl/vrx_tile_gated_register.sv",
    "rtl/vrx_tile_loading.sv",
    "rtl/vrx_tile_schedule.sv",
    "rtl/vrx_tile_slots.sv",
    "rtl/vrx_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.322,
      "target_ns": 11.322
    },
    {
      "port": "ahb_hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrx_slice_tb",
    "files": [
      "tb/vrx_slice_tb_monitor.sv",
      "tb/vrx_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=saturate",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=reset_sweep",
      "+test=update_split",
      "+test=host_update",
      "+test=rounding",
      "+test=reset_alone +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vrx.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "vrx_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vrx_slice/floorplan.cfg",
    "sdc": [
      "constraints/vrx_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
