{
  "top": "kudu_port",
  "files": [
    "rtl/common/kudu_pkg.sv",
    "rtl/common/kudu_sync.sv",
    "rtl/common/kudu_reset_sync.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "pipe_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "pipe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kudu_tb",
    "files": [
      "rtl/common/kudu_clock_gate.sv",
      "rtl/common/kudu_clock_mux.sv",
      "rtl/common/kudu_sram_256x64.sv",
      "rtl/top/*.sv",
      "model/kudu_model.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_port_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=calendar",
      "+test=incast",
      "+test=config",
      "+test=pacing",
      "+test=idle_gates",
      "+test=registers",
      "+test=send_order",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kudu_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/kudu_port/setup.tcl",
    "sdc": [
      "constraints/kudu_port.func.sdc"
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
