// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;
  logic test_mode_n;

  // Pass assertion and release alike through two plain flops, so that no
  // register downstream ever samples the raw asynchronous edge.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // Hand reset to the tester in test mode. The bypass is an AND-OR cell, so
  // that test_mode at 0 cuts the raw reset off structurally; synthesis had
  // built a glitch-free multiplexer whose extra term kept the raw reset on
  // the first register.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(sync_stage2),
    .Y(rst_n_out)
  );

endmodule
