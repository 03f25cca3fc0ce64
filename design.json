{
  "top": "mayenne_crf",
  "files": [
    "rtl/crf_pkg.sv",
    "rtl/crf_sync.sv",
    "rtl/crf_reset_sync.sv",
    "rtl/crf_clock_gate.sv",
    "rtl/crf_unit_gate.sv",
    "rtl/crf_sram_2p.sv",
    "rtl/crf_sram_1p.sv",
    "rtl/crf_accum.sv",
    "rtl/crf_accum_merge.sv",
    "rtl/crf_classifier.sv",
    "rtl/crf_classifier_lane.sv",
    "rtl/crf_classifier_order.sv",
    "rtl/crf_feature.sv",
    "rtl/crf_feature_divider.sv",
    "rtl/crf_hit_in.sv",
    "rtl/crf_labeler.sv",
    "rtl/crf_labeler_first.sv",
    "rtl/crf_labeler_lowest.sv",
    "rtl/crf_mbist.sv",
    "rtl/crf_mbist_collar.sv",
    "rtl/crf_out.sv",
    "rtl/crf_queue.sv",
    "rtl/crf_regs.sv",
    "rtl/crf_regs_ahb.sv",
    "rtl/crf_regs_core.sv",
    "rtl/crf_regs_counters.sv",
    "rtl/crf_roi.sv",
    "rtl/mayenne_crf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mayenne_crf",
    "files": [
      "model/crf_model_pkg.sv",
      "tb/crf_stimulus_pkg.sv",
      "tb/tb_mayenne_crf.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=random",
      "+test=directed",
      "+test=merges",
      "+test=small",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=regs",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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