// Tile register

module tile_register (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] data,
  output logic [31:0] value
);

  logic register_clk;

  clock_gate u_register_gate (
    .clk(clk),
    .enable(write | !reset_n),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  // clear at reset, as every tile register reads zero after a core reset
  always_ff @(posedge register_clk) begin
    if (!reset_n) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule
