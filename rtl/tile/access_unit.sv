// Access unit

module access_unit
  import cluster_pkg::*;
  import tile_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   start,
  input  logic                                   reduce_add,
  input  logic                                   weight_kernel,
  input  logic [31:0]                            frontier_base,
  input  logic [31:0]                            row_base,
  input  logic [31:0]                            col_base,
  input  logic [31:0]                            weight_base,
  input  logic [31:0]                            in_base,
  input  logic [31:0]                            out_base,
  input  logic [31:0]                            changed_base,
  output logic                                   chunk_req,
  input  logic                                   chunk_valid,
  input  logic                                   chunk_none,
  input  logic [CHUNK_BITS-1:0]                  chunk_index,
  output logic                                   chunk_done,
  input  logic [CHANNELS-1:0]                    frontier_hit,
  input  logic [OFFSET_SLOTS-1:0][CHANNELS-1:0]  slot_hit,
  input  logic [CHANNELS-1:0][31:0]              response_data,
  input  logic [2:0]                             value_ack_count,
  input  logic                                   changed_ack,
  output logic                                   frontier_outstanding,
  output logic [OFFSET_SLOTS-1:0]                slot_outstanding,
  output logic [WRITE_COUNT_BITS-1:0]            value_write_count,
  output logic                                   changed_outstanding,
  output logic                                   chunk_request_valid,
  output logic [TILE_REQ_WIDTH-1:0]              chunk_request_flit,
  input  logic                                   chunk_grant,
  output logic                                   old_request_valid,
  output logic [TILE_REQ_WIDTH-1:0]              old_request_flit,
  input  logic                                   old_grant,
  output logic                                   offset_request_valid,
  output logic [TILE_REQ_WIDTH-1:0]              offset_request_flit,
  input  logic                                   offset_grant,
  output logic                                   walker_request_valid,
  output logic [TILE_REQ_WIDTH-1:0]              walker_request_flit,
  input  logic                                   walker_grant,
  input  logic                                   writeback_grant,
  input  logic                                   writeback_done,
  input  logic [4:0]                             writeback_vertex,
  input  logic [1:0][GATHER_DEPTH-1:0]           gather_free,
  output logic [1:0]                             reserve_valid,
  output logic [GATHER_INDEX_BITS-1:0]           reserve_entry,
  output logic [UPDATE_INDEX_BITS-1:0]           reserve_update_entry,
  output logic [1:0]                             weight_issue_valid,
  output logic [GATHER_INDEX_BITS-1:0]           weight_issue_entry,
  input  logic [UPDATE_ENTRIES-1:0]              update_free,
  output logic                                   alloc_valid,
  output logic [UPDATE_INDEX_BITS-1:0]           alloc_entry,
  output logic [4:0]                             alloc_vertex,
  output logic                                   alloc_last,
  output logic                                   gather_issue_valid,
  output logic [UPDATE_INDEX_BITS-1:0]           gather_issue_entry,
  output logic                                   gather_issue_last,
  output logic                                   old_issue_valid,
  output logic [UPDATE_INDEX_BITS-1:0]           old_issue_entry,
  output logic [31:0]                            write_base
);

  typedef enum logic [2:0] {
    CHUNK_IDLE,
    CHUNK_WAIT_GRANT,
    CHUNK_FRONTIER,
    CHUNK_WAIT_FRONTIER,
    CHUNK_RUN,
    CHUNK_CHANGED,
    CHUNK_DRAIN,
    CHUNK_DONE
  } chunk_state_t;

  chunk_state_t                 state;
  logic                         chunk_clk;
  logic                         walker_clk;
  logic                         old_clk;
  logic                         changed_clk;
  logic                         chunk_grant_seen;
  logic                         chunk_finished;
  logic [31:0]                  chunk_row_address;
  logic [31:0]                  chunk_in_address;
  logic [31:0]                  frontier_address;
  logic [31:0]                  changed_address;
  logic                         chunk_request_write;
  logic [31:0]                  changed_word;
  logic                         frontier_load;
  logic [31:0]                  frontier_word;

  // prefetch
  logic                         prefetch_idle;
  logic                         head_valid;
  logic [4:0]                   head_vertex;
  logic                         head_reuse;
  logic [31:0]                  head_start;
  logic [31:0]                  head_end;

  // next vertex, staged off the prefetch queue
  logic                         stage_load;
  logic                         staged_valid;
  logic [4:0]                   staged_vertex;
  logic [31:0]                  staged_start;
  logic [31:0]                  staged_end;
  logic [31:0]                  previous_end;
  logic                         stage_clk;

  // vertex setup
  logic                         setup;
  logic [31:0]                  list_length;
  logic                         list_borrow;
  logic                         list_nonempty;
  logic [UPDATE_ENTRIES-1:0]    update_pick;

  // walker
  logic                         walker_active;
  logic                         weight_phase;
  logic [UPDATE_INDEX_BITS-1:0] walker_entry;
  logic [31:0]                  remaining;
  logic [31:0]                  gather_address;
  logic [31:0]                  weight_address;
  logic                         next_lane;
  logic                         weight_lane;
  logic [GATHER_INDEX_BITS-1:0] weight_entry;
  logic [1:0]                   lane_open;
  logic [1:0][GATHER_DEPTH-1:0] lane_pick;
  logic [1:0][GATHER_INDEX_BITS-1:0] lane_entry;
  logic                         gather_lane;
  logic                         gather_grant;
  logic                         weight_grant;
  logic                         last_gather;

  // old-value read
  logic [UPDATE_INDEX_BITS-1:0] old_request_entry;
  logic [31:0]                  old_request_address;

  // run the chunk handshake
  assign chunk_grant_seen = state == CHUNK_WAIT_GRANT && chunk_valid;
  assign frontier_load = state == CHUNK_WAIT_FRONTIER && |frontier_hit;
  assign frontier_outstanding = state == CHUNK_WAIT_FRONTIER;
  assign chunk_finished = state == CHUNK_RUN && prefetch_idle && !staged_valid && !walker_active && !old_request_valid && &update_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= CHUNK_IDLE;
      chunk_req <= 1'b0;
      chunk_done <= 1'b0;
      chunk_request_valid <= 1'b0;
      chunk_request_write <= 1'b0;
      changed_outstanding <= 1'b0;
    end else begin
      chunk_req <= 1'b0;
      chunk_done <= 1'b0;
      case (state)
        CHUNK_IDLE: begin
          if (start) begin
            state <= CHUNK_WAIT_GRANT;
            chunk_req <= 1'b1;
          end
        end
        CHUNK_WAIT_GRANT: begin
          if (chunk_valid) begin
            state <= CHUNK_FRONTIER;
            chunk_request_valid <= 1'b1;
            chunk_request_write <= 1'b0;
          end else if (chunk_none) begin
            state <= CHUNK_IDLE;
          end
        end
        CHUNK_FRONTIER: begin
          if (chunk_grant) begin
            state <= CHUNK_WAIT_FRONTIER;
            chunk_request_valid <= 1'b0;
          end
        end
        CHUNK_WAIT_FRONTIER: begin
          if (frontier_load) begin
            state <= CHUNK_RUN;
          end
        end
        CHUNK_RUN: begin
          if (chunk_finished) begin
            state <= CHUNK_CHANGED;
            chunk_request_valid <= 1'b1;
            chunk_request_write <= 1'b1;
          end
        end
        CHUNK_CHANGED: begin
          if (chunk_grant) begin
            state <= CHUNK_DRAIN;
            chunk_request_valid <= 1'b0;
            changed_outstanding <= 1'b1;
          end
        end
        CHUNK_DRAIN: begin
          if (changed_ack) begin
            changed_outstanding <= 1'b0;
          end
          if (value_write_count == '0 && !changed_outstanding) begin
            state <= CHUNK_DONE;
            chunk_done <= 1'b1;
          end
        end
        CHUNK_DONE: begin
          state <= CHUNK_WAIT_GRANT;
          chunk_req <= 1'b1;
        end
      endcase
    end
  end

  // compute chunk addresses at the grant
  clock_gate u_chunk_gate (
    .clk(clk),
    .enable(chunk_grant_seen | !reset_n),
    .test_enable(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    frontier_address <= frontier_base + {3'd0, chunk_index, 2'b00};
    changed_address <= changed_base + {3'd0, chunk_index, 2'b00};
    chunk_row_address <= row_base + {chunk_index[24:0], 7'd0};
    chunk_in_address <= in_base + {chunk_index[24:0], 7'd0};
    write_base <= (reduce_add ? out_base : in_base) + {chunk_index[24:0], 7'd0};
  end

  assign chunk_request_flit = chunk_request_write
                            ? {OP_WRITE, TAG_CHANGED_WRITE, changed_address, changed_word}
                            : {OP_READ, TAG_FRONTIER, frontier_address, 32'd0};

  // take the frontier word
  always_comb begin
    frontier_word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      frontier_word = frontier_word | ({32{frontier_hit[c]}} & response_data[c]);
    end
  end

  // mark each vertex written in this chunk
  clock_gate u_changed_gate (
    .clk(clk),
    .enable(frontier_load | writeback_done | !reset_n),
    .test_enable(scan_en),
    .gated_clk(changed_clk)
  );

  always_ff @(posedge changed_clk) begin
    if (!reset_n) begin
      changed_word <= '0;
    end else if (frontier_load) begin
      changed_word <= '0;
    end else if (writeback_done) begin
      changed_word[writeback_vertex] <= 1'b1;
    end
  end

  // count value writes until they are acknowledged
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value_write_count <= '0;
    end else begin
      value_write_count <= value_write_count + WRITE_COUNT_BITS'(writeback_grant) - WRITE_COUNT_BITS'(value_ack_count);
    end
  end

  offset_prefetch u_offset_prefetch (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .frontier_load(frontier_load),
    .frontier_word(frontier_word),
    .chunk_row_address(chunk_row_address),
    .slot_hit(slot_hit),
    .response_data(response_data),
    .request_grant(offset_grant),
    .request_valid(offset_request_valid),
    .request_flit(offset_request_flit),
    .pop(stage_load),
    .head_valid(head_valid),
    .head_vertex(head_vertex),
    .head_reuse(head_reuse),
    .head_start(head_start),
    .head_end(head_end),
    .slot_outstanding(slot_outstanding),
    .idle(prefetch_idle)
  );

  // Stage the head vertex with its start offset resolved. A vertex that
  // directly follows the previous one starts at that vertex's end offset,
  // which was never read into its own start slot.
  assign stage_load = head_valid && (!staged_valid || setup);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
      staged_vertex <= '0;
    end else if (stage_load) begin
      staged_valid <= 1'b1;
      staged_vertex <= head_vertex;
    end else if (setup) begin
      staged_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load | !reset_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_start <= head_reuse ? previous_end : head_start;
    staged_end <= head_end;
    previous_end <= head_end;
  end

  // set up the next vertex
  assign setup = staged_valid && !walker_active && !old_request_valid && |update_free;
  assign {list_borrow, list_length} = {1'b0, staged_end} - {1'b0, staged_start};
  assign list_nonempty = !list_borrow && list_length != '0;
  assign update_pick = update_free & (~update_free + 1'b1);

  always_comb begin
    alloc_entry = '0;
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      alloc_entry = alloc_entry | ({UPDATE_INDEX_BITS{update_pick[e]}} & UPDATE_INDEX_BITS'(e));
    end
  end

  assign alloc_valid = setup;
  assign alloc_vertex = staged_vertex;
  assign alloc_last = !list_nonempty;

  // choose a lane, alternating
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_open[l] = |gather_free[l];
      lane_pick[l] = gather_free[l] & (~gather_free[l] + 1'b1);
      lane_entry[l] = '0;
      for (int i = 0; i < GATHER_DEPTH; i++) begin
        lane_entry[l] = lane_entry[l] | ({GATHER_INDEX_BITS{lane_pick[l][i]}} & GATHER_INDEX_BITS'(i));
      end
    end
  end

  assign gather_lane = lane_open[next_lane] ? next_lane : !next_lane;

  // issue a gather, then its weight read for the edge-weight addend
  assign walker_request_valid = walker_active && (weight_phase || |lane_open);
  assign walker_request_flit = weight_phase
                             ? {OP_READ, 3'b000, 1'b1, weight_lane, weight_entry, weight_address, 32'd0}
                             : {OP_GATHER, 3'b000, 1'b0, gather_lane, lane_entry[gather_lane], gather_address, in_base};

  assign gather_grant = walker_grant && !weight_phase;
  assign weight_grant = walker_grant && weight_phase;
  assign last_gather = remaining == 32'd1;

  assign reserve_valid[0] = gather_grant && !gather_lane;
  assign reserve_valid[1] = gather_grant && gather_lane;
  assign reserve_entry = lane_entry[gather_lane];
  assign reserve_update_entry = walker_entry;
  assign weight_issue_valid[0] = weight_grant && !weight_lane;
  assign weight_issue_valid[1] = weight_grant && weight_lane;
  assign weight_issue_entry = weight_entry;

  assign gather_issue_valid = gather_grant;
  assign gather_issue_entry = walker_entry;
  assign gather_issue_last = last_gather;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walker_active <= 1'b0;
      weight_phase <= 1'b0;
      walker_entry <= '0;
      next_lane <= 1'b0;
      weight_lane <= 1'b0;
      weight_entry <= '0;
    end else if (setup) begin
      walker_active <= list_nonempty;
      weight_phase <= 1'b0;
      walker_entry <= alloc_entry;
    end else if (gather_grant) begin
      next_lane <= !gather_lane;
      if (weight_kernel) begin
        weight_phase <= 1'b1;
        weight_lane <= gather_lane;
        weight_entry <= lane_entry[gather_lane];
      end else if (last_gather) begin
        walker_active <= 1'b0;
      end
    end else if (weight_grant) begin
      weight_phase <= 1'b0;
      if (remaining == '0) begin
        walker_active <= 1'b0;
      end
    end
  end

  // advance the list position
  clock_gate u_walker_gate (
    .clk(clk),
    .enable(setup | walker_grant | !reset_n),
    .test_enable(scan_en),
    .gated_clk(walker_clk)
  );

  always_ff @(posedge walker_clk) begin
    if (setup) begin
      remaining <= list_length;
      gather_address <= col_base + {staged_start[29:0], 2'b00};
      weight_address <= weight_base + {staged_start[29:0], 2'b00};
    end else if (gather_grant) begin
      remaining <= remaining - 32'd1;
      gather_address <= gather_address + 32'd4;
    end else if (weight_grant) begin
      weight_address <= weight_address + 32'd4;
    end
  end

  // read the old value for min and OR
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      old_request_valid <= 1'b0;
      old_request_entry <= '0;
    end else if (setup) begin
      old_request_valid <= !reduce_add;
      old_request_entry <= alloc_entry;
    end else if (old_grant) begin
      old_request_valid <= 1'b0;
    end
  end

  clock_gate u_old_gate (
    .clk(clk),
    .enable(setup | !reset_n),
    .test_enable(scan_en),
    .gated_clk(old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_request_address <= chunk_in_address + {25'd0, staged_vertex, 2'b00};
  end

  assign old_request_flit = {OP_READ, TAG_OLD_VALUE | 9'(old_request_entry), old_request_address, 32'd0};
  assign old_issue_valid = old_grant;
  assign old_issue_entry = old_request_entry;

endmodule
