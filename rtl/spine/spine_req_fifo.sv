// Spine request FIFO

module spine_req_fifo
  import cluster_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      credit_enable,
  input  logic                      req_valid,
  input  logic [TILE_REQ_WIDTH-1:0] req_flit,
  output logic                      req_credit,
  input  logic                      pop,
  output logic [TILE_REQ_WIDTH-4:0] head
);

  // Opcode bits [76:75] and tag bit 72 are zero in every tile request, so
  // the entries leave them out to keep the spine's scan chains under 400 flops.
  localparam int STORED_WIDTH = TILE_REQ_WIDTH - 3;
  localparam int DEPTH = SPINE_FIFO_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 2);

  logic                    captured;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   write_slot;
  logic [INDEX_BITS-1:0]   read_index;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   occupied;
  logic                    full;
  logic [COUNT_BITS-1:0]   owed;
  logic                    credit_now;
  logic [STORED_WIDTH-1:0] stored_flit;
  logic [STORED_WIDTH-1:0] entry [DEPTH];

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // occupancy
  assign occupied = count + COUNT_BITS'(captured);
  assign full = occupied == COUNT_BITS'(DEPTH);

  // The free slot loads the tile's request pins at each request, so the flit
  // meets only wire on its way in. Its gate takes the request valid straight
  // from the port, which the tile drives from a register. The captured flag
  // marks the slot valid one cycle later, and the slot moves on before the
  // next edge.
  assign stored_flit = {req_flit[74:73], req_flit[71:0]};
  assign write_slot = captured ? next_index(write_index) : write_index;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                    write_enable;
    logic                    entry_clk;
    logic [STORED_WIDTH-1:0] data;

    assign write_enable = (req_valid && write_slot == INDEX_BITS'(e) && !full) || !rst_n;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= stored_flit;
    end

    assign entry[e] = data;
  end

  // head
  always_comb begin
    head = entry[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_index == INDEX_BITS'(e)) begin
        head = entry[e];
      end
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      captured <= req_valid;
      write_index <= write_slot;
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= occupied - COUNT_BITS'(pop);
    end
  end

  // credits back to the tile
  assign credit_now = credit_enable && (owed != '0 || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_BITS'(DEPTH);
      req_credit <= 1'b0;
    end else begin
      owed <= owed + COUNT_BITS'(pop) - COUNT_BITS'(credit_now);
      req_credit <= credit_now;
    end
  end

  // checks
  occupancy_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) occupied <= COUNT_BITS'(DEPTH));
  credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) owed <= COUNT_BITS'(DEPTH));
  pop_when_occupied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> occupied != '0);
  tile_request_bits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) req_valid |-> req_flit[76:75] == 2'b00 && !req_flit[72]);

endmodule
