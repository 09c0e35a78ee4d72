// Tile constants

package tile_pkg;

  import cluster_pkg::*;

  // entry and slot indices
  localparam int GATHER_INDEX_BITS = 4;
  localparam int UPDATE_INDEX_BITS = $clog2(UPDATE_ENTRIES);
  localparam int VERTEX_SLOTS = 4;
  localparam int VERTEX_INDEX_BITS = $clog2(VERTEX_SLOTS);
  localparam int OFFSET_SLOTS = 2 * VERTEX_SLOTS;
  localparam int SLOT_INDEX_BITS = $clog2(OFFSET_SLOTS);

  // A vertex can have both gather queues full and two updates in each of the
  // three lane and buffer stages behind them.
  localparam int COUNT_BITS = $clog2(2 * GATHER_DEPTH + 7);

  // A chunk has at most 32 value writes outstanding.
  localparam int WRITE_COUNT_BITS = 6;

  // request sources, highest priority first
  localparam int REQUEST_SOURCES = 5;
  localparam int SOURCE_WRITEBACK = 0;
  localparam int SOURCE_CHUNK = 1;
  localparam int SOURCE_OLD_VALUE = 2;
  localparam int SOURCE_OFFSET = 3;
  localparam int SOURCE_WALKER = 4;

  // tags
  localparam logic [8:0] TAG_OLD_VALUE = 9'h040;
  localparam logic [8:0] TAG_FRONTIER = 9'h080;
  localparam logic [8:0] TAG_ROW_OFFSET = 9'h090;
  localparam logic [8:0] TAG_VALUE_WRITE = 9'h0C0;
  localparam logic [8:0] TAG_CHANGED_WRITE = 9'h0C1;

  // KERNEL fields
  localparam logic [1:0] REDUCE_MIN = 2'd1;
  localparam logic [1:0] REDUCE_OR = 2'd2;
  localparam logic [1:0] ADDEND_CONSTANT = 2'd1;
  localparam logic [1:0] ADDEND_WEIGHT = 2'd2;

  // tile register addresses on the configuration bus
  localparam logic [7:0] CFG_KERNEL = 8'h00;
  localparam logic [7:0] CFG_ADDEND = 8'h01;
  localparam logic [7:0] CFG_FRONTIER_BASE = 8'h02;
  localparam logic [7:0] CFG_ROW_BASE = 8'h03;
  localparam logic [7:0] CFG_COL_BASE = 8'h04;
  localparam logic [7:0] CFG_WEIGHT_BASE = 8'h05;
  localparam logic [7:0] CFG_IN_BASE = 8'h06;
  localparam logic [7:0] CFG_OUT_BASE = 8'h07;
  localparam logic [7:0] CFG_SUM_BASE = 8'h08;
  localparam logic [7:0] CFG_CHANGED_BASE = 8'h09;
  localparam logic [7:0] CFG_START = 8'hFF;

endpackage
