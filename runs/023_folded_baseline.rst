Folded request loop: the baseline of release 1.2
================================================

Release 1.1 carried the request-loop change as an RTL patch applied to a copy
of the frozen sources and a layout script on release 1.0's routed cluster.
The change now stands in ``rtl/`` (the allocator counts a tile's request from
the tile's registered ``req_valid``), the ECO stage, its patch and its
sign-off configuration are removed, and the cluster is laid out again from
the RTL and signed off under ``graph_cluster``, with the tile as a hardened
partition. The bench reads the cluster from ``rtl/``. Nothing else changed,
so this layout is the baseline that release 1.2's power work is measured
against.

Commands, on commit 6b554cd with an empty build folder, at 8 threads for the
layouts: ``make final BLOCK=dae_tile``, ``make cluster-final
cluster-views``, ``make sim``, ``make white-box-breaks``,
``make cluster-flat-timing``, sign-off's ``slack`` check of each level in a
folder of its own, and ``make power-ratio`` then ``make power-table`` at
each level (4 threads).

Function
--------

``make sim`` passes 24 of 24 runs in both simulators with the white-box
checks, and ``make white-box-breaks`` catches 5 of 5 breaks. The stall run
gives ``lone_tile_gathers_per_kcycle 1000`` in both simulators, so the folded
change keeps the lone-tile rate of release 1.1.

Timing
------

.. list-table:: Baseline against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (release run)
     - Baseline
   * - tile setup at SS, hold at FF (sign-off ``slack``)
     - +34.6 ps, +6.8 ps
     - +34.6 ps, +6.8 ps
   * - cluster setup at SS, hold at FF (sign-off ``slack``)
     - +58.5 ps, +8.7 ps
     - +62.2 ps, +9.7 ps
   * - flat timing, setup at SS, hold at FF
     - +29.3 ps, +6.4 ps
     - +29.3 ps, +6.4 ps
   * - top's placed cells (``make cluster-cells``)
     - 21,525 after the ECO
     - 24,268, of them 14,185 buffers and inverters

The tile is built from unchanged sources and scripts and gives the same
figures. The cluster is a new placement of the patched spine, whose request
FIFOs and allocator now meet a tile's request valid directly, and its slack
is within a few ps of release 1.1's. Its repair added more buffers than
release 1.0's layout had (14,185 against 11,460 buffers and inverters), most
of them for hold and for slew on the long nets of the spine. The flat
timing's worst paths are the tile's own, so they are unchanged.

Power
-----

.. list-table:: Sustained workload and virus, SS, final netlists, mW
   :header-rows: 1

   * - Run
     - Tile 0, release 1.1
     - Tile 0, baseline
     - Cluster, release 1.1
     - Cluster, baseline
   * - workload
     - 2.663
     - 2.663
     - 27.19
     - 27.42
   * - ring-loaded workload
     - 2.666
     - 2.666
     - 33.06
     - 33.62
   * - virus
     - 5.401
     - 5.401
     - 60.10
     - 61.13
   * - virus over workload
     - 2.029
     - 2.029
     - 2.210
     - 2.229

The cluster draws 0.23 mW more in the workload than release 1.1's, all of it
in the spine (6.12 against 5.89 mW), from the new placement and its repair
buffers. The release's goals of 2.40 and 24.5 mW are 0.26 mW below the
tile's baseline and 2.92 mW below the cluster's. The cluster counts each
tile at tile 0's power, so eight tiles at 2.40 mW and an unchanged spine
would still give 25.3 mW: the spine has to give up power as well, or the
tile has to reach about 2.30 mW.

.. code-block:: text

   dae_tile workload, mW                  graph_cluster workload, mW
   access unit and offset prefetch 0.288  request FIFOs g_tile[*]     0.941
   response ports                  0.122  allocator                   1.316
   lane 0 gather queue             0.195  response side               1.452
   lane 1 gather queue             0.206  configuration decoder       0.272
   update buffer and reduce units  0.439  clock network               1.684
   request arbiter                 0.133  leakage of every cell       0.219
   clock network                   1.013  tiles (8 macros)           21.301
   leakage of every cell           0.169  total                      27.424
   total                           2.663

In the tile, 650 flops take a clock in every cycle and draw 0.67 mW in the
workload, against 0.36 mW for the 4,485 flops behind clock gates. The largest
ungated groups are the request arbiter's flit register (77 flops, 0.079 mW),
the update buffer's gather counts (48, 0.048 mW), the offset prefetch's
frontier bits and lowest-bit register (64, 0.064 mW), its row-offset address
(32, 0.031 mW) and the chunk's changed word (32, 0.031 mW). In the spine the
request FIFOs' entries draw 0.65 mW, because the free slot of each FIFO
loads the tile's request pins in every cycle (its gate is open in 14.6% of
cycles per entry), and the allocator's 320 memory request flops take a clock
in every cycle (0.33 mW).
