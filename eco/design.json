{
  "top": "phrae_plp",
  "files": [
    "build/eco/src/rtl/plp_sync.sv",
    "build/eco/src/rtl/plp_reset_sync.sv",
    "build/eco/src/rtl/plp_clock_gate.sv",
    "build/eco/src/rtl/plp_sram_256x128.sv",
    "build/eco/src/rtl/plp_sram_256x64.sv",
    "build/eco/src/rtl/plp_egress_buffer.sv",
    "build/eco/src/rtl/plp_ingress.sv",
    "build/eco/src/rtl/plp_stream.sv",
    "build/eco/src/rtl/plp_parity.sv",
    "build/eco/src/rtl/plp_delta_log.sv",
    "build/eco/src/rtl/plp_die_context.sv",
    "build/eco/src/rtl/plp_scheduler.sv",
    "build/eco/src/rtl/plp_egress.sv",
    "build/eco/src/rtl/plp_apb_regs.sv",
    "build/eco/src/rtl/plp_cdc.sv",
    "build/eco/src/rtl/phrae_plp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco/src/tb/plp_tb_pkg.sv",
      "build/eco/src/tb/phrae_plp_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/plp_model.py",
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
