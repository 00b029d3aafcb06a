{
  "top": "geoduck_arf",
  "files": [
    "rtl/arf_apb_core.sv",
    "rtl/arf_apb_port.sv",
    "rtl/arf_apb_regs.sv",
    "rtl/arf_arbiter.sv",
    "rtl/arf_bank.sv",
    "rtl/arf_bank_adder.sv",
    "rtl/arf_bank_ctrl.sv",
    "rtl/arf_bank_lane.sv",
    "rtl/arf_bounds_check.sv",
    "rtl/arf_clear_walker.sv",
    "rtl/arf_clock_gate.sv",
    "rtl/arf_converter.sv",
    "rtl/arf_incrementer.sv",
    "rtl/arf_regfile_int.sv",
    "rtl/arf_regfile_wide.sv",
    "rtl/arf_reset_ctrl.sv",
    "rtl/arf_reset_sync.sv",
    "rtl/arf_return_mux.sv",
    "rtl/arf_row_assembly.sv",
    "rtl/arf_row_output.sv",
    "rtl/arf_skid_buffer.sv",
    "rtl/arf_staging_queue.sv",
    "rtl/arf_staging_ram.sv",
    "rtl/arf_sync.sv",
    "rtl/arf_wb_sequencer.sv",
    "rtl/geoduck_arf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "geoduck_arf_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeregfile_32x46.sv",
      "tb/arf_ref_pkg.sv",
      "tb/geoduck_arf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains,same_bank",
      "+test=acc_vs_wb",
      "+test=clear",
      "+test=bounds,convert",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=wb_cadence",
      "+test=clear_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/arf_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x256",
    "arf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/geoduck_arf/config.mk",
    "sdc": [
      "constraints/geoduck_arf.flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
