{
  "top": "helix_finder",
  "files": [
    "rtl/common/hf_pkg.sv",
    "rtl/common/hf_clock_gate.sv",
    "rtl/common/hf_reset_sync.sv",
    "rtl/common/hf_sram_256x32.sv",
    "rtl/common/hf_sram_256x64.sv",
    "rtl/common/hf_sync.sv",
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
    "rtl/engine/quad_engine.sv",
    "rtl/top/helix_finder.sv",
    "rtl/top/hf_apb_bridge.sv",
    "rtl/top/hf_chain.sv",
    "rtl/top/hf_counter.sv",
    "rtl/top/hf_distributor.sv",
    "rtl/top/hf_engine_port.sv",
    "rtl/top/hf_fifo.sv",
    "rtl/top/hf_lane.sv",
    "rtl/top/hf_pipe.sv",
    "rtl/top/hf_quadrant.sv",
    "rtl/top/hf_regfile.sv",
    "rtl/top/hf_seg_collector.sv",
    "rtl/top/hf_track_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "helix_finder_tb",
    "files": [
      "model/hf_model_pkg.sv",
      "tb/hf_tb_pkg.sv",
      "tb/helix_finder_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracks,segment_queue",
      "+test=boundary,line_search",
      "+test=window,half_limit",
      "+test=skew,timeout_resume",
      "+test=slices,early_close",
      "+test=flood,bin_order,room",
      "+test=resets,reset_pulse,reset_order,reset_wait",
      "+test=apb,late",
      "+test=band",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "quad_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/helix_finder/settings.tcl",
    "sdc": [
      "constraints/helix_finder.func.sdc",
      "constraints/helix_finder.shift.sdc"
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
