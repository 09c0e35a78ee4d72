diff --git a/tb/README.rst b/tb/README.rst
index b4d1c67..787a7d6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -74,10 +74,10 @@ Runs
      - sustained PageRank with one 512-entry list per tile at a 24-cycle round trip
      - R4, R14
    * - ``+test=virus``
-     - tile 0 alone sums one hot vertex of 800 neighbors (random values and addend) at a 28-cycle round trip, at its limit with every gather-queue entry taken; filler with tags that no tile issues, addressed to tile 0 from its first response on, takes every free response slot, and the ring inverts every bit at every flit; then all eight tiles sum random values at a 64-cycle round trip on random return channels, and then values with every bit set, with each gather-queue entry's responses returned on the four channels in turn
+     - tile 0 alone sums one hot vertex of 800 neighbors (random values and addend) at a 24-cycle round trip, at its limit of one ``GATHER`` a cycle with every gather-queue entry taken; filler with tags that no tile issues, addressed to tile 0 from its first response on, takes every free response slot, and the ring inverts every bit at every flit; then all eight tiles sum random values at a 64-cycle round trip on random return channels, and then values with every bit set, with each gather-queue entry's responses returned on the four channels in turn
      - R10
    * - ``+test=stall``
-     - one tile alone on a 400-entry list at a 24-cycle round trip
+     - one tile alone on a 400-entry list at a 24-cycle round trip, sending and taking one ``GATHER`` a cycle
      - R11
    * - ``+test=capture``
      - capture mode (``test_mode`` high, ``scan_en`` low) for the whole run: ring resets, core resets and both together at their minimum lengths in mid-traffic, each acting through the synchronizer's bypass
@@ -147,7 +147,9 @@ Port checks
    * - ``virus_channels_full``, ``virus_busy_tiles``
      - in the virus window every response channel carries a flit in every cycle, and only tile 0 sends ``GATHER`` requests
    * - ``virus_tile_at_limit``, ``virus_queues_full``
-     - tile 0 sends and takes 6 ``GATHER`` flits in every 7 cycles of the window (its request credit loop), with at least 24 of them in the network
+     - tile 0 sends and takes one ``GATHER`` flit in every cycle of the window, with at least 24 of them in the network
+   * - ``lone_tile_one_per_cycle``
+     - in the stall run the lone tile sends and takes one ``GATHER`` flit in every cycle from its first ``GATHER`` response to its last ``GATHER`` request
    * - ``virus_entry_channels``
      - in the last virus phase every gather-queue entry of every tile takes a value with every bit set on each of the four channels
    * - ``rotating_priority_bounds_wait``
@@ -218,6 +220,8 @@ Figures
      - tile 0's ``GATHER`` responses per 1,000 cycles of that window, and the fewest of its ``GATHER`` requests in the network
    * - ``gather_queue_stall_cycles``, ``gather_issue_window_cycles``, ``gathers_in_flight_max``
      - cycles without a ``GATHER`` from the lone tile while its list streams, the length of that stream, and its largest number in flight
+   * - ``lone_tile_gathers_per_kcycle``
+     - the lower of the lone tile's ``GATHER`` requests and responses per 1,000 cycles, from its first ``GATHER`` response to its last request (goal at least 1000)
 
 Memory network
 --------------
diff --git a/tb/graph_cluster_tb.sv b/tb/graph_cluster_tb.sv
index 6e48416..94d596b 100644
--- a/tb/graph_cluster_tb.sv
+++ b/tb/graph_cluster_tb.sv
@@ -1615,7 +1615,11 @@ module graph_cluster_tb;
   task automatic test_virus();
     int busy_tiles = 1;
     int degree = 800;
-    int round_trip = 28;
+    // An entry is held for the round trip and 8 more cycles in the tile and
+    // the spine. At one GATHER a cycle, a 24-cycle round trip therefore takes
+    // exactly the 32 entries of both gather queues: a longer one lets the
+    // queues bound the rate, and a shorter one leaves entries free.
+    int round_trip = 24;
     int in_flight_min = 24;
     csr_graph graph;
     phase_setup_t setup;
