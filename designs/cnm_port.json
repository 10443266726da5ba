{
  "top": "cnm_port",
  "files": [
    "rtl/cnm_port.v",
    "rtl/cnm_occupancy_tracker.v",
    "rtl/cnm_detector.v",
    "rtl/cnm_max_stage.v",
    "rtl/cnm_request_select.v",
    "rtl/cnm_request_register.v",
    "rtl/cnm_port_registers.v",
    "rtl/cnm_window_engine.v",
    "rtl/cnm_injection_gate.v",
    "rtl/cnm_window_pipe.v",
    "rtl/cnm_restore.v",
    "rtl/cnm_prefix_adder.v",
    "rtl/cnm_cut_table.v",
    "rtl/cnm_cut_queue.v",
    "rtl/cnm_window_map.v",
    "rtl/cnm_ecc_encode.v",
    "rtl/cnm_ecc_decode.v",
    "rtl/cnm_sram_bank.v",
    "rtl/cnm_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cnm_tb",
    "files": [
      "rtl/cnm.v",
      "rtl/cnm_arbiter.v",
      "rtl/cnm_builder.v",
      "rtl/cnm_event_counter.v",
      "rtl/cnm_first_set.v",
      "rtl/cnm_gated_register.v",
      "rtl/cnm_receive_router.v",
      "rtl/cnm_register_port.v",
      "rtl/cnm_register_port_core_side.v",
      "rtl/cnm_register_port_reg_side.v",
      "rtl/cnm_reset_pipeline.v",
      "rtl/cnm_reset_stage.v",
      "rtl/cnm_reset_sync.v",
      "rtl/cnm_suppression_table.v",
      "rtl/cnm_sync.v",
      "rtl/cnm_top_registers.v",
      "tb/cnm_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cnm_port/config.mk",
    "sdc": [
      "constraints/cnm_port.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Reliability 8051 Design and Implementation and Reliability Evaluation"
    ]
  }
}