{
  "top": "aligner",
  "files": [
    "rtl/booth_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/input_stage.sv",
    "rtl/delay_buffer.sv",
    "rtl/resampler.sv",
    "rtl/nco.sv",
    "rtl/rotator.sv",
    "rtl/correlator.sv",
    "rtl/peak_estimator.sv",
    "rtl/tracking_loop.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aligner_tb",
    "files": [
      "model/aligner_model.sv",
      "tb/aligner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=updates",
      "+test=delay_limits",
      "+test=estimates",
      "+test=tracking",
      "+test=stream_errors",
      "+test=code",
      "+test=registers",
      "+test=relock",
      "+test=handshake_reset",
      "+test=estimate_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aligner_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
