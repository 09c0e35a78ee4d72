// Spine completion unit

module spine_completion
  import cluster_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TILES-1:0][7:0] tile_drop_count,
  input  logic                  phase_start,
  input  logic                  phase_running,
  input  logic                  drained,
  input  logic                  ack_pending,
  input  logic                  completion_sending,
  input  logic [31:0]           done_addr,
  input  logic                  report_config_dropped,
  input  logic                  report_config_channel,
  input  logic                  report_spine_tag,
  output logic                  completion_request,
  output logic [REQ_WIDTH-1:0]  completion_flit
);

  localparam int SUM_BITS = 8 + $clog2(TILES);
  localparam logic [2:0] COMPLETION_TILE = 3'd0;
  localparam logic [8:0] COMPLETION_TAG = 9'h100;

  logic [TILES-1:0][7:0] drop_in;
  logic [SUM_BITS-1:0]   drop_sum;
  logic [7:0]            dropped;
  logic [15:0]           phase;
  logic [31:0]           status;

  // tile port registers
  always_ff @(posedge clk) begin
    drop_in <= tile_drop_count;
  end

  // sum of the tiles' drop counts, saturating
  always_comb begin
    drop_sum = '0;
    for (int t = 0; t < TILES; t++) begin
      drop_sum = drop_sum + SUM_BITS'(drop_in[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (drop_sum > SUM_BITS'(255)) begin
      dropped <= 8'hFF;
    end else begin
      dropped <= drop_sum[7:0];
    end
  end

  // phase number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase_start) begin
      phase <= phase + 1'b1;
    end
  end

  // The drained flag still shows the previous phase in the cycle of
  // phase_start, so that cycle is masked. Each phase sends one completion,
  // and not before the previous one has been acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_request <= 1'b0;
    end else if (completion_sending) begin
      completion_request <= 1'b0;
    end else if (phase_running && !phase_start && drained && !ack_pending) begin
      completion_request <= 1'b1;
    end
  end

  // completion WRITE
  assign status = {phase, report_config_dropped, report_config_channel, report_spine_tag, 5'b0, dropped};
  assign completion_flit = {OP_WRITE, COMPLETION_TILE, COMPLETION_TAG, done_addr, status};

  // checks
  request_in_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) completion_request |-> phase_running);
  one_completion_per_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) completion_sending |=> !phase_running && !completion_request);

endmodule
