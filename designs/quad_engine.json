{
  "top": "quad_engine",
  "files": [
    "rtl/common/hf_pkg.sv",
    "rtl/common/hf_clock_gate.sv",
    "rtl/common/hf_reset_sync.sv",
    "rtl/common/hf_sram_256x64.sv",
    "rtl/engine/qe_angle_pkg.sv",
    "rtl/engine/qe_column.sv",
    "rtl/engine/qe_config.sv",
    "rtl/engine/qe_dbin_eval.sv",
    "rtl/engine/qe_div_step.sv",
    "rtl/engine/qe_intake.sv",
    "rtl/engine/qe_map.sv",
    "rtl/engine/qe_search.sv",
    "rtl/engine/qe_seg_fifo.sv",
    "rtl/engine/qe_store.sv",
    "rtl/engine/quad_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quad_engine_tb",
    "files": [
      "model/hf_model_pkg.sv",
      "tb/hf_tb_pkg.sv",
      "tb/quad_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=map",
      "+test=store",
      "+test=search",
      "+test=window",
      "+test=segfifo",
      "+test=admission",
      "+test=cfg,reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload",
      "+test=band"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/quad_engine/settings.tcl",
    "sdc": [
      "constraints/quad_engine.func.sdc",
      "constraints/quad_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
