{
  "top": "dakara_sq",
  "files": [
    "rtl/sq_pkg.sv",
    "rtl/dakara_sq.sv",
    "rtl/sq_clock_gate.sv",
    "rtl/sq_config.sv",
    "rtl/sq_egress.sv",
    "rtl/sq_frame_table.sv",
    "rtl/sq_free_pool.sv",
    "rtl/sq_ingress.sv",
    "rtl/sq_iso_and.sv",
    "rtl/sq_iso_clamps.sv",
    "rtl/sq_iso_or.sv",
    "rtl/sq_map_cache.sv",
    "rtl/sq_mbist.sv",
    "rtl/sq_order_tracker.sv",
    "rtl/sq_page_buffer.sv",
    "rtl/sq_passthrough.sv",
    "rtl/sq_power_ctrl.sv",
    "rtl/sq_queue_table.sv",
    "rtl/sq_reset_sync.sv",
    "rtl/sq_spill_refill.sv",
    "rtl/sq_spill_sched.sv",
    "rtl/sq_sram_256x128.sv",
    "rtl/sq_sram_256x32.sv",
    "rtl/sq_sram_256x34.sv",
    "rtl/sq_sram_256x64.sv",
    "rtl/sq_sram_64x256.sv",
    "rtl/sq_sync.sv",
    "rtl/sq_tap.sv"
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
      "tb/sq_tb_pkg.sv",
      "tb/sq_axi_memory.sv",
      "tb/sq_jtag.sv",
      "tb/sq_traffic.sv",
      "tb/sq_tb.sv"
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
  "model": "model/sq_model.py",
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