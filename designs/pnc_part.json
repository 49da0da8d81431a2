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
  "bench": {
    "top": "pnc_tb",
    "files": [
      "rtl/pnc_sync.sv",
      "rtl/pnc_reset_sync.sv",
      "rtl/pnc_test_clock_mux.sv",
      "rtl/pnc_rf_32x46.sv",
      "rtl/pnc_stripe_reset.sv",
      "rtl/pnc_stripe_stream.sv",
      "rtl/pnc_stripe_apb.sv",
      "rtl/pnc_stripe_config.sv",
      "rtl/pnc_stripe_pass.sv",
      "rtl/pnc_stripe_gather.sv",
      "rtl/pnc_stripe_filter.sv",
      "rtl/pnc_stripe_frequency.sv",
      "rtl/pnc_stripe_history.sv",
      "rtl/pnc_stripe_time.sv",
      "rtl/pnc_stripe_return.sv",
      "rtl/pnc_stripe_status.sv",
      "rtl/pnc_stripe_output.sv",
      "rtl/pnc_top.sv",
      "tb/pnc_fault_pkg.sv",
      "tb/pnc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=start_stop",
      "+test=frames",
      "+test=pilots",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=parity",
      "+test=counter_clear",
      "+test=clear_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pnc_model.py",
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
