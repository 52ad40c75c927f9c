{
  "top": "lqg_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/mac_lane.sv",
    "rtl/coef_bank.sv",
    "rtl/slope_pipe.sv",
    "rtl/kalman_lane.sv",
    "rtl/kalman_mem.sv",
    "rtl/cmd_pipe.sv",
    "rtl/frame_seq.sv",
    "rtl/axi_slave.sv",
    "rtl/csr.sv",
    "rtl/lqg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8, "target_ns": 8},
    {"port": "axi_clk", "period_ns": 16, "target_ns": 16}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lqg_slice_tb",
    "files": ["tb/lqg_bench_pkg.sv", "tb/lqg_slice_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=frames128", "+test=host", "+test=core_reset", "+test=row", "+test=resets", "+test=malformed", "+test=staging", "+test=enable",
                  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+22"]
  },
  "spec": "doc/spec.rst",
  "model": "model/lqg_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "tools/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
