{
  "top": "tl_aon",
  "files": [
    "rtl/tl_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/tl_cfg_regs.sv",
    "rtl/tl_path_table.sv",
    "rtl/tl_copy_engine.sv",
    "rtl/tl_power_ctrl.sv",
    "rtl/tl_status_read.sv",
    "rtl/tl_aon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_cfg_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "barberry_tl_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "rtl/barberry_tl.sv",
      "rtl/iso_clamp.sv",
      "rtl/ram_1r1w_128x64.sv",
      "rtl/rx_align.sv",
      "rtl/rx_credit.sv",
      "rtl/rx_deliver.sv",
      "rtl/rx_deskew.sv",
      "rtl/rx_header.sv",
      "rtl/rx_write.sv",
      "rtl/tl_path_copy.sv",
      "rtl/tl_port.sv",
      "rtl/tl_rx.sv",
      "rtl/tl_status.sv",
      "rtl/tl_tx.sv",
      "rtl/tx_count.sv",
      "rtl/tx_credit.sv",
      "rtl/tx_ingress.sv",
      "rtl/tx_lanes.sv",
      "rtl/tx_packer.sv",
      "rtl/tx_read.sv",
      "rtl/tx_sched.sv",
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
    "instance": "dut.u_aon",
    "plusargs": [
      "+test=workload +period_clock=clk_cfg",
      "+test=latency +period_clock=clk_cfg",
      "+test=linerate +period_clock=clk_cfg",
      "+test=reset_tl +period_clock=clk_cfg",
      "+test=reset_cfg +period_clock=clk_cfg",
      "+test=power +period_clock=clk_cfg",
      "+test=config_race +period_clock=clk_cfg",
      "+test=errors +period_clock=clk_cfg",
      "+test=teardown +period_clock=clk_cfg",
      "+test=skew +period_clock=clk_cfg",
      "+test=registers +period_clock=clk_cfg",
      "+test=paths +period_clock=clk_cfg"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tl_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tl_aon_func.sdc",
      "constraints/tl_aon_pdown.sdc",
      "constraints/tl_aon_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
