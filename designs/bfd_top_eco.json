{
  "top": "bfd_top",
  "files": [
    "build/eco/source/rtl/common/bfd_pkg.sv",
    "build/eco/source/rtl/common/clock_gate.sv",
    "build/eco/source/rtl/common/sram_256x128.sv",
    "build/eco/source/rtl/common/sram_256x64.sv",
    "build/eco/source/rtl/common/sram_64x256.sv",
    "build/eco/source/rtl/slice/bfd_slice.sv",
    "build/eco/source/rtl/slice/sl_cfg.sv",
    "build/eco/source/rtl/slice/sl_evt.sv",
    "build/eco/source/rtl/slice/sl_expiry.sv",
    "build/eco/source/rtl/slice/sl_lookup.sv",
    "build/eco/source/rtl/slice/sl_rx_in.sv",
    "build/eco/source/rtl/slice/sl_rx_update.sv",
    "build/eco/source/rtl/slice/sl_state_port.sv",
    "build/eco/source/rtl/slice/sl_tx_build.sv",
    "build/eco/source/rtl/slice/sl_tx_fifo.sv",
    "build/eco/source/rtl/slice/sl_tx_fill.sv",
    "build/eco/source/rtl/slice/sl_tx_queue.sv",
    "build/eco/source/rtl/slice/sl_tx_sum.sv",
    "build/eco/source/rtl/slice/sl_wheel.sv",
    "build/eco/source/rtl/top/bfd_top.sv",
    "build/eco/source/rtl/top/cfg_parse.sv",
    "build/eco/source/rtl/top/evt_queue.sv",
    "build/eco/source/rtl/top/rec_bank.sv",
    "build/eco/source/rtl/top/rx_hash.sv",
    "build/eco/source/rtl/top/rx_parse.sv",
    "build/eco/source/rtl/top/tx_merge.sv",
    "build/eco/source/rtl/top/tx_node.sv",
    "build/eco/source/rtl/top/tx_out.sv"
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
      "build/eco/source/model/bfd_layout_pkg.sv",
      "build/eco/source/model/bfd_frame_pkg.sv",
      "build/eco/source/model/bfd_slice_model_pkg.sv",
      "build/eco/source/model/bfd_top_model_pkg.sv",
      "build/eco/source/tb/bfd_tb_pkg.sv",
      "build/eco/source/tb/bfd_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=encaps",
      "+test=malformed",
      "+test=config",
      "+test=punt",
      "+test=bringup +admin",
      "+test=backpressure",
      "+test=latency",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+9",
      "+test=workload",
      "+test=order",
      "+test=backlog"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/bfd_top_model_pkg.sv",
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
