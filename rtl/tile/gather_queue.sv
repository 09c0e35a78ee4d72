// Gather queue of one lane

module gather_queue
  import cluster_pkg::*;
  import tile_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   weight_kernel,
  input  logic                                   reserve_valid,
  input  logic [GATHER_INDEX_BITS-1:0]           reserve_entry,
  input  logic [UPDATE_INDEX_BITS-1:0]           reserve_update_entry,
  input  logic                                   weight_issue_valid,
  input  logic [GATHER_INDEX_BITS-1:0]           weight_issue_entry,
  input  logic [GATHER_DEPTH-1:0][CHANNELS-1:0]  value_hit,
  input  logic [GATHER_DEPTH-1:0][CHANNELS-1:0]  weight_hit,
  input  logic [CHANNELS-1:0][31:0]              response_data,
  output logic [GATHER_DEPTH-1:0]                entry_free,
  output logic [GATHER_DEPTH-1:0]                entry_ready,
  output logic [GATHER_DEPTH-1:0]                value_outstanding,
  output logic [GATHER_DEPTH-1:0]                weight_outstanding,
  output logic                                   head_valid,
  output logic [31:0]                            head_value,
  output logic [31:0]                            head_weight,
  output logic [UPDATE_INDEX_BITS-1:0]           head_update_entry
);

  // keep one age bit for each pair i < j, set while i is older
  localparam int AGE_BITS = GATHER_DEPTH * (GATHER_DEPTH - 1) / 2;

  function automatic int age_index(int older, int younger);
    return older * (2 * GATHER_DEPTH - older - 1) / 2 + younger - older - 1;
  endfunction

  logic [GATHER_DEPTH-1:0]        reserved;
  logic [GATHER_DEPTH-1:0]        value_ready;
  logic [GATHER_DEPTH-1:0]        weight_issued;
  logic [GATHER_DEPTH-1:0]        weight_ready;
  logic [AGE_BITS-1:0]            age;
  logic [UPDATE_INDEX_BITS-1:0]   update_entry [GATHER_DEPTH];
  logic [GATHER_DEPTH-1:0][31:0]  value;
  logic [GATHER_DEPTH-1:0][31:0]  weight;
  logic [GATHER_DEPTH-1:0]        reserve_hit;
  logic [GATHER_DEPTH-1:0]        weight_issue_hit;
  logic [GATHER_DEPTH-1:0]        ready_next;
  logic [GATHER_DEPTH-1:0]        select_next;
  logic [GATHER_DEPTH-1:0]        select;

  assign entry_free = ~reserved;
  assign entry_ready = reserved & value_ready & weight_ready;
  assign value_outstanding = reserved & ~value_ready;
  assign weight_outstanding = reserved & weight_issued & ~weight_ready;

  // decode entry strobes
  always_comb begin
    for (int i = 0; i < GATHER_DEPTH; i++) begin
      reserve_hit[i] = reserve_valid && reserve_entry == GATHER_INDEX_BITS'(i);
      weight_issue_hit[i] = weight_issue_valid && weight_issue_entry == GATHER_INDEX_BITS'(i);
    end
  end

  // Pick the oldest entry that will be ready in the next cycle, so that the
  // lane adder starts from a registered select. An entry reserved in this
  // cycle cannot be ready in the next, so the age bits that its reservation
  // changes do not affect the pick.
  always_comb begin
    for (int i = 0; i < GATHER_DEPTH; i++) begin
      ready_next[i] = !reserve_hit[i] && reserved[i] && !select[i]
                    && (value_ready[i] || |value_hit[i]) && (weight_ready[i] || |weight_hit[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < GATHER_DEPTH; i++) begin
      select_next[i] = ready_next[i];
      for (int j = 0; j < GATHER_DEPTH; j++) begin
        if (j < i) begin
          select_next[i] = select_next[i] & !(ready_next[j] & age[age_index(j, i)]);
        end else if (j > i) begin
          select_next[i] = select_next[i] & !(ready_next[j] & !age[age_index(i, j)]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= '0;
    end else begin
      select <= select_next;
    end
  end

  // read the picked entry
  assign head_valid = |select;

  always_comb begin
    head_value = '0;
    head_weight = '0;
    head_update_entry = '0;
    for (int i = 0; i < GATHER_DEPTH; i++) begin
      head_value = head_value | ({32{select[i]}} & value[i]);
      head_weight = head_weight | ({32{select[i]}} & weight[i]);
      head_update_entry = head_update_entry | ({UPDATE_INDEX_BITS{select[i]}} & update_entry[i]);
    end
  end

  // track entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
      value_ready <= '0;
    end else begin
      for (int i = 0; i < GATHER_DEPTH; i++) begin
        if (reserve_hit[i]) begin
          reserved[i] <= 1'b1;
          value_ready[i] <= 1'b0;
        end else begin
          if (select[i]) begin
            reserved[i] <= 1'b0;
          end
          if (|value_hit[i]) begin
            value_ready[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Clock the weight flags only with a reservation, a weight READ or a
  // weight response. Kernels without edge weights leave them idle.
  logic weight_flag_clk;

  clock_gate u_weight_flag_gate (
    .clk(clk),
    .enable(reserve_valid | weight_issue_valid | |weight_hit | !reset_n),
    .test_enable(scan_en),
    .gated_clk(weight_flag_clk)
  );

  always_ff @(posedge weight_flag_clk) begin
    if (!reset_n) begin
      weight_issued <= '0;
      weight_ready <= '0;
    end else begin
      for (int i = 0; i < GATHER_DEPTH; i++) begin
        if (reserve_hit[i]) begin
          weight_issued[i] <= 1'b0;
          weight_ready[i] <= !weight_kernel;
        end else begin
          if (weight_issue_hit[i]) begin
            weight_issued[i] <= 1'b1;
          end
          if (|weight_hit[i]) begin
            weight_ready[i] <= 1'b1;
          end
        end
      end
    end
  end

  // The age bits and the update-buffer entries change only with a
  // reservation, so they are clocked only then.
  logic order_clk;

  clock_gate u_order_gate (
    .clk(clk),
    .enable(reserve_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(order_clk)
  );

  // make a new entry the youngest
  always_ff @(posedge order_clk) begin
    if (!reset_n) begin
      age <= '0;
    end else begin
      for (int i = 0; i < GATHER_DEPTH; i++) begin
        for (int j = i + 1; j < GATHER_DEPTH; j++) begin
          if (reserve_hit[i]) begin
            age[age_index(i, j)] <= 1'b0;
          end else if (reserve_hit[j]) begin
            age[age_index(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // record the update-buffer entry
  always_ff @(posedge order_clk) begin
    for (int i = 0; i < GATHER_DEPTH; i++) begin
      if (!reset_n) begin
        update_entry[i] <= '0;
      end else if (reserve_hit[i]) begin
        update_entry[i] <= reserve_update_entry;
      end
    end
  end

  // store value and weight, each behind its own gate
  for (genvar i = 0; i < GATHER_DEPTH; i++) begin : g_entry
    logic        value_clk;
    logic        weight_clk;
    logic [31:0] value_fill;
    logic [31:0] weight_fill;
    logic [31:0] value_store;
    logic [31:0] weight_store;

    always_comb begin
      value_fill = '0;
      weight_fill = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        value_fill = value_fill | ({32{value_hit[i][c]}} & response_data[c]);
        weight_fill = weight_fill | ({32{weight_hit[i][c]}} & response_data[c]);
      end
    end

    clock_gate u_value_gate (
      .clk(clk),
      .enable(|value_hit[i] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(value_clk)
    );

    clock_gate u_weight_gate (
      .clk(clk),
      .enable(|weight_hit[i] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(weight_clk)
    );

    always_ff @(posedge value_clk) begin
      value_store <= value_fill;
    end

    always_ff @(posedge weight_clk) begin
      weight_store <= weight_fill;
    end

    assign value[i] = value_store;
    assign weight[i] = weight_store;
  end

endmodule
