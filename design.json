{
  "top": "tarboro_cfp",
  "files": [
    "rtl/cfp_apb_regs.sv",
    "rtl/cfp_booth_encoder.sv",
    "rtl/cfp_booth_rows.sv",
    "rtl/cfp_clock_gate.sv",
    "rtl/cfp_cordic.sv",
    "rtl/cfp_core_registers.sv",
    "rtl/cfp_csa_tree.sv",
    "rtl/cfp_decorrelation_product.sv",
    "rtl/cfp_divider.sv",
    "rtl/cfp_estimator.sv",
    "rtl/cfp_lane.sv",
    "rtl/cfp_line_check.sv",
    "rtl/cfp_perfusion.sv",
    "rtl/cfp_perfusion_readout.sv",
    "rtl/cfp_pixel_accumulator.sv",
    "rtl/cfp_prefix_adder.sv",
    "rtl/cfp_reset_sync.sv",
    "rtl/cfp_result_port.sv",
    "rtl/cfp_sequential_divider.sv",
    "rtl/cfp_sequential_multiplier.sv",
    "rtl/cfp_squarer_rows.sv",
    "rtl/cfp_sram_256x64.sv",
    "rtl/cfp_sram_512x64.sv",
    "rtl/cfp_stream_in.sv",
    "rtl/cfp_sums_add.sv",
    "rtl/cfp_sums_round.sv",
    "rtl/cfp_sweep_control.sv",
    "rtl/cfp_sync_bit.sv",
    "rtl/tarboro_cfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tarboro_cfp_tb",
    "files": [
      "tb/tarboro_cfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=weak",
      "+case=stream_errors",
      "+case=config_change",
      "+case=perfusion_flat",
      "+case=perfusion_lines",
      "+case=stalls",
      "+case=apb",
      "+case=perfusion_range",
      "+case=counters",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cfp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msamples_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}