{
  "top": "lapidary_fxap",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_reset.sv",
    "rtl/mbist_pattern.sv",
    "rtl/sram_bank.sv",
    "rtl/memory_banks.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/tap_ctrl.sv",
    "rtl/axi_slave.sv",
    "rtl/control_delay.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane.sv",
    "rtl/adder_tree.sv",
    "rtl/lane_array.sv",
    "rtl/crossbar.sv",
    "rtl/sample_input.sv",
    "rtl/antinoise_output.sv",
    "rtl/sequencer.sv",
    "rtl/solve_multiplier.sv",
    "rtl/solve_history.sv",
    "rtl/reciprocal.sv",
    "rtl/gram_solve.sv",
    "rtl/fxap_core.sv",
    "rtl/lapidary_fxap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.7505,
      "target_ns": 7.7505
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lapidary_fxap_tb",
    "files": [
      "tb/lapidary_fxap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=axi",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=mbist",
      "+test=tap",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fxap_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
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