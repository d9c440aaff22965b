{
  "top": "phrae_plp",
  "files": [
    "rtl/plp_sync.sv",
    "rtl/plp_reset_sync.sv",
    "rtl/plp_clock_gate.sv",
    "rtl/plp_sram_256x128.sv",
    "rtl/plp_sram_256x64.sv",
    "rtl/plp_egress_buffer.sv",
    "rtl/plp_ingress.sv",
    "rtl/plp_stream.sv",
    "rtl/plp_parity.sv",
    "rtl/plp_delta_log.sv",
    "rtl/plp_die_context.sv",
    "rtl/plp_scheduler.sv",
    "rtl/plp_egress.sv",
    "rtl/plp_apb_regs.sv",
    "rtl/plp_cdc.sv",
    "rtl/phrae_plp.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "phrae_plp_tb",
    "files": [
      "tb/plp_tb_pkg.sv",
      "tb/phrae_plp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=failures",
      "+test=busy",
      "+test=budget",
      "+test=logfull",
      "+test=corereset",
      "+test=apbreset",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/plp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/phrae_plp.func.sdc"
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
