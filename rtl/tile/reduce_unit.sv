// Two-input reduce

module reduce_unit (
  input  logic        reduce_min,
  input  logic        reduce_or,
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic        left_lower;

  // reduce by kernel
  assign sum = left + right;
  assign left_lower = left < right;

  always_comb begin
    if (reduce_min) begin
      result = left_lower ? left : right;
    end else if (reduce_or) begin
      result = left | right;
    end else begin
      result = sum;
    end
  end

endmodule
