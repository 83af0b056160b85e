{
  "top": "flagfish_amo",
  "files": [
    "rtl/flagfish_clock_gate.sv",
    "rtl/flagfish_sync.sv",
    "rtl/flagfish_reset_sync.sv",
    "rtl/flagfish_sram.sv",
    "rtl/flagfish_lane_prefix.sv",
    "rtl/flagfish_lane_datapath.sv",
    "rtl/flagfish_lane.sv",
    "rtl/flagfish_ingress.sv",
    "rtl/flagfish_match.sv",
    "rtl/flagfish_store.sv",
    "rtl/flagfish_pipe.sv",
    "rtl/flagfish_writeback.sv",
    "rtl/flagfish_apb.sv",
    "rtl/flagfish_regs.sv",
    "rtl/flagfish_amo.sv"
  ],
  "inc": [],
  "defines": {
    "FLAGFISH_LANES": "4"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "flagfish_amo_tb",
    "files": [
      "tb/fakeregfile_32x46.v",
      "tb/flagfish_pool_model.sv",
      "tb/flagfish_apb_master.sv",
      "tb/flagfish_amo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_address",
      "+test=arith",
      "+test=directed",
      "+test=chains",
      "+test=flush_age",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/flagfish_ref.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "distinct_update_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Constructing Zero-deficiency Parallel Prefix Adder of Minimum Depth"
    ]
  }
}
