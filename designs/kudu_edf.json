{
  "top": "kudu_edf",
  "files": [
    "rtl/common/kudu_pkg.sv",
    "rtl/common/kudu_[!p]*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.1334,
      "target_ns": 2.1334
    },
    {
      "port": "pipe_clk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pipe_clk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pipe_clk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pipe_clk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pipe_clk_4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pipe_clk_5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pipe_clk_6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pipe_clk_7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kudu_tb",
    "files": [
      "model/kudu_model.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_links",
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
  "macros": [
    "fakeram_256x64",
    "kudu_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kudu_edf/setup.tcl",
    "sdc": [
      "constraints/kudu_edf.func.sdc"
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
