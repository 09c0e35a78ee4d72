rtl/common/cluster_pkg.sv
rtl/common/clock_gate.sv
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
