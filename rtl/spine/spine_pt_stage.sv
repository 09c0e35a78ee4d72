// Pass-through pipeline stage

module spine_pt_stage
  import cluster_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [PT_WIDTH-1:0] in_data,
  output logic                out_valid,
  output logic [PT_WIDTH-1:0] out_data
);

  logic data_enable;
  logic data_clk;

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // data, clocked only with a flit
  assign data_enable = in_valid || !rst_n;

  clock_gate u_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
