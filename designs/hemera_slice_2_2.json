{
  "top": "hemera_slice",
  "files": [
    "build/release_2_2/src/rtl/common/*.sv",
    "build/release_2_2/src/rtl/sram/hemera_sram_2p_256x32.sv",
    "build/release_2_2/src/rtl/sram/hemera_sram_1p_64x64.sv",
    "build/release_2_2/src/rtl/slice/*.sv"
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
      "build/release_2_2/src/rtl/sram/hemera_sram_1p_1024x64.sv",
      "build/release_2_2/src/rtl/sram/hemera_sram_1p_256x32.sv",
      "build/release_2_2/src/rtl/top/*.sv",
      "build/release_2_2/src/tb/hemera_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
      "+test=token"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hemera_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hemera_slice/func.sdc",
      "constraints/hemera_slice/shift.sdc"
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