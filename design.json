{
  "top": "ourense_ceq",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_scramble_pkg.sv",
    "rtl/ceq_sync.sv",
    "rtl/ceq_clock_mux.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_sram_512x32.sv",
    "rtl/ceq_clkgen.sv",
    "rtl/ceq_apb_regs.sv",
    "rtl/ceq_ctrl_port.sv",
    "rtl/ceq_ingress.sv",
    "rtl/ceq_slot_buffer.sv",
    "rtl/ceq_chan_est.sv",
    "rtl/ceq_tap_solver_divider.sv",
    "rtl/ceq_tap_solver_mac.sv",
    "rtl/ceq_tap_solver_core.sv",
    "rtl/ceq_tap_solver.sv",
    "rtl/ceq_lane_window.sv",
    "rtl/ceq_lane_taps.sv",
    "rtl/ceq_lane_fir.sv",
    "rtl/ceq_lane_descrambler.sv",
    "rtl/ceq_lane_despreader.sv",
    "rtl/ceq_lane_fifo.sv",
    "rtl/ceq_lane.sv",
    "rtl/ceq_demapper.sv",
    "rtl/ceq_tracker.sv",
    "rtl/ceq_softbit_fifo.sv",
    "rtl/ourense_ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceq_tb",
    "files": [
      "tb/ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apb_rules",
      "+test=channel_change",
      "+test=coincident",
      "+test=commits",
      "+test=fifo_full",
      "+test=gains",
      "+test=north_words",
      "+test=presetn",
      "+test=rst_n",
      "+test=north_words +dfe_delay=3",
      "+test=deadlines"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ceq/top.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ourense_ceq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chip_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
