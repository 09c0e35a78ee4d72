// Response router

module response_router
  import cluster_pkg::*;
  import tile_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         start,
  input  logic [CHANNELS-1:0]                          response_valid,
  input  logic [CHANNELS-1:0][RSP_WIDTH-1:0]           response_flit,
  input  logic [1:0][GATHER_DEPTH-1:0]                 value_outstanding,
  input  logic [1:0][GATHER_DEPTH-1:0]                 weight_outstanding,
  input  logic [UPDATE_ENTRIES-1:0]                    old_outstanding,
  input  logic                                         frontier_outstanding,
  input  logic [OFFSET_SLOTS-1:0]                      slot_outstanding,
  input  logic [WRITE_COUNT_BITS-1:0]                  value_write_count,
  input  logic                                         changed_outstanding,
  output logic [CHANNELS-1:0][31:0]                    response_data,
  output logic [1:0][GATHER_DEPTH-1:0][CHANNELS-1:0]   value_hit,
  output logic [1:0][GATHER_DEPTH-1:0][CHANNELS-1:0]   weight_hit,
  output logic [UPDATE_ENTRIES-1:0][CHANNELS-1:0]      old_hit,
  output logic [CHANNELS-1:0]                          frontier_hit,
  output logic [OFFSET_SLOTS-1:0][CHANNELS-1:0]        slot_hit,
  output logic [2:0]                                   value_ack_count,
  output logic                                         changed_ack,
  output logic [7:0]                                   drop_count
);

  logic [CHANNELS-1:0][8:0] tag;
  logic [CHANNELS-1:0]      repeated;
  logic [CHANNELS-1:0]      first;
  logic [CHANNELS-1:0]      gather_class;
  logic [CHANNELS-1:0]      weight_class;
  logic [CHANNELS-1:0]      old_class;
  logic [CHANNELS-1:0]      slot_class;
  logic [CHANNELS-1:0]      value_ack;
  logic [CHANNELS-1:0]      changed_hit;
  logic [CHANNELS-1:0]      accepted;
  logic [CHANNELS-1:0]      dropped;
  logic [CHANNELS-1:0]      dropped_late;
  logic [2:0]               drop_sum;
  logic [8:0]               drop_total;

  // split the flits
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      tag[c] = response_flit[c][40:32];
      response_data[c] = response_flit[c][31:0];
    end
  end

  // Take a tag once per cycle: a second copy on a later channel finds its
  // request still outstanding and would otherwise fill the slot twice.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      repeated[c] = 1'b0;
      for (int d = 0; d < c; d++) begin
        repeated[c] = repeated[c] | (response_valid[d] && tag[d] == tag[c]);
      end
      first[c] = response_valid[c] && !repeated[c];
    end
  end

  // decode tag classes
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      gather_class[c] = first[c] && tag[c][8:5] == 4'b0000;
      weight_class[c] = first[c] && tag[c][8:5] == 4'b0001;
      old_class[c] = first[c] && tag[c][8:3] == TAG_OLD_VALUE[8:3];
      slot_class[c] = first[c] && tag[c][8:4] == TAG_ROW_OFFSET[8:4];
      frontier_hit[c] = first[c] && tag[c] == TAG_FRONTIER && frontier_outstanding;
      changed_hit[c] = first[c] && tag[c] == TAG_CHANGED_WRITE && changed_outstanding;
    end
  end

  // match each tag against its reservation
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < GATHER_DEPTH; i++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          value_hit[l][i][c] = gather_class[c] && tag[c][4] == l[0] && tag[c][3:0] == GATHER_INDEX_BITS'(i) && value_outstanding[l][i];
          weight_hit[l][i][c] = weight_class[c] && tag[c][4] == l[0] && tag[c][3:0] == GATHER_INDEX_BITS'(i) && weight_outstanding[l][i];
        end
      end
    end
    for (int u = 0; u < UPDATE_ENTRIES; u++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        old_hit[u][c] = old_class[c] && tag[c][2:0] == UPDATE_INDEX_BITS'(u) && old_outstanding[u];
      end
    end
    for (int s = 0; s < OFFSET_SLOTS; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        slot_hit[s][c] = slot_class[c] && tag[c][3:0] == 4'(s) && slot_outstanding[s];
      end
    end
  end

  // Several value writes may be outstanding, so copies of 0xC0 are counted
  // against the write count rather than removed as repeats.
  always_comb begin
    int earlier;
    earlier = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      value_ack[c] = response_valid[c] && tag[c] == TAG_VALUE_WRITE && int'(value_write_count) > earlier;
      if (response_valid[c] && tag[c] == TAG_VALUE_WRITE) begin
        earlier = earlier + 1;
      end
    end
  end

  // count accepted acknowledgments
  always_comb begin
    value_ack_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      value_ack_count = value_ack_count + 3'(value_ack[c]);
    end
  end

  assign changed_ack = |changed_hit;

  // count what no reservation took
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      accepted[c] = frontier_hit[c] | changed_hit[c] | value_ack[c];
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < GATHER_DEPTH; i++) begin
          accepted[c] = accepted[c] | value_hit[l][i][c] | weight_hit[l][i][c];
        end
      end
      for (int u = 0; u < UPDATE_ENTRIES; u++) begin
        accepted[c] = accepted[c] | old_hit[u][c];
      end
      for (int s = 0; s < OFFSET_SLOTS; s++) begin
        accepted[c] = accepted[c] | slot_hit[s][c];
      end
      dropped[c] = response_valid[c] && !accepted[c];
    end
  end

  // Count drops a cycle later, off the acceptance logic. A drop that meets
  // the start of a phase belongs to the old phase and is not counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_late <= '0;
    end else begin
      dropped_late <= dropped;
    end
  end

  always_comb begin
    drop_sum = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      drop_sum = drop_sum + 3'(dropped_late[c]);
    end
  end

  assign drop_total = {1'b0, drop_count} + {6'd0, drop_sum};

  // saturate at 255 and clear at the start of a phase
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else if (start) begin
      drop_count <= '0;
    end else if (drop_total[8]) begin
      drop_count <= '1;
    end else begin
      drop_count <= drop_total[7:0];
    end
  end

endmodule
