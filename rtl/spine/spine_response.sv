// Spine response side

module spine_response
  import cluster_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic                                 scan_en,
  input  logic [CHANNELS-1:0]                  mem_rsp_valid,
  input  logic [CHANNELS-1:0][RSP_WIDTH-1:0]   mem_rsp_flit,
  output logic [CHANNELS-1:0]                  mem_rsp_credit,
  output logic [CHANNELS-1:0][TILES-1:0]       tile_rsp_valid,
  output logic [CHANNELS-1:0][RSP_WIDTH-1:0]   tile_rsp_flit,
  input  logic                                 completion_sending,
  output logic                                 ack_pending,
  output logic                                 report_config_channel,
  output logic                                 report_spine_tag
);

  localparam int OWED_BITS = $clog2(RSP_CREDITS + 2);
  localparam int WAIT_BITS = $clog2(CREDIT_WAIT);
  localparam logic [8:0] COMPLETION_TAG = 9'h100;

  logic [CHANNELS-1:0]                 arriving;
  logic [CHANNELS-1:0]                 is_config;
  logic [CHANNELS-1:0]                 is_spine;
  logic [CHANNELS-1:0]                 is_tile;
  logic [CHANNELS-1:0]                 awaited;
  logic [CHANNELS-1:0]                 unexpected;
  logic [CHANNELS-1:0]                 wrong_channel;
  logic [CHANNELS-1:0]                 taken;
  logic [CHANNELS-1:0][OWED_BITS-1:0]  owed;
  logic [CHANNELS-1:0]                 credit_now;
  logic [WAIT_BITS-1:0]                wait_count;
  logic                                link_up;
  logic                                config_channel;
  logic                                spine_tag;

  // Classify each flit at the port, ahead of its only register. A CONFIG
  // carries a register address where the tile and tag would be, so the
  // opcode is tested before tag bit 8.
  always_comb begin
    logic claimed;
    claimed = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      arriving[c] = rst_n && mem_rsp_valid[c];
      is_config[c] = arriving[c] && mem_rsp_flit[c][47:44] == OP_CONFIG;
      is_spine[c] = arriving[c] && !is_config[c] && mem_rsp_flit[c][40];
      is_tile[c] = arriving[c] && !is_config[c] && !mem_rsp_flit[c][40];
      awaited[c] = is_spine[c] && mem_rsp_flit[c][40:32] == COMPLETION_TAG && ack_pending && !claimed;
      claimed = claimed || awaited[c];
      unexpected[c] = is_spine[c] && !awaited[c];
      wrong_channel[c] = is_config[c] && c != 0;
    end
  end

  // broadcast buses to the tiles
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                 flit_enable;
    logic                 flit_clk;
    logic [RSP_WIDTH-1:0] flit;

    assign flit_enable = mem_rsp_valid[c] || !rst_n;

    clock_gate u_gate (
      .clk(clk),
      .enable(flit_enable),
      .test_enable(scan_en),
      .gated_clk(flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit <= mem_rsp_flit[c];
    end

    assign tile_rsp_flit[c] = flit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_rsp_valid[c] <= '0;
      end else begin
        for (int t = 0; t < TILES; t++) begin
          tile_rsp_valid[c][t] <= is_tile[c] && mem_rsp_flit[c][43:41] == 3'(t);
        end
      end
    end

    // checks
    tile_gets_no_config: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |tile_rsp_valid[c] |-> tile_rsp_flit[c][47:44] != OP_CONFIG);
    tile_gets_no_spine_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |tile_rsp_valid[c] |-> !tile_rsp_flit[c][40]);
    credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) owed[c] <= OWED_BITS'(RSP_CREDITS));
  end

  // Count CREDIT_WAIT cycles from the spine's release before the first
  // initial credit, so that the network's end is out of reset.
  assign link_up = wait_count == WAIT_BITS'(CREDIT_WAIT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!link_up) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // credits owed to the network
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      credit_now[c] = link_up && (owed[c] != '0 || taken[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        owed[c] <= OWED_BITS'(RSP_CREDITS);
      end
    end else begin
      taken <= arriving;
      for (int c = 0; c < CHANNELS; c++) begin
        owed[c] <= owed[c] + OWED_BITS'(taken[c]) - OWED_BITS'(credit_now[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mem_rsp_credit <= '0;
    end else begin
      mem_rsp_credit <= credit_now;
    end
  end

  // completion acknowledgment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= completion_sending || (ack_pending && !(|awaited));
    end
  end

  // Status flags clear as the completion word that reports them leaves. Flits
  // at the port in that same cycle are reported by it too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_channel <= 1'b0;
      spine_tag <= 1'b0;
    end else if (completion_sending) begin
      config_channel <= 1'b0;
      spine_tag <= 1'b0;
    end else begin
      config_channel <= config_channel || (|wrong_channel);
      spine_tag <= spine_tag || (|unexpected);
    end
  end

  assign report_config_channel = config_channel || (|wrong_channel);
  assign report_spine_tag = spine_tag || (|unexpected);

endmodule
