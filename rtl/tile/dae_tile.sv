// Decoupled access-execute tile

module dae_tile
  import cluster_pkg::*;
  import tile_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out,
  output logic                      req_valid,
  output logic [TILE_REQ_WIDTH-1:0] req_flit,
  input  logic                      req_credit,
  input  logic                      rsp0_valid,
  input  logic [RSP_WIDTH-1:0]      rsp0_flit,
  input  logic                      rsp1_valid,
  input  logic [RSP_WIDTH-1:0]      rsp1_flit,
  input  logic                      rsp2_valid,
  input  logic [RSP_WIDTH-1:0]      rsp2_flit,
  input  logic                      rsp3_valid,
  input  logic [RSP_WIDTH-1:0]      rsp3_flit,
  output logic                      chunk_req,
  input  logic                      chunk_valid,
  input  logic                      chunk_none,
  input  logic [CHUNK_BITS-1:0]     chunk_index,
  output logic                      chunk_done,
  input  logic                      cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  input  logic [31:0]               cfg_data,
  output logic [7:0]                drop_count
);

  // port registers
  logic                             reset_n;
  logic                             credit_in;
  logic [CHANNELS-1:0]              response_valid;
  logic [CHANNELS-1:0][RSP_WIDTH-1:0] response_flit;
  logic                             chunk_valid_in;
  logic                             chunk_none_in;
  logic [CHUNK_BITS-1:0]            chunk_index_in;
  logic                             cfg_valid_in;
  logic [CFG_ADDR_BITS-1:0]         cfg_addr_in;
  logic [31:0]                      cfg_data_in;

  // tile registers
  logic [3:0]                       kernel;
  logic [31:0]                      addend;
  logic [31:0]                      frontier_base;
  logic [31:0]                      row_base;
  logic [31:0]                      col_base;
  logic [31:0]                      weight_base;
  logic [31:0]                      in_base;
  logic [31:0]                      out_base;
  logic [31:0]                      sum_base;
  logic [31:0]                      changed_base;
  logic                             start;
  logic                             reduce_min;
  logic                             reduce_or;
  logic                             reduce_add;
  logic [1:0]                       addend_mode;
  logic                             weight_kernel;

  // response router
  logic [CHANNELS-1:0][31:0]                   response_data;
  logic [1:0][GATHER_DEPTH-1:0][CHANNELS-1:0]  value_hit;
  logic [1:0][GATHER_DEPTH-1:0][CHANNELS-1:0]  weight_hit;
  logic [UPDATE_ENTRIES-1:0][CHANNELS-1:0]     old_hit;
  logic [CHANNELS-1:0]                         frontier_hit;
  logic [OFFSET_SLOTS-1:0][CHANNELS-1:0]       slot_hit;
  logic [2:0]                                  value_ack_count;
  logic                                        changed_ack;

  // gather queues and lanes
  logic [1:0][GATHER_DEPTH-1:0]                gather_free;
  logic [1:0][GATHER_DEPTH-1:0]                gather_ready;
  logic [1:0][GATHER_DEPTH-1:0]                value_outstanding;
  logic [1:0][GATHER_DEPTH-1:0]                weight_outstanding;
  logic [1:0]                                  head_valid;
  logic [1:0][31:0]                            head_value;
  logic [1:0][31:0]                            head_weight;
  logic [1:0][UPDATE_INDEX_BITS-1:0]           head_update_entry;
  logic [1:0]                                  lane_valid;
  logic [1:0][UPDATE_INDEX_BITS-1:0]           lane_update_entry;
  logic [1:0][31:0]                            lane_value;
  logic [1:0]                                  reserve_valid;
  logic [GATHER_INDEX_BITS-1:0]                reserve_entry;
  logic [UPDATE_INDEX_BITS-1:0]                reserve_update_entry;
  logic [1:0]                                  weight_issue_valid;
  logic [GATHER_INDEX_BITS-1:0]                weight_issue_entry;

  // update buffer
  logic [UPDATE_ENTRIES-1:0]                   update_free;
  logic [UPDATE_ENTRIES-1:0]                   old_outstanding;
  logic                                        alloc_valid;
  logic [UPDATE_INDEX_BITS-1:0]                alloc_entry;
  logic [4:0]                                  alloc_vertex;
  logic                                        alloc_last;
  logic                                        gather_issue_valid;
  logic [UPDATE_INDEX_BITS-1:0]                gather_issue_entry;
  logic                                        gather_issue_last;
  logic                                        old_issue_valid;
  logic [UPDATE_INDEX_BITS-1:0]                old_issue_entry;
  logic [31:0]                                 write_base;
  logic                                        writeback_done;
  logic [4:0]                                  writeback_vertex;
  logic [1:0]                                  accumulating;

  // access unit
  logic                                        frontier_outstanding;
  logic [OFFSET_SLOTS-1:0]                     slot_outstanding;
  logic [WRITE_COUNT_BITS-1:0]                 value_write_count;
  logic                                        changed_outstanding;

  // request arbiter
  logic [REQUEST_SOURCES-1:0]                      request_valid;
  logic [REQUEST_SOURCES-1:0][TILE_REQ_WIDTH-1:0]  request_flit;
  logic [REQUEST_SOURCES-1:0]                      grant;

  // Scan chains are stitched in the layout, so the RTL leaves the scan
  // outputs at zero and does not read the scan inputs.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_CHAINS-1:0] scan_in_unread;
  assign scan_in_unread = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // gather the response ports by channel
  logic [CHANNELS-1:0]                port_valid;
  logic [CHANNELS-1:0][RSP_WIDTH-1:0] port_flit;

  assign port_valid = {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid};
  assign port_flit = {rsp3_flit, rsp2_flit, rsp1_flit, rsp0_flit};

  // register the reset and every input at the edge
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      response_valid <= '0;
      chunk_valid_in <= 1'b0;
      chunk_none_in <= 1'b0;
      cfg_valid_in <= 1'b0;
    end else begin
      credit_in <= req_credit;
      response_valid <= port_valid;
      chunk_valid_in <= chunk_valid;
      chunk_none_in <= chunk_none;
      cfg_valid_in <= cfg_valid;
    end
  end

  // Load each data register only with its valid. The spine drives the
  // response buses to all eight tiles, so an ungated register would follow
  // the other tiles' flits in every cycle.
  logic [CHANNELS-1:0] response_clk;
  logic                chunk_clk;
  logic                cfg_clk;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_response_port
    clock_gate u_response_gate (
      .clk(clk),
      .enable(port_valid[c] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(response_clk[c])
    );

    always_ff @(posedge response_clk[c]) begin
      response_flit[c] <= port_flit[c];
    end
  end

  clock_gate u_chunk_gate (
    .clk(clk),
    .enable(chunk_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_index_in <= chunk_index;
  end

  clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_in <= cfg_addr;
    cfg_data_in <= cfg_data;
  end

  // write tile registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kernel <= '0;
    end else if (cfg_valid_in && cfg_addr_in == CFG_KERNEL) begin
      kernel <= cfg_data_in[3:0];
    end
  end

  tile_register u_addend (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_ADDEND),
    .data(cfg_data_in),
    .value(addend)
  );

  tile_register u_frontier_base (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_FRONTIER_BASE),
    .data(cfg_data_in),
    .value(frontier_base)
  );

  tile_register u_row_base (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_ROW_BASE),
    .data(cfg_data_in),
    .value(row_base)
  );

  tile_register u_col_base (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_COL_BASE),
    .data(cfg_data_in),
    .value(col_base)
  );

  tile_register u_weight_base (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_WEIGHT_BASE),
    .data(cfg_data_in),
    .value(weight_base)
  );

  tile_register u_in_base (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_IN_BASE),
    .data(cfg_data_in),
    .value(in_base)
  );

  tile_register u_out_base (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_OUT_BASE),
    .data(cfg_data_in),
    .value(out_base)
  );

  tile_register u_sum_base (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_SUM_BASE),
    .data(cfg_data_in),
    .value(sum_base)
  );

  tile_register u_changed_base (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(cfg_valid_in && cfg_addr_in == CFG_CHANGED_BASE),
    .data(cfg_data_in),
    .value(changed_base)
  );

  assign start = cfg_valid_in && cfg_addr_in == CFG_START;

  // decode the kernel
  assign reduce_min = kernel[1:0] == REDUCE_MIN;
  assign reduce_or = kernel[1:0] == REDUCE_OR;
  assign reduce_add = !reduce_min && !reduce_or;
  assign addend_mode = kernel[3:2];
  assign weight_kernel = addend_mode == ADDEND_WEIGHT;

  response_router u_response_router (
    .clk(clk),
    .reset_n(reset_n),
    .start(start),
    .response_valid(response_valid),
    .response_flit(response_flit),
    .value_outstanding(value_outstanding),
    .weight_outstanding(weight_outstanding),
    .old_outstanding(old_outstanding),
    .frontier_outstanding(frontier_outstanding),
    .slot_outstanding(slot_outstanding),
    .value_write_count(value_write_count),
    .changed_outstanding(changed_outstanding),
    .response_data(response_data),
    .value_hit(value_hit),
    .weight_hit(weight_hit),
    .old_hit(old_hit),
    .frontier_hit(frontier_hit),
    .slot_hit(slot_hit),
    .value_ack_count(value_ack_count),
    .changed_ack(changed_ack),
    .drop_count(drop_count)
  );

  access_unit u_access_unit (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .reduce_add(reduce_add),
    .weight_kernel(weight_kernel),
    .frontier_base(frontier_base),
    .row_base(row_base),
    .col_base(col_base),
    .weight_base(weight_base),
    .in_base(in_base),
    .out_base(out_base),
    .changed_base(changed_base),
    .chunk_req(chunk_req),
    .chunk_valid(chunk_valid_in),
    .chunk_none(chunk_none_in),
    .chunk_index(chunk_index_in),
    .chunk_done(chunk_done),
    .frontier_hit(frontier_hit),
    .slot_hit(slot_hit),
    .response_data(response_data),
    .value_ack_count(value_ack_count),
    .changed_ack(changed_ack),
    .frontier_outstanding(frontier_outstanding),
    .slot_outstanding(slot_outstanding),
    .value_write_count(value_write_count),
    .changed_outstanding(changed_outstanding),
    .chunk_request_valid(request_valid[SOURCE_CHUNK]),
    .chunk_request_flit(request_flit[SOURCE_CHUNK]),
    .chunk_grant(grant[SOURCE_CHUNK]),
    .old_request_valid(request_valid[SOURCE_OLD_VALUE]),
    .old_request_flit(request_flit[SOURCE_OLD_VALUE]),
    .old_grant(grant[SOURCE_OLD_VALUE]),
    .offset_request_valid(request_valid[SOURCE_OFFSET]),
    .offset_request_flit(request_flit[SOURCE_OFFSET]),
    .offset_grant(grant[SOURCE_OFFSET]),
    .walker_request_valid(request_valid[SOURCE_WALKER]),
    .walker_request_flit(request_flit[SOURCE_WALKER]),
    .walker_grant(grant[SOURCE_WALKER]),
    .writeback_grant(grant[SOURCE_WRITEBACK]),
    .writeback_done(writeback_done),
    .writeback_vertex(writeback_vertex),
    .gather_free(gather_free),
    .reserve_valid(reserve_valid),
    .reserve_entry(reserve_entry),
    .reserve_update_entry(reserve_update_entry),
    .weight_issue_valid(weight_issue_valid),
    .weight_issue_entry(weight_issue_entry),
    .update_free(update_free),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_vertex(alloc_vertex),
    .alloc_last(alloc_last),
    .gather_issue_valid(gather_issue_valid),
    .gather_issue_entry(gather_issue_entry),
    .gather_issue_last(gather_issue_last),
    .old_issue_valid(old_issue_valid),
    .old_issue_entry(old_issue_entry),
    .write_base(write_base)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    gather_queue u_gather_queue (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .weight_kernel(weight_kernel),
      .reserve_valid(reserve_valid[l]),
      .reserve_entry(reserve_entry),
      .reserve_update_entry(reserve_update_entry),
      .weight_issue_valid(weight_issue_valid[l]),
      .weight_issue_entry(weight_issue_entry),
      .value_hit(value_hit[l]),
      .weight_hit(weight_hit[l]),
      .response_data(response_data),
      .entry_free(gather_free[l]),
      .entry_ready(gather_ready[l]),
      .value_outstanding(value_outstanding[l]),
      .weight_outstanding(weight_outstanding[l]),
      .head_valid(head_valid[l]),
      .head_value(head_value[l]),
      .head_weight(head_weight[l]),
      .head_update_entry(head_update_entry[l])
    );

    exec_lane u_exec_lane (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .reduce_min(reduce_min),
      .reduce_or(reduce_or),
      .addend_mode(addend_mode),
      .addend(addend),
      .head_valid(head_valid[l]),
      .head_value(head_value[l]),
      .head_weight(head_weight[l]),
      .head_update_entry(head_update_entry[l]),
      .lane_valid(lane_valid[l]),
      .lane_update_entry(lane_update_entry[l]),
      .lane_value(lane_value[l])
    );
  end

  update_buffer u_update_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .reduce_min(reduce_min),
    .reduce_or(reduce_or),
    .sum_base(sum_base),
    .write_base(write_base),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_vertex(alloc_vertex),
    .alloc_last(alloc_last),
    .gather_issue_valid(gather_issue_valid),
    .gather_issue_entry(gather_issue_entry),
    .gather_issue_last(gather_issue_last),
    .old_issue_valid(old_issue_valid),
    .old_issue_entry(old_issue_entry),
    .old_hit(old_hit),
    .response_data(response_data),
    .lane_valid(lane_valid),
    .lane_update_entry(lane_update_entry),
    .lane_value(lane_value),
    .writeback_grant(grant[SOURCE_WRITEBACK]),
    .writeback_valid(request_valid[SOURCE_WRITEBACK]),
    .writeback_flit(request_flit[SOURCE_WRITEBACK]),
    .writeback_done(writeback_done),
    .writeback_vertex(writeback_vertex),
    .entry_free(update_free),
    .old_outstanding(old_outstanding),
    .accumulating(accumulating)
  );

  request_arbiter u_request_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .credit(credit_in),
    .request_valid(request_valid),
    .request_flit(request_flit),
    .grant(grant),
    .req_valid(req_valid),
    .req_flit(req_flit)
  );

  // A gather response that meets no other ready entry in its lane must be
  // reduced into its update-buffer entry by the sixth edge after it arrives.
  // The check looks back from that edge, because the simulators do not all
  // take a delay after the implication.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_latency
    logic [1:0] gather_arrival;

    always_comb begin
      for (int l = 0; l < 2; l++) begin
        gather_arrival[l] = port_valid[c] && port_flit[c][40:37] == 4'b0000 && port_flit[c][36] == l[0];
      end
    end

    for (genvar l = 0; l < 2; l++) begin : g_lane_check
      assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
        && $past(gather_arrival[l], 5) && $past(gather_ready[l], 3) == GATHER_DEPTH'(1) << $past(port_flit[c][35:32], 5)
        |-> accumulating[l]);
    end
  end

endmodule
