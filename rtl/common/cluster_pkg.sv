// Graph cluster constants

package cluster_pkg;

  // sizes
  localparam int TILES = 8;
  localparam int CHANNELS = 4;
  localparam int GATHER_DEPTH = 16;
  localparam int UPDATE_ENTRIES = 8;
  localparam int SPINE_FIFO_DEPTH = 6;
  localparam int NET_CREDITS = 8;
  localparam int RSP_CREDITS = 8;
  localparam int TILE_CREDITS = SPINE_FIFO_DEPTH;
  localparam int CREDIT_WAIT = 16;
  localparam int PT_WIDTH = 256;

  // scan chains
  localparam int TILE_CHAINS = 16;
  localparam int SPINE_CORE_CHAINS = 12;
  localparam int SPINE_RING_CHAINS = 2;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + SPINE_CORE_CHAINS + SPINE_RING_CHAINS;

  // flit widths
  localparam int REQ_WIDTH = 80;
  localparam int TILE_REQ_WIDTH = 77;
  localparam int RSP_WIDTH = 48;
  localparam int CHUNK_BITS = 27;
  localparam int CFG_ADDR_BITS = 8;

  // opcodes
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_GATHER = 4'h3;
  localparam logic [3:0] OP_CONFIG = 4'h8;

endpackage
