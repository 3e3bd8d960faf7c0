{
  "top": "octans_encap",
  "files": [
    "rtl/octans_clock_gate.sv",
    "rtl/octans_clock_mux.sv",
    "rtl/octans_sync.sv",
    "rtl/octans_reset_sync.sv",
    "rtl/octans_sram_256x128.sv",
    "rtl/octans_regfile_64x64.sv",
    "rtl/octans_skid_buffer.sv",
    "rtl/octans_arbiter.sv",
    "rtl/octans_grant_queue.sv",
    "rtl/octans_ingress.sv",
    "rtl/octans_template_store.sv",
    "rtl/octans_merge_select.sv",
    "rtl/octans_merge_rank.sv",
    "rtl/octans_merge_position.sv",
    "rtl/octans_merge_pack.sv",
    "rtl/octans_option_queue.sv",
    "rtl/octans_merge.sv",
    "rtl/octans_inserter_edit.sv",
    "rtl/octans_inserter_shifter.sv",
    "rtl/octans_inserter.sv",
    "rtl/octans_gray_sync.sv",
    "rtl/octans_egress_write.sv",
    "rtl/octans_egress_read.sv",
    "rtl/octans_egress.sv",
    "rtl/octans_axil_slave.sv",
    "rtl/octans_counters.sv",
    "rtl/octans_control.sv",
    "rtl/octans_encap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "octans_encap_tb",
    "files": [
      "tb/octans_encap_tb_axil_monitor.sv",
      "tb/octans_encap_tb_stream_monitor.sv",
      "tb/octans_encap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=full_option",
      "+test=directed",
      "+test=random_1 +seed=1",
      "+test=random_2 +seed=2",
      "+test=late_frame",
      "+test=tables",
      "+test=reset_core +case=random_1 +seed=3",
      "+test=reset_tx +case=workload +seed=4",
      "+test=reset_cfg +case=random_2 +seed=5",
      "+test=reset_sweep +case=workload +seed=6",
      "+test=reset_sweep +case=random_2 +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/octans_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/octans_encap/setup.tcl",
    "sdc": [
      "flow/octans_encap.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
