{
  "top": "bfd_top",
  "files": [
    "rtl/common/bfd_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/slice/bfd_slice.sv",
    "rtl/slice/sl_cfg.sv",
    "rtl/slice/sl_evt.sv",
    "rtl/slice/sl_expiry.sv",
    "rtl/slice/sl_lookup.sv",
    "rtl/slice/sl_rx_in.sv",
    "rtl/slice/sl_rx_update.sv",
    "rtl/slice/sl_state_port.sv",
    "rtl/slice/sl_tx_build.sv",
    "rtl/slice/sl_tx_fifo.sv",
    "rtl/slice/sl_tx_fill.sv",
    "rtl/slice/sl_tx_queue.sv",
    "rtl/slice/sl_tx_sum.sv",
    "rtl/slice/sl_wheel.sv",
    "rtl/top/bfd_top.sv",
    "rtl/top/cfg_parse.sv",
    "rtl/top/evt_queue.sv",
    "rtl/top/rec_bank.sv",
    "rtl/top/rx_hash.sv",
    "rtl/top/rx_parse.sv",
    "rtl/top/tx_merge.sv",
    "rtl/top/tx_node.sv",
    "rtl/top/tx_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfd_top_tb",
    "files": [
      "model/bfd_layout_pkg.sv",
      "model/bfd_frame_pkg.sv",
      "model/bfd_slice_model_pkg.sv",
      "model/bfd_top_model_pkg.sv",
      "tb/bfd_tb_pkg.sv",
      "tb/bfd_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=encaps",
      "+test=malformed",
      "+test=config +rx_ready +launch",
      "+test=punt",
      "+test=bringup +admin +hold_events",
      "+test=backpressure +stall +hold_commands",
      "+test=latency +queue",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+9",
      "+test=workload",
      "+test=order",
      "+test=backlog"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfd_top_model_pkg.sv",
  "macros": [
    "bfd_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfd_top/setup.tcl",
    "sdc": [
      "constraints/bfd_top.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
