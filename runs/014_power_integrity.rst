Power integrity under the virus
===============================

The specification allows 3% of static drop on each rail at 1.25 times the
virus power, from the bumps, summed over the tile and the cluster grid. The
plan shares it as 1.0% in the tile and 2.0% in the cluster, which at the
virus power itself are the sign-off limits of 0.8% and 1.6%. Sign-off's drop
analysis feeds the cluster at its 240 bump points on M9 a rail, and the tile
at its M6 supply pins, with each cell drawing its power of the virus window.
The figures below come from the whole sign-off of each level on the final
netlists (``signoff run signoff/LEVEL.toml``), and the hot spots from
``make ir-hotspots LEVEL=...``, which bins the drops (5 um in the tile, 10 um
in the cluster) and names the cells and the straps under each bin.

.. list-table:: Drop at the virus power and the shares at 1.25 times it
   :header-rows: 1

   * - Level
     - Virus power
     - Worst VDD
     - Worst VSS
     - At 1.25 times
     - Share
   * - ``dae_tile``
     - 5.187 mW
     - 0.804 mV, 0.128%
     - 0.729 mV, 0.116%
     - 0.160%
     - 1.0%
   * - ``graph_cluster``
     - 58.49 mW
     - 4.24 mV, 0.673%
     - 4.07 mV, 0.646%
     - 0.841%
     - 2.0%
   * - sum
     -
     -
     -
     - 1.00%
     - 3.0%

Static drop scales with current, so the figure at 1.25 times is the
measured one times 1.25. The cluster's analysis counts every tile at tile 0's
virus power, the tile at its own limit, so it bounds the drop of the real
virus, in which the four channels can keep only one tile at that rate.

Hot spots
---------

.. list-table:: Worst bins of each rail
   :header-rows: 1

   * - Level, rail
     - Place (um)
     - Drop
     - Under it
     - Straps a rail (M5, M6, M7, M8, M9)
   * - tile VDD
     - 57.5, 7.5
     - 0.804 mV
     - logic and port buffers of the response ports, near the pin edge
     - 2, 1, 0, 0, 0
   * - tile VDD
     - 37.5, 47.5
     - 0.623 mV
     - clock leaf buffers, lane 1 and update-buffer registers
     - 2, 1, 0, 0, 0
   * - cluster VDD
     - 15.0, 105.0
     - 4.24 mV
     - the west pass-through stage: 685 port and repair buffers of the 256-bit input (0.90 mW), its 86 stage cells (0.30 mW), ``ring_clk`` leaf buffers
     - 3, 2, 4, 2, 2
   * - cluster VDD
     - 335.0, 105.0
     - 3.47 mV
     - the east pass-through stage and its output buffers
     - 4, 2, 4, 2, 2
   * - cluster VSS
     - 15.0, 115.0
     - 4.07 mV
     - the west pass-through stage
     - 3, 2, 4, 2, 2
   * - cluster VDD
     - 105.0, 115.0
     - 2.62 mV
     - repair buffers of the dispenser and the decoder
     - 4, 2, 4, 2, 2

The tile's worst drop sits near its pin edge under the response ports, which
the virus drives in every cycle, and the next ones under the clock leaf
buffers and the lanes in the packed middle. The uniform M5 and M6 straps
hold every bin to about a sixth of the tile's share.

In the cluster, the pass-through stages at the west and east edges hold the
worst drops on both rails, and not the crossbar. In the virus every one of
the 256 bits toggles at every ``ring_clk`` edge, and the stages with their
port buffers draw 10.6 mW in two regions of 16.2 by 17.3 um. The region of
the west stage lies under the second set of M7 straps over the tiles' lanes
(4 straps a rail in the bin, from x = 2.7 to 43.2 um), and the east stage,
which has no such set over it, has 4 M7 straps a rail in its bin as well. The
current comes to these edges sideways through the mesh from the nearest bump
columns, 10 to 27 um away, since the bump array starts 26.6 um in from the
west edge and ends 26.6 um in from the east. No bin over the crossbar, under
the north pins, is among the five worst of either rail, so it drops less than
2.4 mV.

Changes
-------

No hot spot needed a change of the grid this time: the worst is 42% of the
cluster's share and 16% of the tile's. What moved the figures was the design
and the virus:

- The tile's idle registers were gated (record 013), which took its workload
  power from 3.90 to 2.66 mW.
- The virus now drives tile 0 at its own limit and inverts every
  pass-through bit at every flit (record 010), so the virus power rose from
  4.67 to 5.19 mW in the tile and from 49.6 to 58.5 mW in the cluster.
- The spine's scan chains were stitched again after the timed placement
  (record 012), which changed the spine's placement and buffers.

.. list-table:: Before (commit e696a95, old virus) and after (this release)
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Cluster before
     - Cluster after
   * - virus power
     - 4.671 mW
     - 5.187 mW
     - 49.55 mW
     - 58.49 mW
   * - worst drop
     - 0.154%
     - 0.128%
     - 0.445%
     - 0.673%
   * - setup at SS
     - +25.3 ps
     - +34.6 ps
     - +49.1 ps
     - +59.3 ps
   * - hold at FF
     - +7.3 ps
     - +6.8 ps
     - +7.8 ps
     - +8.7 ps

The tile's worst drop fell although its virus power rose. It lies near the
pin edge in both runs (at 54.0, 11.1 um before and 56.4, 6.2 um after), and
the cause of the lower figure was not analysed. The cluster's rose with the
pass-through's full toggling, which the old virus drove at random. Timing was not given back: setup improved at both levels, and hold
stays positive at FF.

Not checked: dynamic drop, and electromigration, since the kit's technology
LEF has no current limits.
