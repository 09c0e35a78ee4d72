// Spine configuration decoder

module spine_config
  import cluster_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rsp_valid,
  input  logic [3:0]               rsp_opcode,
  input  logic [11:0]              rsp_address,
  input  logic [11:0]              held_address,
  input  logic [31:0]              held_data,
  input  logic                     completion_sending,
  output logic [CHUNK_BITS-1:0]    chunk_first,
  output logic [CHUNK_BITS-1:0]    chunk_count,
  output logic [31:0]              done_addr,
  output logic                     phase_running,
  output logic                     phase_start,
  output logic                     cfg_valid,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic                     report_config_dropped
);

  localparam logic [11:0] ADDR_CHUNK_FIRST = 12'h000;
  localparam logic [11:0] ADDR_CHUNK_COUNT = 12'h001;
  localparam logic [11:0] ADDR_DONE_ADDR = 12'h002;
  localparam logic [11:0] ADDR_START = 12'h003;
  localparam logic [CFG_ADDR_BITS-1:0] TILE_START = 8'hFF;

  logic        config_write;
  logic        accept;
  logic        dropped;
  logic        start;
  logic        tile_write;
  logic        spine_write;
  logic        config_dropped;

  // decode at the channel 0 port
  assign config_write = rst_n && rsp_valid && rsp_opcode == OP_CONFIG;
  assign accept = config_write && !phase_running;
  assign dropped = config_write && phase_running;
  assign start = accept && rsp_address == ADDR_START;

  // Tile address 0x1FF is not forwarded, because its low byte is the start
  // code on the tile bus.
  assign tile_write = accept && rsp_address[11:8] == 4'h1 && rsp_address[7:0] != TILE_START;

  // Spine registers are written one cycle after the port, from the channel 0
  // broadcast register, to keep the wide write enables off the input path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_write <= 1'b0;
      chunk_first <= '0;
      chunk_count <= '0;
      done_addr <= '0;
    end else begin
      spine_write <= accept && rsp_address[11:8] == 4'h0;
      if (spine_write && held_address == ADDR_CHUNK_FIRST) begin
        chunk_first <= held_data[CHUNK_BITS-1:0];
      end
      if (spine_write && held_address == ADDR_CHUNK_COUNT) begin
        chunk_count <= held_data[CHUNK_BITS-1:0];
      end
      if (spine_write && held_address == ADDR_DONE_ADDR) begin
        done_addr <= held_data;
      end
    end
  end

  // phase state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_running <= 1'b0;
      phase_start <= 1'b0;
    end else begin
      phase_running <= !completion_sending && (phase_running || start);
      phase_start <= start;
    end
  end

  // Tile bus address and valid. The data half of the bus is the channel 0
  // broadcast register, which loads on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
    end else begin
      cfg_valid <= start || tile_write;
      if (start) begin
        cfg_addr <= TILE_START;
      end else if (tile_write) begin
        cfg_addr <= rsp_address[CFG_ADDR_BITS-1:0];
      end
    end
  end

  // dropped writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dropped <= 1'b0;
    end else if (completion_sending) begin
      config_dropped <= 1'b0;
    end else begin
      config_dropped <= config_dropped || dropped;
    end
  end

  assign report_config_dropped = config_dropped || dropped;

  // checks
  start_while_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> !phase_running);
  completion_ends_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) completion_sending |-> phase_running);

endmodule
