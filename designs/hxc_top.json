{
  "top": "hxc_top",
  "files": [
    "rtl/hxc_pkg.sv",
    "rtl/hxc_ahb_bridge.sv",
    "rtl/hxc_ahb_slave.sv",
    "rtl/hxc_bank.sv",
    "rtl/hxc_calendar.sv",
    "rtl/hxc_calendar_arbiter.sv",
    "rtl/hxc_cell_scheduler.sv",
    "rtl/hxc_clock_gate.sv",
    "rtl/hxc_config_master.sv",
    "rtl/hxc_config_router.sv",
    "rtl/hxc_control.sv",
    "rtl/hxc_crossbar.sv",
    "rtl/hxc_ecc_decode.sv",
    "rtl/hxc_ecc_encode.sv",
    "rtl/hxc_egress.sv",
    "rtl/hxc_event_counter.sv",
    "rtl/hxc_frame_timer.sv",
    "rtl/hxc_ingress.sv",
    "rtl/hxc_page_clear.sv",
    "rtl/hxc_read_engine.sv",
    "rtl/hxc_reset_ctrl.sv",
    "rtl/hxc_reset_sync.sv",
    "rtl/hxc_ring_manager.sv",
    "rtl/hxc_slice.sv",
    "rtl/hxc_slice_regs.sv",
    "rtl/hxc_slice_stations.sv",
    "rtl/hxc_slice_timer.sv",
    "rtl/hxc_spine_regs.sv",
    "rtl/hxc_sram_256x128.sv",
    "rtl/hxc_sram_256x32.sv",
    "rtl/hxc_station.sv",
    "rtl/hxc_sync.sv",
    "rtl/hxc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "clk_ahb",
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
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hxc_tb",
    "files": [
      "tb/hxc_tb_pkg.sv",
      "tb/hxc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=swap",
      "+test=rings",
      "+test=credits",
      "+test=ecc",
      "+test=collide",
      "+test=page_edge",
      "+test=unmapped",
      "+test=fairness",
      "+test=credit_rewrite,ahb_reset_cut,ecc_position"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "hxc_slice",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hxc_top/config.mk",
    "sdc": [
      "constraints/hxc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Shared Scratchpad Memory with Synchronization Support"
    ]
  }
}
