{
  "top": "fayette_lin",
  "files": [
    "rtl/fayette_lin_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/reset_tree.sv",
    "rtl/lane_root_step.sv",
    "rtl/lane_root.sv",
    "rtl/lane.sv",
    "rtl/param_stage.sv",
    "rtl/map_buffer.sv",
    "rtl/row_control.sv",
    "rtl/beat_sideband.sv",
    "rtl/output_fifo.sv",
    "rtl/csr_axi.sv",
    "rtl/csr_regs.sv",
    "rtl/status_counters.sv",
    "rtl/row_param_read.sv",
    "rtl/sheet_trigger.sv",
    "rtl/sheet_loop.sv",
    "rtl/sheet_align.sv",
    "rtl/fayette_lin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.356,
      "target_ns": 1.356
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fayette_lin_tb",
    "files": [
      "tb/fayette_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=quarter_load",
      "+test=idle",
      "+test=backpressure",
      "+test=cal_late",
      "+test=cal_ahead",
      "+test=csr",
      "+test=alignment",
      "+test=errors",
      "+test=short_rows",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fayette_lin_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fayette_lin_func.sdc"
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
