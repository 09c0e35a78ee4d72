// Execute lane

module exec_lane
  import tile_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         reduce_min,
  input  logic                         reduce_or,
  input  logic [1:0]                   addend_mode,
  input  logic [31:0]                  addend,
  input  logic                         head_valid,
  input  logic [31:0]                  head_value,
  input  logic [31:0]                  head_weight,
  input  logic [UPDATE_INDEX_BITS-1:0] head_update_entry,
  output logic                         lane_valid,
  output logic [UPDATE_INDEX_BITS-1:0] lane_update_entry,
  output logic [31:0]                  lane_value
);

  logic [31:0] operand;
  logic [31:0] sum;
  logic        carry;
  logic [31:0] result;
  logic        data_clk;

  // pick the addend
  always_comb begin
    case (addend_mode)
      ADDEND_CONSTANT: operand = addend;
      ADDEND_WEIGHT: operand = head_weight;
      default: operand = '0;
    endcase
  end

  // add the addend
  assign {carry, sum} = {1'b0, head_value} + {1'b0, operand};

  // saturate for min, skip the addend for OR
  always_comb begin
    if (reduce_or) begin
      result = head_value;
    end else if (reduce_min && carry) begin
      result = '1;
    end else begin
      result = sum;
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= head_valid;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(head_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_update_entry <= head_update_entry;
    lane_value <= result;
  end

endmodule
