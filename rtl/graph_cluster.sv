// Graph cluster top

module graph_cluster
  import cluster_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  output logic                    mem0_req_valid,
  output logic [REQ_WIDTH-1:0]    mem0_req_flit,
  input  logic                    mem0_req_credit,
  input  logic                    mem0_rsp_valid,
  input  logic [RSP_WIDTH-1:0]    mem0_rsp_flit,
  output logic                    mem0_rsp_credit,
  output logic                    mem1_req_valid,
  output logic [REQ_WIDTH-1:0]    mem1_req_flit,
  input  logic                    mem1_req_credit,
  input  logic                    mem1_rsp_valid,
  input  logic [RSP_WIDTH-1:0]    mem1_rsp_flit,
  output logic                    mem1_rsp_credit,
  output logic                    mem2_req_valid,
  output logic [REQ_WIDTH-1:0]    mem2_req_flit,
  input  logic                    mem2_req_credit,
  input  logic                    mem2_rsp_valid,
  input  logic [RSP_WIDTH-1:0]    mem2_rsp_flit,
  output logic                    mem2_rsp_credit,
  output logic                    mem3_req_valid,
  output logic [REQ_WIDTH-1:0]    mem3_req_flit,
  input  logic                    mem3_req_credit,
  input  logic                    mem3_rsp_valid,
  input  logic [RSP_WIDTH-1:0]    mem3_rsp_flit,
  output logic                    mem3_rsp_credit,
  input  logic                    pt_in_valid,
  input  logic [PT_WIDTH-1:0]     pt_in_data,
  output logic                    pt_out_valid,
  output logic [PT_WIDTH-1:0]     pt_out_data,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int SPINE_CORE_FIRST = TILES * TILE_CHAINS;
  localparam int SPINE_RING_FIRST = SPINE_CORE_FIRST + SPINE_CORE_CHAINS;

  logic [CHANNELS-1:0]                  mem_req_valid;
  logic [CHANNELS-1:0][REQ_WIDTH-1:0]   mem_req_flit;
  logic [CHANNELS-1:0]                  mem_req_credit;
  logic [CHANNELS-1:0]                  mem_rsp_valid;
  logic [CHANNELS-1:0][RSP_WIDTH-1:0]   mem_rsp_flit;
  logic [CHANNELS-1:0]                  mem_rsp_credit;
  logic [TILES-1:0]                     tile_rst_n;
  logic [TILES-1:0]                     tile_req_valid;
  logic [TILES-1:0][TILE_REQ_WIDTH-1:0] tile_req_flit;
  logic [TILES-1:0]                     tile_req_credit;
  logic [CHANNELS-1:0][TILES-1:0]       tile_rsp_valid;
  logic [CHANNELS-1:0][RSP_WIDTH-1:0]   tile_rsp_flit;
  logic [TILES-1:0]                     tile_chunk_req;
  logic [TILES-1:0]                     tile_chunk_valid;
  logic [TILES-1:0]                     tile_chunk_none;
  logic [CHUNK_BITS-1:0]                tile_chunk_index;
  logic [TILES-1:0]                     tile_chunk_done;
  logic                                 tile_cfg_valid;
  logic [CFG_ADDR_BITS-1:0]             tile_cfg_addr;
  logic [31:0]                          tile_cfg_data;
  logic [TILES-1:0][7:0]                tile_drop_count;

  // memory channels
  assign mem0_req_valid = mem_req_valid[0];
  assign mem0_req_flit = mem_req_flit[0];
  assign mem_req_credit[0] = mem0_req_credit;
  assign mem_rsp_valid[0] = mem0_rsp_valid;
  assign mem_rsp_flit[0] = mem0_rsp_flit;
  assign mem0_rsp_credit = mem_rsp_credit[0];

  assign mem1_req_valid = mem_req_valid[1];
  assign mem1_req_flit = mem_req_flit[1];
  assign mem_req_credit[1] = mem1_req_credit;
  assign mem_rsp_valid[1] = mem1_rsp_valid;
  assign mem_rsp_flit[1] = mem1_rsp_flit;
  assign mem1_rsp_credit = mem_rsp_credit[1];

  assign mem2_req_valid = mem_req_valid[2];
  assign mem2_req_flit = mem_req_flit[2];
  assign mem_req_credit[2] = mem2_req_credit;
  assign mem_rsp_valid[2] = mem2_rsp_valid;
  assign mem_rsp_flit[2] = mem2_rsp_flit;
  assign mem2_rsp_credit = mem_rsp_credit[2];

  assign mem3_req_valid = mem_req_valid[3];
  assign mem3_req_flit = mem_req_flit[3];
  assign mem_req_credit[3] = mem3_req_credit;
  assign mem_rsp_valid[3] = mem3_rsp_valid;
  assign mem_rsp_flit[3] = mem3_rsp_flit;
  assign mem3_rsp_credit = mem_rsp_credit[3];

  // spine
  cluster_spine u_spine (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in_core(scan_in[SPINE_CORE_FIRST +: SPINE_CORE_CHAINS]),
    .scan_out_core(scan_out[SPINE_CORE_FIRST +: SPINE_CORE_CHAINS]),
    .scan_in_ring(scan_in[SPINE_RING_FIRST +: SPINE_RING_CHAINS]),
    .scan_out_ring(scan_out[SPINE_RING_FIRST +: SPINE_RING_CHAINS]),
    .mem_req_valid(mem_req_valid),
    .mem_req_flit(mem_req_flit),
    .mem_req_credit(mem_req_credit),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_flit(mem_rsp_flit),
    .mem_rsp_credit(mem_rsp_credit),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .tile_rst_n(tile_rst_n),
    .tile_req_valid(tile_req_valid),
    .tile_req_flit(tile_req_flit),
    .tile_req_credit(tile_req_credit),
    .tile_rsp_valid(tile_rsp_valid),
    .tile_rsp_flit(tile_rsp_flit),
    .tile_chunk_req(tile_chunk_req),
    .tile_chunk_valid(tile_chunk_valid),
    .tile_chunk_none(tile_chunk_none),
    .tile_chunk_index(tile_chunk_index),
    .tile_chunk_done(tile_chunk_done),
    .tile_cfg_valid(tile_cfg_valid),
    .tile_cfg_addr(tile_cfg_addr),
    .tile_cfg_data(tile_cfg_data),
    .tile_drop_count(tile_drop_count)
  );

  // tile 0, top row
  dae_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[0 * TILE_CHAINS +: TILE_CHAINS]),
    .req_valid(tile_req_valid[0]),
    .req_flit(tile_req_flit[0]),
    .req_credit(tile_req_credit[0]),
    .rsp0_valid(tile_rsp_valid[0][0]),
    .rsp0_flit(tile_rsp_flit[0]),
    .rsp1_valid(tile_rsp_valid[1][0]),
    .rsp1_flit(tile_rsp_flit[1]),
    .rsp2_valid(tile_rsp_valid[2][0]),
    .rsp2_flit(tile_rsp_flit[2]),
    .rsp3_valid(tile_rsp_valid[3][0]),
    .rsp3_flit(tile_rsp_flit[3]),
    .chunk_req(tile_chunk_req[0]),
    .chunk_valid(tile_chunk_valid[0]),
    .chunk_none(tile_chunk_none[0]),
    .chunk_index(tile_chunk_index),
    .chunk_done(tile_chunk_done[0]),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .cfg_data(tile_cfg_data),
    .drop_count(tile_drop_count[0])
  );

  // tile 1, top row
  dae_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[1 * TILE_CHAINS +: TILE_CHAINS]),
    .req_valid(tile_req_valid[1]),
    .req_flit(tile_req_flit[1]),
    .req_credit(tile_req_credit[1]),
    .rsp0_valid(tile_rsp_valid[0][1]),
    .rsp0_flit(tile_rsp_flit[0]),
    .rsp1_valid(tile_rsp_valid[1][1]),
    .rsp1_flit(tile_rsp_flit[1]),
    .rsp2_valid(tile_rsp_valid[2][1]),
    .rsp2_flit(tile_rsp_flit[2]),
    .rsp3_valid(tile_rsp_valid[3][1]),
    .rsp3_flit(tile_rsp_flit[3]),
    .chunk_req(tile_chunk_req[1]),
    .chunk_valid(tile_chunk_valid[1]),
    .chunk_none(tile_chunk_none[1]),
    .chunk_index(tile_chunk_index),
    .chunk_done(tile_chunk_done[1]),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .cfg_data(tile_cfg_data),
    .drop_count(tile_drop_count[1])
  );

  // tile 2, top row
  dae_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[2 * TILE_CHAINS +: TILE_CHAINS]),
    .req_valid(tile_req_valid[2]),
    .req_flit(tile_req_flit[2]),
    .req_credit(tile_req_credit[2]),
    .rsp0_valid(tile_rsp_valid[0][2]),
    .rsp0_flit(tile_rsp_flit[0]),
    .rsp1_valid(tile_rsp_valid[1][2]),
    .rsp1_flit(tile_rsp_flit[1]),
    .rsp2_valid(tile_rsp_valid[2][2]),
    .rsp2_flit(tile_rsp_flit[2]),
    .rsp3_valid(tile_rsp_valid[3][2]),
    .rsp3_flit(tile_rsp_flit[3]),
    .chunk_req(tile_chunk_req[2]),
    .chunk_valid(tile_chunk_valid[2]),
    .chunk_none(tile_chunk_none[2]),
    .chunk_index(tile_chunk_index),
    .chunk_done(tile_chunk_done[2]),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .cfg_data(tile_cfg_data),
    .drop_count(tile_drop_count[2])
  );

  // tile 3, top row
  dae_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[3 * TILE_CHAINS +: TILE_CHAINS]),
    .req_valid(tile_req_valid[3]),
    .req_flit(tile_req_flit[3]),
    .req_credit(tile_req_credit[3]),
    .rsp0_valid(tile_rsp_valid[0][3]),
    .rsp0_flit(tile_rsp_flit[0]),
    .rsp1_valid(tile_rsp_valid[1][3]),
    .rsp1_flit(tile_rsp_flit[1]),
    .rsp2_valid(tile_rsp_valid[2][3]),
    .rsp2_flit(tile_rsp_flit[2]),
    .rsp3_valid(tile_rsp_valid[3][3]),
    .rsp3_flit(tile_rsp_flit[3]),
    .chunk_req(tile_chunk_req[3]),
    .chunk_valid(tile_chunk_valid[3]),
    .chunk_none(tile_chunk_none[3]),
    .chunk_index(tile_chunk_index),
    .chunk_done(tile_chunk_done[3]),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .cfg_data(tile_cfg_data),
    .drop_count(tile_drop_count[3])
  );

  // tile 4, bottom row
  dae_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[4 * TILE_CHAINS +: TILE_CHAINS]),
    .req_valid(tile_req_valid[4]),
    .req_flit(tile_req_flit[4]),
    .req_credit(tile_req_credit[4]),
    .rsp0_valid(tile_rsp_valid[0][4]),
    .rsp0_flit(tile_rsp_flit[0]),
    .rsp1_valid(tile_rsp_valid[1][4]),
    .rsp1_flit(tile_rsp_flit[1]),
    .rsp2_valid(tile_rsp_valid[2][4]),
    .rsp2_flit(tile_rsp_flit[2]),
    .rsp3_valid(tile_rsp_valid[3][4]),
    .rsp3_flit(tile_rsp_flit[3]),
    .chunk_req(tile_chunk_req[4]),
    .chunk_valid(tile_chunk_valid[4]),
    .chunk_none(tile_chunk_none[4]),
    .chunk_index(tile_chunk_index),
    .chunk_done(tile_chunk_done[4]),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .cfg_data(tile_cfg_data),
    .drop_count(tile_drop_count[4])
  );

  // tile 5, bottom row
  dae_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[5 * TILE_CHAINS +: TILE_CHAINS]),
    .req_valid(tile_req_valid[5]),
    .req_flit(tile_req_flit[5]),
    .req_credit(tile_req_credit[5]),
    .rsp0_valid(tile_rsp_valid[0][5]),
    .rsp0_flit(tile_rsp_flit[0]),
    .rsp1_valid(tile_rsp_valid[1][5]),
    .rsp1_flit(tile_rsp_flit[1]),
    .rsp2_valid(tile_rsp_valid[2][5]),
    .rsp2_flit(tile_rsp_flit[2]),
    .rsp3_valid(tile_rsp_valid[3][5]),
    .rsp3_flit(tile_rsp_flit[3]),
    .chunk_req(tile_chunk_req[5]),
    .chunk_valid(tile_chunk_valid[5]),
    .chunk_none(tile_chunk_none[5]),
    .chunk_index(tile_chunk_index),
    .chunk_done(tile_chunk_done[5]),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .cfg_data(tile_cfg_data),
    .drop_count(tile_drop_count[5])
  );

  // tile 6, bottom row
  dae_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[6 * TILE_CHAINS +: TILE_CHAINS]),
    .req_valid(tile_req_valid[6]),
    .req_flit(tile_req_flit[6]),
    .req_credit(tile_req_credit[6]),
    .rsp0_valid(tile_rsp_valid[0][6]),
    .rsp0_flit(tile_rsp_flit[0]),
    .rsp1_valid(tile_rsp_valid[1][6]),
    .rsp1_flit(tile_rsp_flit[1]),
    .rsp2_valid(tile_rsp_valid[2][6]),
    .rsp2_flit(tile_rsp_flit[2]),
    .rsp3_valid(tile_rsp_valid[3][6]),
    .rsp3_flit(tile_rsp_flit[3]),
    .chunk_req(tile_chunk_req[6]),
    .chunk_valid(tile_chunk_valid[6]),
    .chunk_none(tile_chunk_none[6]),
    .chunk_index(tile_chunk_index),
    .chunk_done(tile_chunk_done[6]),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .cfg_data(tile_cfg_data),
    .drop_count(tile_drop_count[6])
  );

  // tile 7, bottom row
  dae_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[7 * TILE_CHAINS +: TILE_CHAINS]),
    .req_valid(tile_req_valid[7]),
    .req_flit(tile_req_flit[7]),
    .req_credit(tile_req_credit[7]),
    .rsp0_valid(tile_rsp_valid[0][7]),
    .rsp0_flit(tile_rsp_flit[0]),
    .rsp1_valid(tile_rsp_valid[1][7]),
    .rsp1_flit(tile_rsp_flit[1]),
    .rsp2_valid(tile_rsp_valid[2][7]),
    .rsp2_flit(tile_rsp_flit[2]),
    .rsp3_valid(tile_rsp_valid[3][7]),
    .rsp3_flit(tile_rsp_flit[3]),
    .chunk_req(tile_chunk_req[7]),
    .chunk_valid(tile_chunk_valid[7]),
    .chunk_none(tile_chunk_none[7]),
    .chunk_index(tile_chunk_index),
    .chunk_done(tile_chunk_done[7]),
    .cfg_valid(tile_cfg_valid),
    .cfg_addr(tile_cfg_addr),
    .cfg_data(tile_cfg_data),
    .drop_count(tile_drop_count[7])
  );

endmodule
