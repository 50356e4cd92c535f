{
  "top": "castres_rte",
  "files": [
    "rtl/common/castres_pkg.sv",
    "rtl/common/castres_clock_gate.sv",
    "rtl/common/castres_clock_mux.sv",
    "rtl/common/castres_sync.sv",
    "rtl/common/castres_reset_sync.sv",
    "rtl/common/castres_table_ram.sv",
    "rtl/common/castres_sample_ram.sv",
    "rtl/engine/castres_lane_input.sv",
    "rtl/engine/castres_word_buffer.sv",
    "rtl/engine/castres_accumulate.sv",
    "rtl/engine/castres_statistics.sv",
    "rtl/engine/castres_targets.sv",
    "rtl/engine/castres_branch_metric.sv",
    "rtl/engine/castres_acs_unit.sv",
    "rtl/engine/castres_acs.sv",
    "rtl/engine/castres_register_exchange.sv",
    "rtl/engine/castres_llr_output.sv",
    "rtl/engine/castres_engine_mbist.sv",
    "rtl/engine/castres_engine.sv",
    "rtl/top/castres_west_input.sv",
    "rtl/top/castres_config.sv",
    "rtl/top/castres_buffer_control.sv",
    "rtl/top/castres_buffer_mbist.sv",
    "rtl/top/castres_sequencer.sv",
    "rtl/top/castres_merge_divider.sv",
    "rtl/top/castres_merge_hub.sv",
    "rtl/top/castres_east_output.sv",
    "rtl/top/castres_tap.sv",
    "rtl/top/castres_mbist_control.sv",
    "rtl/top/castres_test_control.sv",
    "rtl/top/castres_rte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_engine0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_engine1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_engine2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_engine3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "castres_tb",
    "files": [
      "model/castres_model.sv",
      "tb/castres_stimulus.sv",
      "tb/castres_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift_power",
      "+test=mbist",
      "+test=reestimate",
      "+test=packets",
      "+test=mbist_during_pass",
      "+test=reset_clk_mode_switch",
      "+test=reset_tap",
      "+test=extremes",
      "+test=gaps",
      "+test=config",
      "+test=mbist_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/castres_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "castres_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/castres_rte/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}