{
  "top": "ima",
  "files": [
    "rtl/ima_sync.v",
    "rtl/ima_reset_sync.v",
    "rtl/ima_clock_gate.v",
    "rtl/ima_sram.v",
    "rtl/ima_apb.v",
    "rtl/ima_apb_cdc.v",
    "rtl/ima_depth.v",
    "rtl/ima_regs.v",
    "rtl/ima_alloc.v",
    "rtl/ima_ptab.v",
    "rtl/ima_ctx.v",
    "rtl/ima_agen.v",
    "rtl/ima_pipe.v",
    "rtl/ima_xbar.v",
    "rtl/ima_bank.v",
    "rtl/ima.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ima_tb",
    "files": [
      "tb/ima_model.sv",
      "tb/ima_far_end.sv",
      "tb/ima_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reconfig",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=backpressure",
      "+test=reset",
      "+test=apb",
      "+test=review",
      "+test=pool",
      "+test=depths",
      "+test=switches"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ima_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ima_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
