{
  "top": "dakara_sq",
  "files": [
    "build/eco/src/rtl/sq_pkg.sv",
    "build/eco/src/rtl/dakara_sq.sv",
    "build/eco/src/rtl/sq_clock_gate.sv",
    "build/eco/src/rtl/sq_config.sv",
    "build/eco/src/rtl/sq_egress.sv",
    "build/eco/src/rtl/sq_frame_table.sv",
    "build/eco/src/rtl/sq_free_pool.sv",
    "build/eco/src/rtl/sq_ingress.sv",
    "build/eco/src/rtl/sq_iso_and.sv",
    "build/eco/src/rtl/sq_iso_clamps.sv",
    "build/eco/src/rtl/sq_iso_or.sv",
    "build/eco/src/rtl/sq_map_cache.sv",
    "build/eco/src/rtl/sq_mbist.sv",
    "build/eco/src/rtl/sq_order_tracker.sv",
    "build/eco/src/rtl/sq_page_buffer.sv",
    "build/eco/src/rtl/sq_passthrough.sv",
    "build/eco/src/rtl/sq_power_ctrl.sv",
    "build/eco/src/rtl/sq_queue_table.sv",
    "build/eco/src/rtl/sq_reset_sync.sv",
    "build/eco/src/rtl/sq_spill_refill.sv",
    "build/eco/src/rtl/sq_spill_sched.sv",
    "build/eco/src/rtl/sq_sram_256x128.sv",
    "build/eco/src/rtl/sq_sram_256x32.sv",
    "build/eco/src/rtl/sq_sram_256x34.sv",
    "build/eco/src/rtl/sq_sram_256x64.sv",
    "build/eco/src/rtl/sq_sram_64x256.sv",
    "build/eco/src/rtl/sq_sync.sv",
    "build/eco/src/rtl/sq_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sq_tb",
    "files": [
      "build/eco/src/tb/sq_tb_pkg.sv",
      "build/eco/src/tb/sq_axi_memory.sv",
      "build/eco/src/tb/sq_jtag.sv",
      "build/eco/src/tb/sq_traffic.sv",
      "build/eco/src/tb/sq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/config_q12_replies.hex",
      "tests/cases/config_q12_stimulus.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=config",
      "+test=stream",
      "+test=random +seed=1",
      "+test=spill",
      "+test=mapset",
      "+test=resets +then=first_error",
      "+test=power",
      "+test=mbist",
      "+test=latency",
      "+test=workload",
      "+test=workload_miss",
      "+test=churn"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/sq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
