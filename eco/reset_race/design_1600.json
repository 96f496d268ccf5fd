{
  "top": "caiman_ddc",
  "files": [
    "build/caiman_ddc_reset_race/src/rtl/ddc_pkg.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_sync.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_reset_sync.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_clock_gate.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_sram_256x32.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_sram_256x128.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_sram_256x64.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_regfile_2clk.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_ahb_slave.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_cfg_bridge.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_config.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_thru_bus.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_sequencer.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_cov_buffer.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_layer1.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_requant.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_feat_buffer.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_weight_banks.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_csa_tree.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_mac_column.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_mac_array.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_layer3.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_meas_delay.sv",
    "build/caiman_ddc_reset_race/src/rtl/ddc_scorer.sv",
    "build/caiman_ddc_reset_race/src/rtl/caiman_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/caiman_ddc_reset_race/src/model/ddc_model.sv",
      "build/caiman_ddc_reset_race/src/tb/ddc_bench_pkg.sv",
      "build/caiman_ddc_reset_race/src/tb/caiman_ddc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.625",
      "+test=random +seed=1 +period_ns=0.625",
      "+test=random +seed=2 +period_ns=0.625",
      "+test=switch +period_ns=0.625",
      "+test=core_reset +then=reset_race +watchdog_ns=400000 +period_ns=0.625",
      "+test=fabric_reset +period_ns=0.625",
      "+test=ahb +then=flags_off +period_ns=0.625",
      "+test=extremes +period_ns=0.625",
      "+test=edges +period_ns=0.625",
      "+test=overrun +period_ns=0.625",
      "+test=coef_rewrite +period_ns=0.625",
      "+test=line_pause +then=host_1_3 +period_ns=0.625"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/caiman_ddc_reset_race/src/model/ddc_model.sv",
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
      "constraints/release_2_1/func.sdc"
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
