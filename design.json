{
  "top": "ifmux",
  "files": [
    "rtl/ifmux_coeffs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/frame_timer.sv",
    "rtl/sram_512x32.sv",
    "rtl/delay_line.sv",
    "rtl/polyphase_lane.sv",
    "rtl/rx_analysis.sv",
    "rtl/rx_bin_dft.sv",
    "rtl/rx_carrier.sv",
    "rtl/tx_carrier.sv",
    "rtl/tx_bin_idft.sv",
    "rtl/tx_synthesis.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/ifmux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifmux_tb",
    "files": [
      "tb/ifmux_model_pkg.sv",
      "tb/ifmux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bins",
      "+test=loops",
      "+test=delay",
      "+test=registers",
      "+test=saturation",
      "+test=reset_converter",
      "+test=reset_register",
      "+test=reset_both",
      "+test=bins +seed=3",
      "+test=reset_converter +seed=2",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ifmux_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ifmux_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_msps",
    "claimed": 10.3125
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
