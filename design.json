{
  "top": "cnm",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cnm_tb",
    "files": [
      "tb/cnm_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arbiter",
      "+test=incast",
      "+test=stalls +seed=2",
      "+test=window",
      "+test=wrap",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=hysteresis",
      "+test=ecc",
      "+test=loop",
      "+test=cuts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cnm_model.py",
  "macros": [
    "fakeram7_256x32",
    "cnm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cnm/config.mk",
    "sdc": [
      "constraints/cnm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_notify_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Reliability 8051 Design and Implementation and Reliability Evaluation"
    ]
  }
}