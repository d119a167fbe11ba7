{
  "top": "drfe",
  "files": [
    "rtl/drfe_pkg.sv",
    "rtl/drfe_coefficients_pkg.sv",
    "rtl/drfe.sv",
    "rtl/drfe_axi_slave.sv",
    "rtl/drfe_clock_controller.sv",
    "rtl/drfe_clock_gate.sv",
    "rtl/drfe_clock_mux.sv",
    "rtl/drfe_clock_root.sv",
    "rtl/drfe_event_log.sv",
    "rtl/drfe_farrow_lane.sv",
    "rtl/drfe_frame_aligner.sv",
    "rtl/drfe_frame_buffer.sv",
    "rtl/drfe_loop_filter.sv",
    "rtl/drfe_nco.sv",
    "rtl/drfe_phase_detector.sv",
    "rtl/drfe_poly_engine.sv",
    "rtl/drfe_registers.sv",
    "rtl/drfe_reset_sync.sv",
    "rtl/drfe_rotator.sv",
    "rtl/drfe_sample_window.sv",
    "rtl/drfe_sram_1p_256x64.sv",
    "rtl/drfe_sram_1p_512x64.sv",
    "rtl/drfe_sram_2p_512x32.sv",
    "rtl/drfe_sync.sv",
    "rtl/drfe_timetag.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_adc",
      "period_ns": 8.332,
      "target_ns": 8.332
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drfe_tb",
    "files": [
      "tb/drfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=loop_latency",
      "+test=missing_frames",
      "+test=long_dropout",
      "+test=sync_loss",
      "+test=corrupt_headers",
      "+test=boundaries",
      "+test=resets",
      "+test=resets_all",
      "+test=pass_idle_pass",
      "+test=doppler_ramp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drfe_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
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
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
