// Row-offset prefetch

module offset_prefetch
  import cluster_pkg::*;
  import tile_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   frontier_load,
  input  logic [31:0]                            frontier_word,
  input  logic [31:0]                            chunk_row_address,
  input  logic [OFFSET_SLOTS-1:0][CHANNELS-1:0]  slot_hit,
  input  logic [CHANNELS-1:0][31:0]              response_data,
  input  logic                                   request_grant,
  output logic                                   request_valid,
  output logic [TILE_REQ_WIDTH-1:0]              request_flit,
  input  logic                                   pop,
  output logic                                   head_valid,
  output logic [4:0]                             head_vertex,
  output logic                                   head_reuse,
  output logic [31:0]                            head_start,
  output logic [31:0]                            head_end,
  output logic [OFFSET_SLOTS-1:0]                slot_outstanding,
  output logic                                   idle
);

  // frontier bits still to prefetch
  logic                         pending_clk;
  logic                         vertex_clk;
  logic                         request_clk;
  logic [31:0]                  pending;
  logic [5:0]                   previous_next;
  logic                         previous_valid;
  logic                         end_due;
  logic [4:0]                   due_vertex;

  // vertex queue
  logic [VERTEX_SLOTS-1:0]      vertex_valid;
  logic [VERTEX_SLOTS-1:0]      vertex_reuse;
  logic [4:0]                   vertex_index [VERTEX_SLOTS];
  logic [OFFSET_SLOTS-1:0]      slot_ready;
  logic [OFFSET_SLOTS-1:0][31:0] slot_offset;
  logic [VERTEX_INDEX_BITS-1:0] head;
  logic [VERTEX_INDEX_BITS-1:0] tail;

  // staged request
  logic [SLOT_INDEX_BITS-1:0]   request_slot;
  logic [31:0]                  request_address;

  // next active vertex
  logic [31:0]                  pending_next;
  logic [31:0]                  lowest;
  logic                         consume;
  logic [4:0]                   next_vertex;
  logic                         next_reuse;
  logic                         stage_start;
  logic                         stage_end;
  logic [5:0]                   row_index;

  // Keep the lowest pending bit in a register, so that staging starts from
  // it rather than from the carry chain that finds it.
  assign consume = !end_due && (stage_start || stage_end);

  always_comb begin
    if (frontier_load) begin
      pending_next = frontier_word;
    end else if (consume) begin
      pending_next = pending & ~lowest;
    end else begin
      pending_next = pending;
    end
  end

  // clock the frontier bits only when they change
  clock_gate u_pending_gate (
    .clk(clk),
    .enable(frontier_load | consume | !reset_n),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!reset_n) begin
      pending <= '0;
      lowest <= '0;
    end else begin
      pending <= pending_next;
      lowest <= pending_next & (~pending_next + 1'b1);
    end
  end

  // find the next active vertex
  always_comb begin
    next_vertex = '0;
    for (int i = 0; i < 32; i++) begin
      next_vertex = next_vertex | ({5{lowest[i]}} & 5'(i));
    end
  end

  assign next_reuse = previous_valid && previous_next == {1'b0, next_vertex};

  // stage the start offset of a new vertex, or its end offset
  always_comb begin
    stage_start = 1'b0;
    stage_end = 1'b0;
    if (!request_valid) begin
      if (end_due) begin
        stage_end = 1'b1;
      end else if (|lowest && !vertex_valid[tail]) begin
        stage_start = !next_reuse;
        stage_end = next_reuse;
      end
    end
  end

  always_comb begin
    if (end_due) begin
      row_index = {1'b0, due_vertex} + 6'd1;
    end else if (next_reuse) begin
      row_index = {1'b0, next_vertex} + 6'd1;
    end else begin
      row_index = {1'b0, next_vertex};
    end
  end

  // walk the frontier bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
      end_due <= 1'b0;
      tail <= '0;
      request_valid <= 1'b0;
      request_slot <= '0;
    end else if (frontier_load) begin
      previous_valid <= 1'b0;
    end else begin
      if (stage_start || stage_end) begin
        request_valid <= 1'b1;
        request_slot <= {tail, stage_end};
      end else if (request_grant) begin
        request_valid <= 1'b0;
      end
      if (consume) begin
        previous_valid <= 1'b1;
      end
      if (stage_start) begin
        end_due <= 1'b1;
      end else if (stage_end) begin
        end_due <= 1'b0;
        tail <= tail + 1'b1;
      end
    end
  end

  // record each vertex taken off the frontier
  clock_gate u_vertex_gate (
    .clk(clk),
    .enable(consume | !reset_n),
    .test_enable(scan_en),
    .gated_clk(vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    if (!reset_n) begin
      previous_next <= '0;
      due_vertex <= '0;
    end else if (!frontier_load) begin
      previous_next <= {1'b0, next_vertex} + 6'd1;
      due_vertex <= next_vertex;
    end
  end

  always_ff @(posedge vertex_clk) begin
    for (int v = 0; v < VERTEX_SLOTS; v++) begin
      if (!reset_n) begin
        vertex_index[v] <= '0;
      end else if (tail == VERTEX_INDEX_BITS'(v)) begin
        vertex_index[v] <= next_vertex;
      end
    end
  end

  // address the row offset
  clock_gate u_request_gate (
    .clk(clk),
    .enable(stage_start | stage_end | !reset_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      request_address <= '0;
    end else begin
      request_address <= chunk_row_address + {24'd0, row_index, 2'b00};
    end
  end

  assign request_flit = {OP_READ, TAG_ROW_OFFSET | 9'(request_slot), request_address, 32'd0};

  // fill and pop the vertex queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vertex_valid <= '0;
      vertex_reuse <= '0;
      head <= '0;
    end else begin
      for (int v = 0; v < VERTEX_SLOTS; v++) begin
        if (consume && tail == VERTEX_INDEX_BITS'(v)) begin
          vertex_valid[v] <= 1'b1;
          vertex_reuse[v] <= next_reuse;
        end else if (pop && head == VERTEX_INDEX_BITS'(v)) begin
          vertex_valid[v] <= 1'b0;
        end
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  // track offset slots, even ones for start and odd ones for end offsets
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_ready <= '0;
      slot_outstanding <= '0;
    end else begin
      for (int s = 0; s < OFFSET_SLOTS; s++) begin
        if ((stage_start || stage_end) && {tail, stage_end} == SLOT_INDEX_BITS'(s)) begin
          slot_ready[s] <= 1'b0;
        end else if (|slot_hit[s]) begin
          slot_ready[s] <= 1'b1;
          slot_outstanding[s] <= 1'b0;
        end else if (request_valid && request_grant && request_slot == SLOT_INDEX_BITS'(s)) begin
          slot_outstanding[s] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < OFFSET_SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_fill;
    logic [31:0] slot_store;

    always_comb begin
      slot_fill = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        slot_fill = slot_fill | ({32{slot_hit[s][c]}} & response_data[c]);
      end
    end

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(|slot_hit[s] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_store <= slot_fill;
    end

    assign slot_offset[s] = slot_store;
  end

  // present the head once its offsets are in
  assign head_vertex = vertex_index[head];
  assign head_reuse = vertex_reuse[head];
  assign head_start = slot_offset[{head, 1'b0}];
  assign head_end = slot_offset[{head, 1'b1}];
  assign head_valid = vertex_valid[head] && slot_ready[{head, 1'b1}] && (vertex_reuse[head] || slot_ready[{head, 1'b0}]);

  assign idle = pending == '0 && !end_due && !request_valid && vertex_valid == '0;

endmodule
