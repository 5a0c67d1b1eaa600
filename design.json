{
  "top": "porlock",
  "files": [
    "rtl/porlock_sync.sv",
    "rtl/porlock_reset_sync.sv",
    "rtl/porlock_clock_gate.sv",
    "rtl/porlock_sram.sv",
    "rtl/porlock_pixel_in.sv",
    "rtl/porlock_detector_window.sv",
    "rtl/porlock_detector_peak.sv",
    "rtl/porlock_detector_divider.sv",
    "rtl/porlock_detector_centroid.sv",
    "rtl/porlock_detector_symbol.sv",
    "rtl/porlock_detector_bin.sv",
    "rtl/porlock_detector_queue.sv",
    "rtl/porlock_detector.sv",
    "rtl/porlock_linker_window.sv",
    "rtl/porlock_linker_scorer.sv",
    "rtl/porlock_linker_commit.sv",
    "rtl/porlock_vote.sv",
    "rtl/porlock_linker.sv",
    "rtl/porlock_codebook.sv",
    "rtl/porlock_loader.sv",
    "rtl/porlock_dot_out.sv",
    "rtl/porlock_control_mirror.sv",
    "rtl/porlock_control.sv",
    "rtl/porlock_regfile.sv",
    "rtl/porlock_tap.sv",
    "rtl/porlock_mbist.sv",
    "rtl/porlock.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "porlock_tb",
    "files": [
      "tb/porlock_tb_pkg.sv",
      "tb/porlock_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=tilt",
      "+test=binedge",
      "+test=frames",
      "+test=texture",
      "+test=stray",
      "+test=backpressure",
      "+test=codebook",
      "+test=resets",
      "+test=mbist",
      "+test=disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/porlock_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/porlock_flow.sdc"
    ]
  },
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Aspect Ratio Driven Floorplan for IR Drop and Die Size Reduction",
      "Novel and efficient power grid design for lesser metal layer process SOC's"
    ]
  }
}
