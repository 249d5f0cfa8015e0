{
  "top": "iqcal",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sine_table.sv",
    "rtl/iqc_sram_512x32.sv",
    "rtl/iqc_sram_256x32.sv",
    "rtl/iqc_comp.sv",
    "rtl/iqc_gen.sv",
    "rtl/iqc_capture.sv",
    "rtl/iqc_corr.sv",
    "rtl/iqc_solver_mac.sv",
    "rtl/iqc_solver_divider.sv",
    "rtl/iqc_solver.sv",
    "rtl/iqc_regport.sv",
    "rtl/iqc_regs.sv",
    "rtl/iqc_bist.sv",
    "rtl/iqcal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sample", "period_ns": 6.510, "target_ns": 6.510},
    {"port": "clk_ctrl",   "period_ns": 25.0,  "target_ns": 25.0}
  ],
  "reset": {"port": "rst_sample_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ctrl_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "iqcal_tb",
    "files": ["tb/iqcal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=calibrate",
      "+test=calibrate +case=cal_second:cal_saturate",
      "+test=cal_errors",
      "+test=regport",
      "+test=reset_sample",
      "+test=reset_ctrl",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=bist",
      "+test=sat"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/iqcal_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
