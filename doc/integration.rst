Integration notes
=================

The graph cluster is handed over as one hard block, ``graph_cluster``, which
holds eight copies of the hardened tile ``dae_tile``. You place it sixteen
times on the processor. This page lists what the chip must provide and what
it receives. The behaviour at the ports is in the interface specification
(Graph cluster interface).

Views
-----

``make handoff`` collects the views of both levels under ``build/handoff``
after ``make signoff`` has built them.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Cluster
   * - GDS, merged with the kit's cells
     - ``5_final.gds``
     - ``5_final.gds``
   * - LEF abstract
     - ``5_final.lef``
     - ``5_final.lef``
   * - Liberty, one file per corner (SS, TT, FF)
     - ``dae_tile_slow.lib``, ``dae_tile_typical.lib``, ``dae_tile_fast.lib``
     - ``graph_cluster_slow.lib``, ``graph_cluster_typical.lib``, ``graph_cluster_fast.lib``
   * - Netlist, DEF, SPEF
     - ``5_final.v``, ``5_final.def``, ``5_final.spef``
     - ``5_final.v``, ``5_final.def``, ``5_final.spef``
   * - Constraints
     - ``5_final.sdc``
     - ``graph_cluster.sdc``
   * - Activity of the virus and sustained runs
     - ``virus_activity.tcl``, ``workload_activity.tcl``
     - ``virus_activity.tcl``, ``workload_activity.tcl``
   * - IR maps at the virus power
     - ``VDD.png``, ``VSS.png``
     - ``VDD.png``, ``VSS.png``

Each timing view is written in a session with one corner loaded, from
constraints without the driving cells, so that the fast view carries the fast
clock-to-output and each view carries its level's own clock insertion
delay.

Clocks and resets
-----------------

Both clocks must run while their resets are asserted, because both edges of
each reset pass through a synchronizer. Hold ``rst_n`` low for at least 8
``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. The two
clocks are asynchronous and no data crosses between them.

The top clock tree of ``clk`` reaches the eight tiles' clock pins earlier
than the spine's flops by the tiles' own insertion delay, about 216 ps at SS.
Keep the cluster's ``clk`` pin on a balanced branch of the chip's tree.

Memory network
--------------

The network must follow these rules of the interface specification, which
the cluster cannot enforce itself:

- Its end of each link leaves reset within 4 cycles of the rising edge of
  ``rst_n``, and waits 16 cycles after its own release before returning
  initial credits, one a cycle.
- Before it returns the first request credit after a core reset, it drains
  or discards every earlier transaction of the cluster, the completion
  ``WRITE`` and its acknowledgment included.
- The controller gives ``DONE_ADDR`` a new address, or clears the old word,
  after each core reset and before the first ``START``.
- ``CONFIG`` packets arrive on channel 0 only.

Pass-through bus
----------------

The ring must hold ``pt_in_valid`` low for 4 ``ring_clk`` cycles after
``ring_rst_n`` rises. Its flits appear on ``pt_out_*`` exactly two ``ring_clk``
cycles later. Each end of the bus has 440 ps of the 800 ps period outside the
cluster.

Power
-----

Supply enters from the package bumps at 50 um pitch, VDD and VSS alternating
as a checkerboard, onto the M8 and M9 mesh. The bump positions that sign-off
uses are generated from the floorplan into the cluster's sign-off
configuration. The IR limits are shared between the levels as the plan
derives: 0.8% inside the tile and 1.6% in the cluster grid at the virus power.

Scan
----

The cluster has 142 chains on ``scan_in`` and ``scan_out``, each of one clock
domain and at most 400 flops. Chain ``16t + k`` is chain ``k`` of tile ``t``,
chains 128 to 139 are the spine's ``clk`` chains and 140 and 141 its
``ring_clk`` chains. Each flop takes the inverted output of the one before
it, so every stage inverts. The flow writes each level's chain order to
``scan_chains.txt`` beside its layout, and ``make scan-check`` shifts a
pattern through every chain of a level's netlist.
