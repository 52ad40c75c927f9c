{
  "top": "lqg_slice",
  "files": [
    "build/release23/src/rtl/clock_gate.sv",
    "build/release23/src/rtl/reset_sync.sv",
    "build/release23/src/rtl/sram_512x64.sv",
    "build/release23/src/rtl/sram_256x64.sv",
    "build/release23/src/rtl/sram_256x48.sv",
    "build/release23/src/rtl/mac_lane.sv",
    "build/release23/src/rtl/coef_bank.sv",
    "build/release23/src/rtl/slope_pipe.sv",
    "build/release23/src/rtl/kalman_lane.sv",
    "build/release23/src/rtl/kalman_mem.sv",
    "build/release23/src/rtl/cmd_pipe.sv",
    "build/release23/src/rtl/frame_seq.sv",
    "build/release23/src/rtl/axi_slave.sv",
    "build/release23/src/rtl/csr.sv",
    "build/release23/src/rtl/lqg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "axi_clk",
      "period_ns": 15,
      "target_ns": 15
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lqg_slice_tb",
    "files": [
      "build/release23/src/tb/lqg_bench_pkg.sv",
      "build/release23/src/tb/lqg_slice_tb.sv"
    ],
    "inc": [
      "build/release23/src/tb"
    ],
    "data": [
      "build/release23/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=modes16"
    ],
    "defines": [
      "BENCH_MODES=16"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release23/src/model/lqg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func_133.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
