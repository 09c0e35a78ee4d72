{
  "top": "dae_tile",
  "files": [
    "rtl/common/cluster_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/tile_pkg.sv",
    "rtl/tile/reduce_unit.sv",
    "rtl/tile/tile_register.sv",
    "rtl/tile/response_router.sv",
    "rtl/tile/gather_queue.sv",
    "rtl/tile/exec_lane.sv",
    "rtl/tile/update_buffer.sv",
    "rtl/tile/offset_prefetch.sv",
    "rtl/tile/access_unit.sv",
    "rtl/tile/request_arbiter.sv",
    "rtl/tile/dae_tile.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "graph_cluster_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/spine/spine_req_fifo.sv",
      "rtl/spine/spine_allocator.sv",
      "rtl/spine/spine_response.sv",
      "rtl/spine/spine_config.sv",
      "rtl/spine/spine_dispenser.sv",
      "rtl/spine/spine_completion.sv",
      "rtl/spine/spine_pt_stage.sv",
      "rtl/spine/cluster_spine.sv",
      "rtl/graph_cluster.sv",
      "model/graph_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/graph_setup_pkg.sv",
      "tb/memory_network.sv",
      "tb/ring_agent.sv",
      "tb/graph_cluster_tb.sv",
      "tb/clock_gate_checks.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=config",
      "+test=link_skew",
      "+test=workload",
      "+test=virus",
      "+test=stall",
      "+test=capture"
    ]
  },
  "flow": {
    "config": "flow/dae_tile/config.mk",
    "sdc": [
      "constraints/dae_tile/dae_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/graph_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
