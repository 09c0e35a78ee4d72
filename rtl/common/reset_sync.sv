// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Pass assertion and release alike through two plain flops, so that no
  // register downstream ever samples the raw asynchronous edge.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // hand reset to the tester in test mode
  assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
