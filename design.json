{
  "top": "barberry_tl",
  "files": [
    "rtl/tl_pkg.sv",
    "rtl/barberry_tl.sv",
    "rtl/clock_gate.sv",
    "rtl/iso_clamp.sv",
    "rtl/ram_1r1w_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_align.sv",
    "rtl/rx_credit.sv",
    "rtl/rx_deliver.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_header.sv",
    "rtl/rx_write.sv",
    "rtl/sync_2ff.sv",
    "rtl/tl_aon.sv",
    "rtl/tl_cfg_regs.sv",
    "rtl/tl_copy_engine.sv",
    "rtl/tl_path_copy.sv",
    "rtl/tl_path_table.sv",
    "rtl/tl_port.sv",
    "rtl/tl_power_ctrl.sv",
    "rtl/tl_rx.sv",
    "rtl/tl_status.sv",
    "rtl/tl_status_read.sv",
    "rtl/tl_tx.sv",
    "rtl/tx_count.sv",
    "rtl/tx_credit.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_lanes.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_read.sv",
    "rtl/tx_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tl",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_tl_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barberry_tl_tb",
    "files": [
      "tb/tl_model_pkg.sv",
      "tb/tb_bench_pkg.sv",
      "tb/tb_link_partner.sv",
      "tb/tb_adapter.sv",
      "tb/tb_cfg_driver.sv",
      "tb/tb_power_driver.sv",
      "tb/barberry_tl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=linerate",
      "+test=reset_tl",
      "+test=reset_cfg",
      "+test=power",
      "+test=config_race",
      "+test=errors",
      "+test=teardown",
      "+test=skew",
      "+test=registers",
      "+test=paths"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tl_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "tl_aon"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/barberry_tl_func.sdc",
      "constraints/barberry_tl_pdown.sdc",
      "constraints/barberry_tl_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
