{
  "top": "bfd_slice",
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
    "rtl/slice/sl_wheel.sv"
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
      "model/bfd_layout_pkg.sv",
      "model/bfd_frame_pkg.sv",
      "model/bfd_slice_model_pkg.sv",
      "tb/bfd_tb_pkg.sv",
      "tb/bfd_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=basic +admin",
      "+test=hazard +remote_clear",
      "+test=fields",
      "+test=memories",
      "+test=buffer +event_stall +note_admin +note_down +note_order",
      "+test=poll +poll_zero",
      "+test=hash",
      "+test=flood +jitter_one",
      "+test=wheel",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=backpressure +note_up +note_write +note_many"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfd_slice_model_pkg.sv",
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
