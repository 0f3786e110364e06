{
  "top": "hemera",
  "files": [
    "build/release_2_2/src/rtl/common/*.sv",
    "build/release_2_2/src/rtl/sram/*.sv",
    "build/release_2_2/src/rtl/slice/*.sv",
    "build/release_2_2/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hemera_tb",
    "files": [
      "build/release_2_2/src/tb/hemera_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=onebin",
      "+test=edges",
      "+test=review",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=taps",
      "+test=load",
      "+test=revision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hemera_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "hemera_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hemera/func.sdc",
      "constraints/hemera/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}