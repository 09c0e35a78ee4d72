// Spine work dispenser

module spine_dispenser
  import cluster_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  phase_start,
  input  logic [CHUNK_BITS-1:0] chunk_first,
  input  logic [CHUNK_BITS-1:0] chunk_count,
  input  logic [TILES-1:0]      tile_chunk_req,
  input  logic [TILES-1:0]      tile_chunk_done,
  output logic [TILES-1:0]      tile_chunk_valid,
  output logic [TILES-1:0]      tile_chunk_none,
  output logic [CHUNK_BITS-1:0] tile_chunk_index,
  output logic                  drained
);

  localparam int DONE_BITS = $clog2(TILES + 1);

  logic [TILES-1:0]      request_in;
  logic [TILES-1:0]      done_in;
  logic [TILES-1:0]      pending;
  logic [TILES-1:0]      answered_none;
  logic [TILES-1:0]      first;
  logic [TILES-1:0]      ahead_pending;
  logic [TILES-1:0]      winner;
  logic [TILES-1:0]      first_next;
  logic [TILES-1:0]      grant_now;
  logic [TILES-1:0]      none_now;
  logic                  chunks_left;
  logic                  last_chunk;
  logic [CHUNK_BITS-1:0] granted;
  logic [CHUNK_BITS-1:0] done_count;
  logic [DONE_BITS-1:0]  done_pulses;

  function automatic logic [TILES-1:0] lowest_one(input logic [TILES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // tile port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_in <= '0;
      done_in <= '0;
    end else begin
      request_in <= tile_chunk_req;
      done_in <= tile_chunk_done;
    end
  end

  // one pending tile wins, starting from the pointer
  assign ahead_pending = pending & first;
  assign winner = (ahead_pending != '0) ? lowest_one(ahead_pending) : lowest_one(pending);

  always_comb begin
    for (int j = 0; j < TILES; j++) begin
      first_next[j] = winner[TILES-1];
      for (int t = 0; t < j; t++) begin
        first_next[j] = first_next[j] || winner[t];
      end
    end
  end

  // with no chunk left every pending tile is answered at once
  assign grant_now = chunks_left ? winner : '0;
  assign none_now = chunks_left ? '0 : pending;
  assign last_chunk = granted + 1'b1 == chunk_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      first <= '1;
      tile_chunk_valid <= '0;
      tile_chunk_none <= '0;
    end else begin
      pending <= (pending & ~grant_now & ~none_now) | request_in;
      if (grant_now != '0) begin
        first <= first_next;
      end
      tile_chunk_valid <= grant_now;
      tile_chunk_none <= none_now;
    end
  end

  // chunk range of the phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunks_left <= 1'b0;
      granted <= '0;
      tile_chunk_index <= '0;
    end else if (phase_start) begin
      chunks_left <= chunk_count != '0;
      granted <= '0;
    end else if (grant_now != '0) begin
      chunks_left <= !last_chunk;
      granted <= granted + 1'b1;
      tile_chunk_index <= chunk_first + granted;
    end
  end

  // Count finished chunks. The phase is drained only once every tile has
  // also been told that no chunk is left, so that no request of this phase
  // is still open when the next START arrives.
  always_comb begin
    done_pulses = '0;
    for (int t = 0; t < TILES; t++) begin
      done_pulses = done_pulses + DONE_BITS'(done_in[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      answered_none <= '0;
      drained <= 1'b0;
    end else if (phase_start) begin
      done_count <= '0;
      answered_none <= '0;
      drained <= 1'b0;
    end else begin
      done_count <= done_count + CHUNK_BITS'(done_pulses);
      answered_none <= answered_none | none_now;
      drained <= done_count == chunk_count && answered_none == '1;
    end
  end

  // checks
  one_request_per_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (request_in & pending) == '0);
  done_within_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) done_pulses != '0 |-> done_count + CHUNK_BITS'(done_pulses) <= chunk_count);

endmodule
