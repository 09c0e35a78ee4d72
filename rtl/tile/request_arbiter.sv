// Request arbiter

module request_arbiter
  import cluster_pkg::*;
  import tile_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             reset_n,
  input  logic                                             scan_en,
  input  logic                                             credit,
  input  logic [REQUEST_SOURCES-1:0]                       request_valid,
  input  logic [REQUEST_SOURCES-1:0][TILE_REQ_WIDTH-1:0]   request_flit,
  output logic [REQUEST_SOURCES-1:0]                       grant,
  output logic                                             req_valid,
  output logic [TILE_REQ_WIDTH-1:0]                        req_flit
);

  localparam int CREDIT_BITS = $clog2(TILE_CREDITS + 1);

  logic [CREDIT_BITS-1:0]    credit_count;
  logic                      send;
  logic                      flit_clk;
  logic [TILE_REQ_WIDTH-1:0] flit_next;

  // grant the highest-priority source while a credit is left
  assign grant = credit_count != '0 ? request_valid & (~request_valid + 1'b1) : '0;
  assign send = |grant;

  // select the granted flit
  always_comb begin
    flit_next = '0;
    for (int s = 0; s < REQUEST_SOURCES; s++) begin
      flit_next = flit_next | ({TILE_REQ_WIDTH{grant[s]}} & request_flit[s]);
    end
  end

  // count credits and register the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= '0;
      req_valid <= 1'b0;
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(credit) - CREDIT_BITS'(send);
      req_valid <= send;
    end
  end

  // Load the flit register only with a request, so that the flit holds its
  // last value between requests. The spine's FIFO takes it only with its valid.
  clock_gate u_flit_gate (
    .clk(clk),
    .enable(send | !reset_n),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    req_flit <= flit_next;
  end

  // check that no spine tag leaves the tile
  assert property (@(posedge clk) disable iff (!reset_n) req_valid |-> !req_flit[72]);

endmodule
