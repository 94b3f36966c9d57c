{
  "top": "fayette_lin",
  "files": [
    "build/m128/src/rtl/fayette_lin_pkg.sv",
    "build/m128/src/rtl/clock_gate.sv",
    "build/m128/src/rtl/sram_256x128.sv",
    "build/m128/src/rtl/reset_tree.sv",
    "build/m128/src/rtl/lane_root_step.sv",
    "build/m128/src/rtl/lane_root.sv",
    "build/m128/src/rtl/lane.sv",
    "build/m128/src/rtl/param_stage.sv",
    "build/m128/src/rtl/map_buffer.sv",
    "build/m128/src/rtl/row_control.sv",
    "build/m128/src/rtl/beat_sideband.sv",
    "build/m128/src/rtl/output_fifo.sv",
    "build/m128/src/rtl/csr_axi.sv",
    "build/m128/src/rtl/csr_regs.sv",
    "build/m128/src/rtl/status_counters.sv",
    "build/m128/src/rtl/row_param_read.sv",
    "build/m128/src/rtl/sheet_trigger.sv",
    "build/m128/src/rtl/sheet_loop.sv",
    "build/m128/src/rtl/sheet_align.sv",
    "build/m128/src/rtl/fayette_lin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/m128/src/tb/fayette_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/m128/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.625",
      "+test=stalls +seed=2 +period_ns=0.625",
      "+test=quarter_load +period_ns=0.625",
      "+test=idle +period_ns=0.625",
      "+test=backpressure +period_ns=0.625",
      "+test=cal_late +period_ns=0.625",
      "+test=cal_ahead +period_ns=0.625",
      "+test=csr +period_ns=0.625",
      "+test=alignment +period_ns=0.625",
      "+test=errors +period_ns=0.625",
      "+test=short_rows +period_ns=0.625",
      "+test=resets +period_ns=0.625"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/m128/src/model/fayette_lin_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/settings.tcl",
    "sdc": [
      "constraints/fayette_lin_1g6_func.sdc"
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
