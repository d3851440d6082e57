{
  "top": "czt_engine",
  "files": [
    "rtl/czt_sync.sv",
    "rtl/czt_reset_sync.sv",
    "rtl/czt_clock_gate.sv",
    "rtl/czt_quarter_wave.sv",
    "rtl/czt_complex_mult.sv",
    "rtl/czt_butterfly.sv",
    "rtl/czt_chirp_gen.sv",
    "rtl/czt_premult.sv",
    "rtl/czt_coef_unit.sv",
    "rtl/czt_ring_crossing.sv",
    "rtl/czt_ring_radar_port.sv",
    "rtl/czt_ring_node.sv",
    "rtl/czt_work_bank.sv",
    "rtl/czt_kernel_bank.sv",
    "rtl/czt_read_xbar.sv",
    "rtl/czt_write_xbar.sv",
    "rtl/czt_in_stage.sv",
    "rtl/czt_bank_sched.sv",
    "rtl/czt_out_reorder.sv",
    "rtl/czt_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "czt_engine_tb",
    "files": [
      "tb/czt_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=framing",
      "+test=ring",
      "+test=radar_reset",
      "+test=ring_reset",
      "+test=resets_together"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/czt_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/czt_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "window_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
