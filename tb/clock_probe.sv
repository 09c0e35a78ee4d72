// Bench clock probe

`timescale 1ps/1ps

module clock_probe (
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n
);

  string path;
  int file = 0;
  longint written_at = 0;
  logic [3:0] written;

  // write a value change
  function automatic void change(string code, logic value);
    if ($time != written_at)
      $fwrite(file, "#%0d\n", $time);
    written_at = $time;
    $fwrite(file, "%b%s\n", value, code);
  endfunction

  // The values are read and the wait is armed in one process, so that a
  // change in the first time step (reset_both sets both resets at time 0)
  // lands either in the initial values or as a change at #0.
  initial begin
    if ($value$plusargs("clock_probe_vcd=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "clock_probe: cannot write %s", path);
    end
    if (file != 0) begin
      // write the header
      $fwrite(file, "$timescale 1ps $end\n");
      $fwrite(file, "$scope module graph_cluster_tb $end\n");
      $fwrite(file, "$var wire 1 ! clk $end\n");
      $fwrite(file, "$var wire 1 %% ring_clk $end\n");
      $fwrite(file, "$var wire 1 & rst_n $end\n");
      $fwrite(file, "$var wire 1 * ring_rst_n $end\n");
      $fwrite(file, "$upscope $end\n");
      $fwrite(file, "$enddefinitions $end\n");

      // write the initial values
      written = {ring_rst_n, rst_n, ring_clk, clk};
      $fwrite(file, "#0\n$dumpvars\n%b!\n%b%%\n%b&\n%b*\n$end\n", clk, ring_clk, rst_n, ring_rst_n);

      // follow every change
      forever begin
        @(clk, ring_clk, rst_n, ring_rst_n);
        if (clk !== written[0])
          change("!", clk);
        if (ring_clk !== written[1])
          change("%", ring_clk);
        if (rst_n !== written[2])
          change("&", rst_n);
        if (ring_rst_n !== written[3])
          change("*", ring_rst_n);
        written = {ring_rst_n, rst_n, ring_clk, clk};
      end
    end
  end

  // Mark the end of the run, so that a reader can tell a whole file from a
  // cut one, and close the file to flush the last edges.
  final
    if (file != 0) begin
      if ($time != written_at)
        $fwrite(file, "#%0d\n", $time);
      $fwrite(file, "$comment end of run $end\n");
      $fclose(file);
    end

endmodule

bind graph_cluster_tb clock_probe u_clock_probe (
  .clk(clk),
  .ring_clk(ring_clk),
  .rst_n(rst_n),
  .ring_rst_n(ring_rst_n)
);
