diff --git a/rtl/spine/cluster_spine.sv b/rtl/spine/cluster_spine.sv
index de33cbb..0605f02 100644
--- a/rtl/spine/cluster_spine.sv
+++ b/rtl/spine/cluster_spine.sv
@@ -44,7 +44,6 @@ module cluster_spine
   logic                                 core_rst_n;
   logic                                 ring_sync_rst_n;
   logic                                 tile_credit_enable;
-  logic [TILES-1:0]                     fifo_arrived;
   logic [TILES-1:0][TILE_REQ_WIDTH-4:0] fifo_head;
   logic [TILES-1:0]                     fifo_pop;
   logic                                 completion_request;
@@ -111,7 +110,6 @@ module cluster_spine
       .req_flit(tile_req_flit[t]),
       .req_credit(tile_req_credit[t]),
       .pop(fifo_pop[t]),
-      .arrived(fifo_arrived[t]),
       .head(fifo_head[t])
     );
   end
@@ -121,7 +119,7 @@ module cluster_spine
     .clk(clk),
     .rst_n(core_rst_n),
     .port_rst_n(core_sync_rst_n),
-    .tile_arrived(fifo_arrived),
+    .tile_request(tile_req_valid),
     .tile_head(fifo_head),
     .tile_pop(fifo_pop),
     .completion_request(completion_request),
diff --git a/rtl/spine/spine_allocator.sv b/rtl/spine/spine_allocator.sv
index 86ea6ef..bf4fb4e 100644
--- a/rtl/spine/spine_allocator.sv
+++ b/rtl/spine/spine_allocator.sv
@@ -6,7 +6,7 @@ module spine_allocator
   input  logic                                 clk,
   input  logic                                 rst_n,
   input  logic                                 port_rst_n,
-  input  logic [TILES-1:0]                     tile_arrived,
+  input  logic [TILES-1:0]                     tile_request,
   input  logic [TILES-1:0][TILE_REQ_WIDTH-4:0] tile_head,
   output logic [TILES-1:0]                     tile_pop,
   input  logic                                 completion_request,
@@ -63,13 +63,15 @@ module spine_allocator
   end
 
   // Count the requests that each FIFO holds and that are not granted yet.
-  // The FIFO's capture flag is registered, so the grant path starts here.
+  // A request counts from the edge that writes it into the FIFO, taken from
+  // the tile's registered valid, so that the credit loop is as long as the
+  // FIFO is deep. The grant path still starts at this register.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       waiting <= '0;
     end else begin
       for (int t = 0; t < TILES; t++) begin
-        waiting[t] <= waiting[t] + WAITING_BITS'(tile_arrived[t]) - WAITING_BITS'(granted_tile[t]);
+        waiting[t] <= waiting[t] + WAITING_BITS'(tile_request[t]) - WAITING_BITS'(granted_tile[t]);
       end
     end
   end
diff --git a/rtl/spine/spine_req_fifo.sv b/rtl/spine/spine_req_fifo.sv
index dd714ac..b1e7cef 100644
--- a/rtl/spine/spine_req_fifo.sv
+++ b/rtl/spine/spine_req_fifo.sv
@@ -11,7 +11,6 @@ module spine_req_fifo
   input  logic [TILE_REQ_WIDTH-1:0] req_flit,
   output logic                      req_credit,
   input  logic                      pop,
-  output logic                      arrived,
   output logic [TILE_REQ_WIDTH-4:0] head
 );
 
@@ -44,7 +43,6 @@ module spine_req_fifo
   // occupancy
   assign occupied = count + COUNT_BITS'(captured);
   assign full = occupied == COUNT_BITS'(DEPTH);
-  assign arrived = captured;
 
   // The free slot loads the tile's request pins in every cycle, so the flit
   // meets only wire on its way in. The captured flag marks it valid one cycle
