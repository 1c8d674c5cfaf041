{
  "top": "bfd_slice",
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
    "build/eco/source/rtl/slice/sl_wheel.sv"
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
    "top": "bfd_slice_tb",
    "files": [
      "build/eco/source/model/bfd_layout_pkg.sv",
      "build/eco/source/model/bfd_frame_pkg.sv",
      "build/eco/source/model/bfd_slice_model_pkg.sv",
      "build/eco/source/tb/bfd_tb_pkg.sv",
      "build/eco/source/tb/bfd_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=basic +admin",
      "+test=hazard",
      "+test=fields",
      "+test=memories",
      "+test=buffer",
      "+test=poll",
      "+test=hash",
      "+test=flood",
      "+test=wheel",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/bfd_slice_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfd_slice/setup.tcl",
    "sdc": [
      "constraints/bfd_slice.sdc"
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
