rtl/common/cluster_pkg.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/tile/tile_pkg.sv
rtl/tile/reduce_unit.sv
rtl/tile/tile_register.sv
rtl/tile/response_router.sv
rtl/tile/gather_queue.sv
rtl/tile/exec_lane.sv
rtl/tile/update_buffer.sv
rtl/tile/offset_prefetch.sv
rtl/tile/access_unit.sv
rtl/tile/request_arbiter.sv
rtl/tile/dae_tile.sv
rtl/spine/spine_req_fifo.sv
rtl/spine/spine_allocator.sv
rtl/spine/spine_response.sv
rtl/spine/spine_config.sv
rtl/spine/spine_dispenser.sv
rtl/spine/spine_completion.sv
rtl/spine/spine_pt_stage.sv
rtl/spine/cluster_spine.sv
rtl/graph_cluster.sv