@@ -1712,13 +1716,12 @@ module graph_cluster_tb;
     note($sformatf("virus: %0d filler flits, %0d of %0d channel cycles in the window carry a flit",
                    net.junk_delivered, used, slots));
 
-    // A tile has 6 request credits on a 7-cycle loop, so it sends at most 6
-    // requests in any 7 cycles. At this round trip the network then holds
-    // at least 24 of tile 0's GATHERs, and every gather-queue entry is taken.
+    // Tile 0 sends and takes one GATHER in every cycle of the window, and the
+    // network holds at least the round trip's worth of them.
     if (used < slots)
       fail("virus_channels_full", $sformatf("only %0d of %0d response channel cycles carried a flit", used, slots));
-    if (7 * tile_responses < 6 * window - 7 || 7 * tile_requests < 6 * window - 7)
-      fail("virus_tile_at_limit", $sformatf("tile 0 took %0d and sent %0d GATHERs in %0d cycles, below 6 in 7",
+    if (tile_responses < window || tile_requests < window)
+      fail("virus_tile_at_limit", $sformatf("tile 0 took %0d and sent %0d GATHERs in %0d cycles, below one a cycle",
                                             tile_responses, tile_requests, window));
     if (in_flight_low < in_flight_min)
       fail("virus_queues_full", $sformatf("tile 0 had only %0d GATHERs in the network", in_flight_low));
@@ -1763,20 +1766,27 @@ module graph_cluster_tb;
     net.rotate_gather_channel = 0;
   endtask
 
-  // One tile alone: issue stalls on a full gather queue
+  // One tile alone, sending and taking one GATHER a cycle
   task automatic test_stall();
     int degree = 400;
     csr_graph graph = graph_setup::busy_graph(1, degree);
     phase_setup_t setup = graph_setup::place_graph(graph, graph_setup::kernel_named("pagerank"));
     int tile = -1;
     longint window;
+    longint stream_start;
+    longint stream_end;
+    longint stream;
+    longint requests = 0;
+    longint responses = 0;
 
     note($sformatf("one tile alone, one list of %0d entries, round trip %0d", degree, net.round_trip));
     setup.chunk_first = 2;
     setup.chunk_count = 1;
     net.clear_statistics();
+    net.recording = 1;
     fresh_busy_phase(graph, setup, 1);
     finish_phase();
+    net.recording = 0;
     for (int t = 0; t < TILES; t++)
       if (net.gather_requests[t] > 0) begin
         if (tile >= 0)
@@ -1793,6 +1803,27 @@ module graph_cluster_tb;
     $display("FIGURE gather_queue_stall_cycles %0d", window - net.gather_requests[tile]);
     $display("FIGURE gather_issue_window_cycles %0d", window);
     $display("FIGURE gathers_in_flight_max %0d", net.gathers_in_flight_peak[tile]);
+
+    // count both directions from the first GATHER response to the last request
+    stream_start = net.first_gather_response[tile];
+    stream_end = net.last_gather_request[tile];
+    stream = stream_end - stream_start + 1;
+    if (stream < 100) begin
+      fail("lone_tile_window", $sformatf("tile %0d streams only from cycle %0d to %0d", tile, stream_start, stream_end));
+      return;
+    end
+    for (int i = 0; i < net.gather_request_cycles[tile].size(); i++)
+      if (net.gather_request_cycles[tile][i] >= stream_start && net.gather_request_cycles[tile][i] <= stream_end)
+        requests++;
+    for (int i = 0; i < net.gather_response_cycles[tile].size(); i++)
+      if (net.gather_response_cycles[tile][i] >= stream_start && net.gather_response_cycles[tile][i] <= stream_end)
+        responses++;
+    note($sformatf("tile %0d sent %0d and took %0d GATHERs in the %0d cycles from cycle %0d", tile, requests,
+                   responses, stream, stream_start));
+    $display("FIGURE lone_tile_gathers_per_kcycle %0d", (requests < responses ? requests : responses) * 1000 / stream);
+    if (requests < stream || responses < stream)
+      fail("lone_tile_one_per_cycle", $sformatf("tile %0d sent %0d and took %0d GATHERs in %0d cycles", tile, requests,
+                                                responses, stream));
   endtask
 
   // Capture mode: each reset port drives its domain directly, so both resets
