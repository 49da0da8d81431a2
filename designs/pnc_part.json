{
  "top": "pnc_part",
  "files": [
    "rtl/pnc_pkg.sv",
    "rtl/pnc_clock_gate.sv",
    "rtl/pnc_sram_256x34.sv",
    "rtl/pnc_stream_delay.sv",
    "rtl/pnc_part_control.sv",
    "rtl/pnc_part_pilot.sv",
    "rtl/pnc_part_delay_line.sv",
    "rtl/pnc_part_interpolator.sv",
    "rtl/pnc_part_derotator.sv",
    "rtl/pnc_part_slice.sv",
    "rtl/pnc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.93,
      "target_ns": 0.93
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnc_part/config.mk",
    "sdc": [
      "constraints/pnc_part.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
