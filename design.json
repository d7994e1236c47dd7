{
  "top": "hop_estimator",
  "files": [
    "rtl/tde_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sincos_table.sv",
    "rtl/derotator.sv",
    "rtl/delay_lane.sv",
    "rtl/power_unit.sv",
    "rtl/bin_correlator.sv",
    "rtl/chip_delay_line.sv",
    "rtl/correlator_config.sv",
    "rtl/accumulator_pipeline.sv",
    "rtl/correlator.sv",
    "rtl/sram_512x16.sv",
    "rtl/input_link.sv",
    "rtl/config_registers.sv",
    "rtl/sample_buffer.sv",
    "rtl/pass_sequencer.sv",
    "rtl/peak_search.sv",
    "rtl/divider.sv",
    "rtl/discriminator.sv",
    "rtl/delay_loop.sv",
    "rtl/frequency_tracker.sv",
    "rtl/output_link.sv",
    "rtl/hop_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hop_estimator_tb",
    "files": [
      "tb/hop_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid_hop",
      "+test=reset_readout",
      "+test=framing",
      "+test=config_straddle",
      "+test=backpressure",
      "+test=drain",
      "+test=zero_and_saturation",
      "+test=gap_after_dwell",
      "+test=dwell_length",
      "+test=edges",
      "+test=random_mix"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/hop_estimator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
