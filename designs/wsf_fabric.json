{
  "top": "wsf_fabric",
  "files": [
    "rtl/wsf_clock_gate.v",
    "rtl/wsf_deque.v",
    "rtl/wsf_take_steal_arbiter.v",
    "rtl/wsf_push_port.v",
    "rtl/wsf_pop_port.v",
    "rtl/wsf_dist_port.v",
    "rtl/wsf_steal_engine.v",
    "rtl/wsf_thief.v",
    "rtl/wsf_ring_port.v",
    "rtl/wsf_tile_config.v",
    "rtl/wsf_monitor.v",
    "rtl/wsf_tile.v",
    "rtl/wsf_reset_sync.v",
    "rtl/wsf_ring_stop.v",
    "rtl/wsf_ingress_distributor.v",
    "rtl/wsf_config_decoder.v",
    "rtl/wsf_idle_detector.v",
    "rtl/wsf_fabric.v"
  ],
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wsf_fabric_tb",
    "files": [
      "model/wsf_model_pkg.sv",
      "tb/wsf_fabric_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=deque",
      "+test=affinity",
      "+test=random +seed=1",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=reset_min +seed=2",
      "+test=latency",
      "+test=saturation",
      "+test=workload",
      "+test=ring",
      "+test=kept"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "macros": [
    "wsf_tile",
    "wsf_monitor"
  ],
  "flow": {
    "config": "flow/fabric/config.mk",
    "sdc": [
      "flow/constraints/wsf_fabric.func.sdc"
    ]
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    }
  ],
  "spec": "doc/interface.rst",
  "model": "model/wsf_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
