// Response port gate checks (white-box)

`ifdef BENCH_WHITE_BOX

package response_gate_check_pkg;

  import bench_pkg::note;

  longint gate_edges = 0;
  longint reset_openings = 0;
  longint flit_loads = 0;
  longint next_report = 1000;

  // count judged gate edges, and report at every doubling
  function automatic void judged(int gates, int in_reset, int loads);
    gate_edges += gates;
    reset_openings += in_reset;
    flit_loads += loads;
    if (gate_edges >= next_report) begin
      note($sformatf("white-box: response port gates judged at %0d gate edges, %0d openings in reset, %0d flit loads",
                     gate_edges, reset_openings, flit_loads));
      while (next_report <= gate_edges)
        next_report *= 2;
    end
  endfunction

endpackage

// Bound into every tile. The registered flit of a port is read only with the
// port's valid register, so its gate must pass exactly one pulse at an edge
// that sets that valid register or at which reset acts, and none at any
// other edge. The valid register is read after the edge, so the rule does
// not restate the gate's enable.
module response_gate_check
  import bench_pkg::fail;
  import cluster_pkg::CHANNELS;
(
  input logic                clk,
  input logic                reset_n,
  input logic [CHANNELS-1:0] response_clk,
  input logic [CHANNELS-1:0] response_valid
);

  string path = $sformatf("%m");
  bit judged = 0;
  int pulses [CHANNELS];
  int pulses_seen [CHANNELS];
  logic sampled_reset_n = 1'b0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_port
    initial pulses[c] = 0;
    always @(posedge response_clk[c])
      pulses[c]++;
  end

  // judge the rising edge just passed
  always @(negedge clk) begin
    int in_reset;
    int loads;
    in_reset = 0;
    loads = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int count;
      logic expected;
      count = pulses[c] - pulses_seen[c];
      pulses_seen[c] = pulses[c];
      expected = sampled_reset_n !== 1'b1 ? 1'b1 : response_valid[c];
      if (judged) begin
        if (sampled_reset_n !== 1'b1)
          in_reset += count;
        else
          loads += count;
        if ($isunknown(expected))
          fail("response_gate_opens", $sformatf("%s: port %0d valid register unknown", path, c));
        else if (count != int'(expected))
          fail("response_gate_opens",
               $sformatf("%s: port %0d gate passed %0d pulses, expected %0d (reset_n %b, response_valid %b)",
                         path, c, count, expected, sampled_reset_n, response_valid[c]));
      end
    end
    if (judged)
      response_gate_check_pkg::judged(CHANNELS, in_reset, loads);

    // start at the first edge that reset acts on
    if (reset_n === 1'b0)
      judged = 1;
    sampled_reset_n = reset_n;
  end

endmodule

// registered response flit of each port
bind dae_tile response_gate_check u_response_gate_check (
  .clk(clk),
  .reset_n(reset_n),
  .response_clk(response_clk),
  .response_valid(response_valid)
);

`endif
