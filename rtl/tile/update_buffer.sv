// Update buffer

module update_buffer
  import cluster_pkg::*;
  import tile_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,
  input  logic                                     reduce_min,
  input  logic                                     reduce_or,
  input  logic [31:0]                              sum_base,
  input  logic [31:0]                              write_base,
  input  logic                                     alloc_valid,
  input  logic [UPDATE_INDEX_BITS-1:0]             alloc_entry,
  input  logic [4:0]                               alloc_vertex,
  input  logic                                     alloc_last,
  input  logic                                     gather_issue_valid,
  input  logic [UPDATE_INDEX_BITS-1:0]             gather_issue_entry,
  input  logic                                     gather_issue_last,
  input  logic                                     old_issue_valid,
  input  logic [UPDATE_INDEX_BITS-1:0]             old_issue_entry,
  input  logic [UPDATE_ENTRIES-1:0][CHANNELS-1:0]  old_hit,
  input  logic [CHANNELS-1:0][31:0]                response_data,
  input  logic [1:0]                               lane_valid,
  input  logic [1:0][UPDATE_INDEX_BITS-1:0]        lane_update_entry,
  input  logic [1:0][31:0]                         lane_value,
  input  logic                                     writeback_grant,
  output logic                                     writeback_valid,
  output logic [TILE_REQ_WIDTH-1:0]                writeback_flit,
  output logic                                     writeback_done,
  output logic [4:0]                               writeback_vertex,
  output logic [UPDATE_ENTRIES-1:0]                entry_free,
  output logic [UPDATE_ENTRIES-1:0]                old_outstanding,
  output logic [1:0]                               accumulating
);

  logic                                  reduce_add;
  logic [31:0]                           identity;
  logic [UPDATE_ENTRIES-1:0]             alloc_hit;

  // entry state
  logic [UPDATE_ENTRIES-1:0]             allocated;
  logic [UPDATE_ENTRIES-1:0]             last_issued;
  logic [UPDATE_ENTRIES-1:0]             old_valid;
  logic [UPDATE_ENTRIES-1:0]             writing;
  logic [COUNT_BITS-1:0]                 count [UPDATE_ENTRIES];
  logic [4:0]                            vertex [UPDATE_ENTRIES];
  logic [UPDATE_ENTRIES-1:0][31:0]       accumulator;
  logic [UPDATE_ENTRIES-1:0][31:0]       old_value;

  // lookup stage
  logic [1:0]                            lookup_valid;
  logic [1:0][UPDATE_ENTRIES-1:0]        lookup_hit;
  logic                                  lookup_same;
  logic [1:0][31:0]                      lookup_value;
  logic                                  same_next;

  // pre-reduce stage
  logic [31:0]                           merged_value;
  logic [1:0][UPDATE_ENTRIES-1:0]        target_hit;
  logic [1:0][31:0]                      target_read;
  logic [1:0][1:0]                       forward_next;
  logic [1:0]                            merge_valid;
  logic [1:0][UPDATE_ENTRIES-1:0]        merge_hit;
  logic                                  merge_double;
  logic [1:0][1:0]                       merge_forward;
  logic [1:0][31:0]                      merge_value;
  logic [1:0][31:0]                      merge_read;

  // accumulate stage
  logic [1:0][31:0]                      accumulate_left;
  logic [1:0][31:0]                      accumulate_result;
  logic [1:0][31:0]                      accumulate_last;

  // write-back stages
  logic [UPDATE_ENTRIES-1:0]             eligible;
  logic [UPDATE_ENTRIES-1:0]             pick;
  logic                                  pick_load;
  logic                                  pick_valid;
  logic [UPDATE_ENTRIES-1:0]             pick_entry;
  logic [31:0]                           pick_accumulator;
  logic [31:0]                           pick_old;
  logic [4:0]                            pick_vertex;
  logic                                  pick_write;
  logic [31:0]                           pick_data;
  logic                                  writeback_load;
  logic                                  writeback_consumed;
  logic                                  writeback_pending;
  logic                                  writeback_write;
  logic [UPDATE_ENTRIES-1:0]             writeback_entry;
  logic [31:0]                           writeback_address;
  logic [31:0]                           writeback_data;
  logic                                  writeback_clk;

  assign reduce_add = !reduce_min && !reduce_or;

  // choose the accumulator start value
  always_comb begin
    if (reduce_min) begin
      identity = '1;
    end else if (reduce_or) begin
      identity = '0;
    end else begin
      identity = sum_base;
    end
  end

  always_comb begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      alloc_hit[e] = alloc_valid && alloc_entry == UPDATE_INDEX_BITS'(e);
    end
  end

  assign entry_free = ~allocated;

  // decode each lane entry and spot a shared vertex
  assign same_next = lane_valid[0] && lane_valid[1] && lane_update_entry[0] == lane_update_entry[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= '0;
      lookup_hit <= '0;
      lookup_same <= 1'b0;
    end else begin
      lookup_valid <= lane_valid;
      lookup_same <= same_next;
      for (int l = 0; l < 2; l++) begin
        for (int e = 0; e < UPDATE_ENTRIES; e++) begin
          lookup_hit[l][e] <= lane_valid[l] && lane_update_entry[l] == UPDATE_INDEX_BITS'(e);
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lookup
    logic        lookup_clk;
    logic [31:0] lookup_store;

    clock_gate u_lookup_gate (
      .clk(clk),
      .enable(lane_valid[l] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      lookup_store <= lane_value[l];
    end

    assign lookup_value[l] = lookup_store;
  end

  // fold both lanes into lane 0 on a shared vertex
  reduce_unit u_merge_reduce (
    .reduce_min(reduce_min),
    .reduce_or(reduce_or),
    .left(lookup_value[0]),
    .right(lookup_value[1]),
    .result(merged_value)
  );

  assign target_hit[0] = lookup_hit[0];
  assign target_hit[1] = lookup_same ? '0 : lookup_hit[1];

  // Read the accumulator a stage early. The entry that a lane reduces in
  // this cycle lands too late for that read, so its result is forwarded.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      target_read[l] = '0;
      for (int e = 0; e < UPDATE_ENTRIES; e++) begin
        target_read[l] = target_read[l] | ({32{target_hit[l][e]}} & accumulator[e]);
      end
      for (int m = 0; m < 2; m++) begin
        forward_next[l][m] = |(target_hit[l] & merge_hit[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= '0;
      merge_hit <= '0;
      merge_double <= 1'b0;
      merge_forward <= '0;
    end else begin
      merge_valid[0] <= lookup_valid[0];
      merge_valid[1] <= lookup_valid[1] && !lookup_same;
      merge_hit <= target_hit;
      merge_double <= lookup_same;
      merge_forward <= forward_next;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_merge
    logic        merge_clk;
    logic [31:0] merge_next;
    logic [31:0] value_store;
    logic [31:0] read_store;

    if (l == 0) begin : g_fold
      assign merge_next = lookup_same ? merged_value : lookup_value[0];
    end else begin : g_pass
      assign merge_next = lookup_value[1];
    end

    clock_gate u_merge_gate (
      .clk(clk),
      .enable(lookup_valid[l] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      value_store <= merge_next;
      read_store <= target_read[l];
    end

    assign merge_value[l] = value_store;
    assign merge_read[l] = read_store;
  end

  assign accumulating[0] = merge_valid[0];
  assign accumulating[1] = merge_valid[1] | merge_double;

  // accumulate, forwarding the last result
  for (genvar l = 0; l < 2; l++) begin : g_accumulate
    logic last_clk;

    always_comb begin
      if (merge_forward[l][0]) begin
        accumulate_left[l] = accumulate_last[0];
      end else if (merge_forward[l][1]) begin
        accumulate_left[l] = accumulate_last[1];
      end else begin
        accumulate_left[l] = merge_read[l];
      end
    end

    reduce_unit u_accumulate_reduce (
      .reduce_min(reduce_min),
      .reduce_or(reduce_or),
      .left(accumulate_left[l]),
      .right(merge_value[l]),
      .result(accumulate_result[l])
    );

    clock_gate u_last_gate (
      .clk(clk),
      .enable(merge_valid[l] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(last_clk)
    );

    always_ff @(posedge last_clk) begin
      accumulate_last[l] <= accumulate_result[l];
    end
  end

  // track entry flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated <= '0;
      last_issued <= '0;
      old_valid <= '0;
      old_outstanding <= '0;
      writing <= '0;
    end else begin
      for (int e = 0; e < UPDATE_ENTRIES; e++) begin
        if (alloc_hit[e]) begin
          allocated[e] <= 1'b1;
          last_issued[e] <= alloc_last;
          old_valid[e] <= reduce_add;
          old_outstanding[e] <= 1'b0;
          writing[e] <= 1'b0;
        end else begin
          if (gather_issue_valid && gather_issue_last && gather_issue_entry == UPDATE_INDEX_BITS'(e)) begin
            last_issued[e] <= 1'b1;
          end
          if (old_issue_valid && old_issue_entry == UPDATE_INDEX_BITS'(e)) begin
            old_outstanding[e] <= 1'b1;
          end
          if (|old_hit[e]) begin
            old_valid[e] <= 1'b1;
            old_outstanding[e] <= 1'b0;
          end
          if (pick_load && pick[e]) begin
            writing[e] <= 1'b1;
          end
          if (writeback_consumed && writeback_entry[e]) begin
            allocated[e] <= 1'b0;
            writing[e] <= 1'b0;
          end
        end
      end
    end
  end

  // record the vertex, clocked only with an allocation
  logic vertex_clk;

  clock_gate u_vertex_gate (
    .clk(clk),
    .enable(alloc_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      if (!reset_n) begin
        vertex[e] <= '0;
      end else if (alloc_hit[e]) begin
        vertex[e] <= alloc_vertex;
      end
    end
  end

  // store accumulator and old value
  for (genvar e = 0; e < UPDATE_ENTRIES; e++) begin : g_entry
    logic                  issue_hit;
    logic                  count_clk;
    logic [COUNT_BITS-1:0] count_store;
    logic        accumulate_hit;
    logic        accumulator_clk;
    logic        old_clk;
    logic [31:0] accumulator_next;
    logic [31:0] accumulator_store;
    logic [31:0] old_fill;
    logic [31:0] old_store;

    assign accumulate_hit = merge_hit[0][e] | merge_hit[1][e];

    // count gathers issued and not yet accumulated
    assign issue_hit = gather_issue_valid && gather_issue_entry == UPDATE_INDEX_BITS'(e);

    clock_gate u_count_gate (
      .clk(clk),
      .enable(alloc_hit[e] | issue_hit | accumulate_hit | !reset_n),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!reset_n) begin
        count_store <= '0;
      end else if (alloc_hit[e]) begin
        count_store <= '0;
      end else begin
        count_store <= count_store + COUNT_BITS'(issue_hit)
                     - COUNT_BITS'(merge_hit[0][e]) - COUNT_BITS'(merge_hit[0][e] && merge_double)
                     - COUNT_BITS'(merge_hit[1][e]);
      end
    end

    assign count[e] = count_store;

    always_comb begin
      if (alloc_hit[e]) begin
        accumulator_next = identity;
      end else if (merge_hit[0][e]) begin
        accumulator_next = accumulate_result[0];
      end else begin
        accumulator_next = accumulate_result[1];
      end
    end

    clock_gate u_accumulator_gate (
      .clk(clk),
      .enable(alloc_hit[e] | accumulate_hit | !reset_n),
      .test_enable(scan_en),
      .gated_clk(accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      accumulator_store <= accumulator_next;
    end

    assign accumulator[e] = accumulator_store;

    always_comb begin
      old_fill = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        old_fill = old_fill | ({32{old_hit[e][c]}} & response_data[c]);
      end
    end

    clock_gate u_old_gate (
      .clk(clk),
      .enable(|old_hit[e] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(old_clk)
    );

    always_ff @(posedge old_clk) begin
      old_store <= old_fill;
    end

    assign old_value[e] = old_store;
  end

  // pick an entry with every gather reduced and its old value present
  always_comb begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      eligible[e] = allocated[e] && !writing[e] && last_issued[e] && old_valid[e] && count[e] == '0;
    end
  end

  assign pick = eligible & (~eligible + 1'b1);
  assign writeback_consumed = writeback_pending && (!writeback_write || writeback_grant);
  assign writeback_load = pick_valid && (!writeback_pending || writeback_consumed);
  assign pick_load = |eligible && (!pick_valid || writeback_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
    end else if (pick_load) begin
      pick_valid <= 1'b1;
      pick_entry <= pick;
    end else if (writeback_load) begin
      pick_valid <= 1'b0;
    end
  end

  always_comb begin
    pick_accumulator = '0;
    pick_old = '0;
    pick_vertex = '0;
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      pick_accumulator = pick_accumulator | ({32{pick_entry[e]}} & accumulator[e]);
      pick_old = pick_old | ({32{pick_entry[e]}} & old_value[e]);
      pick_vertex = pick_vertex | ({5{pick_entry[e]}} & vertex[e]);
    end
  end

  // combine the old value once, outside the accumulate loop
  always_comb begin
    if (reduce_min) begin
      pick_write = pick_accumulator < pick_old;
      pick_data = pick_accumulator;
    end else if (reduce_or) begin
      pick_write = |(pick_accumulator & ~pick_old);
      pick_data = pick_accumulator | pick_old;
    end else begin
      pick_write = 1'b1;
      pick_data = pick_accumulator;
    end
  end

  // register the write-back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_pending <= 1'b0;
      writeback_write <= 1'b0;
      writeback_entry <= '0;
      writeback_vertex <= '0;
    end else if (writeback_load) begin
      writeback_pending <= 1'b1;
      writeback_write <= pick_write;
      writeback_entry <= pick_entry;
      writeback_vertex <= pick_vertex;
    end else if (writeback_consumed) begin
      writeback_pending <= 1'b0;
      writeback_write <= 1'b0;
      writeback_entry <= '0;
    end
  end

  clock_gate u_writeback_gate (
    .clk(clk),
    .enable(writeback_load | !reset_n),
    .test_enable(scan_en),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_address <= write_base + {25'd0, pick_vertex, 2'b00};
    writeback_data <= pick_data;
  end

  assign writeback_valid = writeback_pending && writeback_write;
  assign writeback_done = writeback_valid && writeback_grant;
  assign writeback_flit = {OP_WRITE, TAG_VALUE_WRITE, writeback_address, writeback_data};

  // check that min never rises above either input
  for (genvar l = 0; l < 2; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n)
      reduce_min && merge_valid[l] |-> accumulate_result[l] <= accumulate_left[l] && accumulate_result[l] <= merge_value[l]);
  end

  assert property (@(posedge clk) disable iff (!reset_n)
    reduce_min && lookup_same |-> merged_value <= lookup_value[0] && merged_value <= lookup_value[1]);

endmodule
