{
  "top": "graph_cluster",
  "files": [
    "rtl/common/cluster_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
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
    "rtl/tile/dae_tile.sv",
    "rtl/spine/spine_req_fifo.sv",
    "rtl/spine/spine_allocator.sv",
    "rtl/spine/spine_response.sv",
    "rtl/spine/spine_config.sv",
    "rtl/spine/spine_dispenser.sv",
    "rtl/spine/spine_completion.sv",
    "rtl/spine/spine_pt_stage.sv",
    "rtl/spine/cluster_spine.sv",
    "rtl/graph_cluster.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "graph_cluster_tb",
    "files": [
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
    "config": "flow/graph_cluster/config.mk",
    "sdc": [
      "constraints/graph_cluster/graph_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edge_updates_per_kcycle",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/graph_model_pkg.sv",
  "macros": [
    "dae_tile"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
