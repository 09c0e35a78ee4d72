First cluster layout
====================

The top was built on the tile's views of run 002: eight tiles in two facing
rows, the spine between them, and the stages through routing and GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Global placement, design repair only
     - -124.6
     - -1,591
     - -4.5
   * - Detailed placement
     - +50.9
     - 0
     - +13.8
   * - Clock tree
     - +25.9
     - 0
     - +5.9
   * - Routing, 0 router violations
     - +47.0
     - 0
     - -1.3
   * - Final, extracted
     - +60.3
     - 0
     - +11.2

The worst path after global placement ran from ``mem0_rsp_flit[40]`` into
``u_allocator.mem_req_flit``, through the response decode, and repair closed
it. Without placement regions the placer pulled all eight request FIFOs to the
centre, so each FIFO is now held under its own tile.

Global routing left 78 gcell edges over the adjusted capacity by 81 tracks,
all with free real tracks, at the pass-through entry near the west edge.
Detailed routing then finished with no violation. Hold at the port registers
failed sign-off by 3 to 6 ps until the flow kept a 15 ps reserve on clocked
inputs.

Sign-off's timing on this layout, in its own scratch configuration, gave
+60.6 ps of setup and +8.3 ps of hold, with 440 ps of clock latency and 27 ps
of skew. Flat timing across both levels gave +16.7 ps of setup (inside a tile)
and +7.4 ps of hold at FF.

Not checked here: IR drop at sign-off, which needs the bench's virus run and
the tile's own sign-off.
