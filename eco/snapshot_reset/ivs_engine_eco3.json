{
  "top": "ivs_engine",
  "files": [
    "build/ivs_engine_eco3/src/rtl/ivs_pkg.sv",
    "build/ivs_engine_eco3/src/rtl/cell_clock_gate.sv",
    "build/ivs_engine_eco3/src/rtl/node_bank.sv",
    "build/ivs_engine_eco3/src/rtl/slice_bank_array.sv",
    "build/ivs_engine_eco3/src/rtl/slice_issue.sv",
    "build/ivs_engine_eco3/src/rtl/slice_lane.sv",
    "build/ivs_engine_eco3/src/rtl/slice_multiply.sv",
    "build/ivs_engine_eco3/src/rtl/slice_seed.sv",
    "build/ivs_engine_eco3/src/rtl/lattice_slice.sv",
    "build/ivs_engine_eco3/src/rtl/cell_reset_sync.sv",
    "build/ivs_engine_eco3/src/rtl/cell_sync2.sv",
    "build/ivs_engine_eco3/src/rtl/context_ram.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_apb_regs.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_config_sync.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_constants.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_counters.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_delay.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_divider_bank.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_divider_seq.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_egress.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_exp2.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_feedback.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_fixed.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_ingress.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_isqrt_seq.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_multiplier.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_scheduler.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_secant.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_setup.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_spine.sv",
    "build/ivs_engine_eco3/src/rtl/ivs_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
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
    "top": "ivs_engine_tb",
    "files": [
      "build/ivs_engine_eco3/src/tb/ivs_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb",
      "+test=limits",
      "+test=eight",
      "+test=random",
      "+test=iteration_limits",
      "+test=limit_changes",
      "+test=limit_refused",
      "+test=limit_resets",
      "+test=zero_price"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/search.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "lattice_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/ivs_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pricing_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
