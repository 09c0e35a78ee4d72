// Graph cluster spine

module cluster_spine
  import cluster_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 ring_clk,
  input  logic                                 ring_rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [SPINE_CORE_CHAINS-1:0]         scan_in_core,
  output logic [SPINE_CORE_CHAINS-1:0]         scan_out_core,
  input  logic [SPINE_RING_CHAINS-1:0]         scan_in_ring,
  output logic [SPINE_RING_CHAINS-1:0]         scan_out_ring,
  output logic [CHANNELS-1:0]                  mem_req_valid,
  output logic [CHANNELS-1:0][REQ_WIDTH-1:0]   mem_req_flit,
  input  logic [CHANNELS-1:0]                  mem_req_credit,
  input  logic [CHANNELS-1:0]                  mem_rsp_valid,
  input  logic [CHANNELS-1:0][RSP_WIDTH-1:0]   mem_rsp_flit,
  output logic [CHANNELS-1:0]                  mem_rsp_credit,
  input  logic                                 pt_in_valid,
  input  logic [PT_WIDTH-1:0]                  pt_in_data,
  output logic                                 pt_out_valid,
  output logic [PT_WIDTH-1:0]                  pt_out_data,
  output logic [TILES-1:0]                     tile_rst_n,
  input  logic [TILES-1:0]                     tile_req_valid,
  input  logic [TILES-1:0][TILE_REQ_WIDTH-1:0] tile_req_flit,
  output logic [TILES-1:0]                     tile_req_credit,
  output logic [CHANNELS-1:0][TILES-1:0]       tile_rsp_valid,
  output logic [CHANNELS-1:0][RSP_WIDTH-1:0]   tile_rsp_flit,
  input  logic [TILES-1:0]                     tile_chunk_req,
  output logic [TILES-1:0]                     tile_chunk_valid,
  output logic [TILES-1:0]                     tile_chunk_none,
  output logic [CHUNK_BITS-1:0]                tile_chunk_index,
  input  logic [TILES-1:0]                     tile_chunk_done,
  output logic                                 tile_cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]             tile_cfg_addr,
  output logic [31:0]                          tile_cfg_data,
  input  logic [TILES-1:0][7:0]                tile_drop_count
);

  logic                                 core_sync_rst_n;
  logic                                 core_rst_n;
  logic                                 ring_sync_rst_n;
  logic                                 tile_credit_enable;
  logic [TILES-1:0][TILE_REQ_WIDTH-4:0] fifo_head;
  logic [TILES-1:0]                     fifo_pop;
  logic                                 completion_request;
  logic [REQ_WIDTH-1:0]                 completion_flit;
  logic                                 completion_sending;
  logic                                 ack_pending;
  logic                                 report_config_dropped;
  logic                                 report_config_channel;
  logic                                 report_spine_tag;
  logic [CHUNK_BITS-1:0]                chunk_first;
  logic [CHUNK_BITS-1:0]                chunk_count;
  logic [31:0]                          done_addr;
  logic                                 phase_running;
  logic                                 phase_start;
  logic                                 drained;
  logic                                 pt_middle_valid;
  logic [PT_WIDTH-1:0]                  pt_middle_data;

  // core reset
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
  end

  // one reset register for each tile, placed by its pins
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      tile_rst_n[t] <= core_rst_n;
    end
  end

  // ring reset
  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_sync_rst_n)
  );

  // The first tile credit leaves two cycles after the spine's release, when
  // the tile is out of reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_credit_enable <= 1'b0;
    end else begin
      tile_credit_enable <= 1'b1;
    end
  end

  // request FIFOs
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    spine_req_fifo u_req_fifo (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .credit_enable(tile_credit_enable),
      .req_valid(tile_req_valid[t]),
      .req_flit(tile_req_flit[t]),
      .req_credit(tile_req_credit[t]),
      .pop(fifo_pop[t]),
      .head(fifo_head[t])
    );
  end

  // allocator
  spine_allocator u_allocator (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_sync_rst_n),
    .tile_request(tile_req_valid),
    .tile_head(fifo_head),
    .tile_pop(fifo_pop),
    .completion_request(completion_request),
    .completion_flit(completion_flit),
    .completion_sending(completion_sending),
    .mem_req_credit(mem_req_credit),
    .mem_req_valid(mem_req_valid),
    .mem_req_flit(mem_req_flit)
  );

  // response side
  spine_response u_response (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_flit(mem_rsp_flit),
    .mem_rsp_credit(mem_rsp_credit),
    .tile_rsp_valid(tile_rsp_valid),
    .tile_rsp_flit(tile_rsp_flit),
    .completion_sending(completion_sending),
    .ack_pending(ack_pending),
    .report_config_channel(report_config_channel),
    .report_spine_tag(report_spine_tag)
  );

  // configuration decoder
  spine_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .rsp_valid(mem_rsp_valid[0]),
    .rsp_opcode(mem_rsp_flit[0][47:44]),
    .rsp_address(mem_rsp_flit[0][43:32]),
    .held_address(tile_rsp_flit[0][43:32]),
    .held_data(tile_rsp_flit[0][31:0]),
    .completion_sending(completion_sending),
    .chunk_first(chunk_first),
    .chunk_count(chunk_count),
    .done_addr(done_addr),
    .phase_running(phase_running),
    .phase_start(phase_start),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .report_config_dropped(report_config_dropped)
  );

  assign tile_cfg_data = tile_rsp_flit[0][31:0];

  // work dispenser
  spine_dispenser u_dispenser (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase_start(phase_start),
    .chunk_first(chunk_first),
    .chunk_count(chunk_count),
    .tile_chunk_req(tile_chunk_req),
    .tile_chunk_done(tile_chunk_done),
    .tile_chunk_valid(tile_chunk_valid),
    .tile_chunk_none(tile_chunk_none),
    .tile_chunk_index(tile_chunk_index),
    .drained(drained)
  );

  // completion
  spine_completion u_completion (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_drop_count(tile_drop_count),
    .phase_start(phase_start),
    .phase_running(phase_running),
    .drained(drained),
    .ack_pending(ack_pending),
    .completion_sending(completion_sending),
    .done_addr(done_addr),
    .report_config_dropped(report_config_dropped),
    .report_config_channel(report_config_channel),
    .report_spine_tag(report_spine_tag),
    .completion_request(completion_request),
    .completion_flit(completion_flit)
  );

  // pass-through, first stage by the west edge and second by the east edge
  spine_pt_stage u_pt_west (
    .clk(ring_clk),
    .rst_n(ring_sync_rst_n),
    .scan_en(scan_en),
    .in_valid(pt_in_valid),
    .in_data(pt_in_data),
    .out_valid(pt_middle_valid),
    .out_data(pt_middle_data)
  );

  spine_pt_stage u_pt_east (
    .clk(ring_clk),
    .rst_n(ring_sync_rst_n),
    .scan_en(scan_en),
    .in_valid(pt_middle_valid),
    .in_data(pt_middle_data),
    .out_valid(pt_out_valid),
    .out_data(pt_out_data)
  );

  // The scan chains are stitched by the flow, which rewires these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^{scan_in_core, scan_in_ring};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out_core = '0;
  assign scan_out_ring = '0;

endmodule
