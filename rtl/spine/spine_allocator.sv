// Spine channel allocator

module spine_allocator
  import cluster_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic [TILES-1:0]                     tile_request,
  input  logic [TILES-1:0][TILE_REQ_WIDTH-4:0] tile_head,
  output logic [TILES-1:0]                     tile_pop,
  input  logic                                 completion_request,
  input  logic [REQ_WIDTH-1:0]                 completion_flit,
  output logic                                 completion_sending,
  input  logic [CHANNELS-1:0]                  mem_req_credit,
  output logic [CHANNELS-1:0]                  mem_req_valid,
  output logic [CHANNELS-1:0][REQ_WIDTH-1:0]   mem_req_flit
);

  localparam int STORED_WIDTH = TILE_REQ_WIDTH - 3;
  localparam int TILE_BITS = $clog2(TILES);
  localparam int CREDIT_BITS = $clog2(NET_CREDITS + 1);
  localparam int RANK_BITS = $clog2(TILES + 2);
  localparam int WAITING_BITS = $clog2(SPINE_FIFO_DEPTH + 2);

  logic [CHANNELS-1:0]                   credit_in;
  logic [CHANNELS-1:0][CREDIT_BITS-1:0]  credit_count;
  logic [CHANNELS-1:0]                   has_credit;
  logic [CHANNELS-1:0][CHANNELS-1:0]     channel_rank;
  logic [TILES-1:0][WAITING_BITS-1:0]    waiting;
  logic [TILES-1:0]                      tile_available;
  logic [TILES-1:0]                      first;
  logic [TILES-1:0][TILES-1:0]           ahead;
  logic [TILES-1:0][CHANNELS-1:0]        tile_rank;
  logic [TILES-1:0][CHANNELS-1:0]        grant;
  logic [TILES-1:0]                      granted_tile;
  logic                                  completion_waiting;
  logic [CHANNELS-1:0]                   completion_grant;
  logic [CHANNELS-1:0]                   granted_channel;
  logic [CHANNELS-1:0][TILES-1:0]        select;
  logic [CHANNELS-1:0]                   completion_select;

  function automatic logic [RANK_BITS-1:0] count_ones(input logic [TILES:0] bits);
    logic [RANK_BITS-1:0] total;
    total = '0;
    for (int i = 0; i <= TILES; i++) begin
      total = total + RANK_BITS'(bits[i]);
    end
    return total;
  endfunction

  // credit port registers and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
      credit_count <= '0;
    end else begin
      credit_in <= mem_req_credit;
      for (int c = 0; c < CHANNELS; c++) begin
        credit_count[c] <= credit_count[c] + CREDIT_BITS'(credit_in[c]) - CREDIT_BITS'(granted_channel[c]);
      end
    end
  end

  // Count the requests that each FIFO holds and that are not granted yet.
  // A request counts from the edge that writes it into the FIFO, taken from
  // the tile's registered valid, so that the credit loop is as long as the
  // FIFO is deep. The grant path still starts at this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        waiting[t] <= waiting[t] + WAITING_BITS'(tile_request[t]) - WAITING_BITS'(granted_tile[t]);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_available[t] = waiting[t] != '0;
    end
  end

  // rank of each channel among those with a credit
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      has_credit[c] = credit_count[c] != '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        channel_rank[c][k] = 1'b0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int below;
      below = 0;
      for (int b = 0; b < c; b++) begin
        below = below + int'(has_credit[b]);
      end
      channel_rank[c][below] = has_credit[c];
    end
  end

  // The completion WRITE goes ahead of every tile. It stays requested until
  // it leaves, so it is masked in the cycle after its grant.
  assign completion_sending = |completion_select;
  assign completion_waiting = completion_request && !completion_sending;

  // Tile j is ahead of tile t when it comes earlier in the order that starts
  // at the pointer. The pointer is kept as a thermometer (first[j] = j is at
  // or after the pointer), so each term is one gate. It moves on by one tile
  // every cycle, which keeps the grant path free of its update.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < TILES; j++) begin
        if (j < t) begin
          ahead[t][j] = first[j] || !first[t];
        end else if (j > t) begin
          ahead[t][j] = first[j] && !first[t];
        end else begin
          ahead[t][j] = 1'b0;
        end
      end
    end
  end

  // rank of each tile among the requesters
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [RANK_BITS-1:0] waiting_ahead;
      waiting_ahead = count_ones({completion_waiting, tile_available & ahead[t]});
      for (int k = 0; k < CHANNELS; k++) begin
        tile_rank[t][k] = waiting_ahead == RANK_BITS'(k);
      end
    end
  end

  // the k-th requester takes the k-th channel with a credit
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        grant[t][c] = tile_available[t] && |(tile_rank[t] & channel_rank[c]);
      end
      granted_tile[t] = |grant[t];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      completion_grant[c] = completion_waiting && channel_rank[c][0];
      granted_channel[c] = completion_grant[c];
      for (int t = 0; t < TILES; t++) begin
        granted_channel[c] = granted_channel[c] || grant[t][c];
      end
    end
  end

  // grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '1;
      select <= '0;
      completion_select <= '0;
    end else begin
      first <= (first == TILES'(1) << (TILES - 1)) ? '1 : first << 1;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int t = 0; t < TILES; t++) begin
          select[c][t] <= grant[t][c];
        end
      end
      completion_select <= completion_grant;
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_pop[t] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        tile_pop[t] = tile_pop[t] || select[c][t];
      end
    end
  end

  // flit multiplexers and channel output registers
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [STORED_WIDTH-1:0] stored;
    logic [TILE_BITS-1:0]    tile_index;
    logic [REQ_WIDTH-1:0]    flit;

    always_comb begin
      stored = '0;
      tile_index = '0;
      for (int t = 0; t < TILES; t++) begin
        if (select[c][t]) begin
          stored = stored | tile_head[t];
          tile_index = tile_index | TILE_BITS'(t);
        end
      end
    end

    always_comb begin
      if (completion_select[c]) begin
        flit = completion_flit;
      end else begin
        flit = {2'b00, stored[STORED_WIDTH-1 -: 2], tile_index, 1'b0, stored[STORED_WIDTH-3:0]};
      end
    end

    always_ff @(posedge clk) begin
      mem_req_flit[c] <= flit;
    end

    // The valid port register takes the synchronizer output, one cycle ahead
    // of the spine reset, so that it is low from the fourth cycle of a reset.
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        mem_req_valid[c] <= 1'b0;
      end else begin
        mem_req_valid[c] <= |select[c] || completion_select[c];
      end
    end

    // checks
    credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count[c] <= CREDIT_BITS'(NET_CREDITS));
    flit_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) granted_channel[c] |-> has_credit[c]);
    one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({select[c], completion_select[c]}));
  end

  no_idle_channel_while_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |(has_credit & ~granted_channel) |-> (tile_available & ~granted_tile) == '0 && !(completion_waiting && completion_grant == '0));

  for (genvar t = 0; t < TILES; t++) begin : g_tile_check
    waiting_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) waiting[t] <= WAITING_BITS'(SPINE_FIFO_DEPTH));
    one_channel_per_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant[t]));
  end

endmodule
