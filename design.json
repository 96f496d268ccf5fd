{
  "top": "caiman_ddc",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/ddc_sync.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_sram_256x32.sv",
    "rtl/ddc_sram_256x128.sv",
    "rtl/ddc_sram_256x64.sv",
    "rtl/ddc_regfile_2clk.sv",
    "rtl/ddc_ahb_slave.sv",
    "rtl/ddc_cfg_bridge.sv",
    "rtl/ddc_config.sv",
    "rtl/ddc_thru_bus.sv",
    "rtl/ddc_sequencer.sv",
    "rtl/ddc_cov_buffer.sv",
    "rtl/ddc_layer1.sv",
    "rtl/ddc_requant.sv",
    "rtl/ddc_feat_buffer.sv",
    "rtl/ddc_weight_banks.sv",
    "rtl/ddc_csa_tree.sv",
    "rtl/ddc_mac_column.sv",
    "rtl/ddc_mac_array.sv",
    "rtl/ddc_layer3.sv",
    "rtl/ddc_meas_delay.sv",
    "rtl/ddc_scorer.sv",
    "rtl/caiman_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caiman_ddc_tb",
    "files": [
      "model/ddc_model.sv",
      "tb/ddc_bench_pkg.sv",
      "tb/caiman_ddc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=switch",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=extremes",
      "+test=edges",
      "+test=overrun",
      "+test=coef_rewrite",
      "+test=line_pause"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
