Power virus at the tile's own limit
===================================

The virus of record 008 drew 1.198 times the workload's power at the tile and
1.148 times at the cluster. The unit table of record 011 gave the cause. The
old virus filled the channels with filler flits whose tags no tile issues,
so tile 0 dropped them at its ports, and its gather queues, lanes and update
buffer worked at the workload's rate of half a gather a cycle. Most of what
it added reached only the ungated port registers, which the gating of record
013 has since removed, and on the gated tile the old virus drew only 1.049
times the workload. At the cluster, sign-off had also counted every tile with
the tile's virus power in the workload run, which ``make power-ratio`` now
corrects.

The virus now drives each unit at its own limit, as the unit-by-unit method
of Low-Power Design and Test, Lecture 4: High-level Power Analysis (section
Architectural Power Estimation) suggests, where a unit's power follows from
how often it is accessed in a cycle:

- Tile 0 holds one hot vertex with 800 neighbors under the add kernel, with
  random initial values and a random addend, and streams alone, so that it
  never waits for a channel. Its real ``GATHER`` responses return over all
  four channels after a round trip of 28 cycles, which keeps at least 24 of
  its requests in the network, and both lanes reduce into the one vertex in
  every cycle.
- Every channel slot that tile 0's responses leave free carries a filler
  flit to tile 0 with random data and a tag that no tile issues, so that all
  four response ports take a flit in every cycle.
- The pass-through bus carries a flit in every ``ring_clk`` cycle, each the
  inverse of the one before, so that every bit toggles at every flit.
- Free fields carry random values.

Tile 0 then sends and takes 6 ``GATHER`` flits in every 7 cycles
(``virus_tile0_gathers_per_kcycle`` 857), which is its request credit loop
of 7 cycles over the 6 places of its FIFO in the spine. The plan had taken
that depth as covering the loop; the design review lists it (N7). The bench
checks the rate, the requests in the network and the channel use in the
window (``virus_tile_at_limit``, ``virus_queues_full``,
``virus_channels_full``), and the window runs from tile 0's first ``GATHER``
response to its last request. The sustained workload is unchanged: the
PageRank run still measures 4,000 edge updates per 1,000 cycles.

Figures
-------

.. code-block:: text

   make power-ratio LEVEL=dae_tile
   make power-ratio LEVEL=graph_cluster
   make power-table LEVEL=dae_tile
   make power-table LEVEL=graph_cluster

   power-ratio: dae_tile: virus 5.187 mW over workload 2.662 mW is 1.949 (at least 1.3): passed
   power-ratio: graph_cluster: virus 58.49 mW over workload 27.2 mW is 2.150 (at least 1.3): passed

.. list-table:: Ratio of the virus to the workload on the same final netlist
   :header-rows: 1

   * - Level
     - Record 008
     - Old virus, gated tile
     - New virus, gated tile
   * - ``dae_tile`` (tile 0)
     - 4.671 / 3.899 = 1.198
     - 2.792 / 2.661 = 1.049
     - 5.187 / 2.662 = 1.949
   * - ``graph_cluster``
     - 49.55 / 43.16 = 1.148
     - not run
     - 58.49 / 27.20 = 2.150

At the cluster each tile counts with tile 0's power in the same run, as
sign-off counts a hardened block, so the virus figure takes all eight tiles
at tile 0's own limit. That is an upper bound, since the four channels can
feed only one tile at that rate, and it is also the figure that the IR drop
is judged at. The spine alone draws 17.0 mW in the virus and 5.91 mW in the
workload.

.. list-table:: Tile 0, power by unit (mW)
   :header-rows: 1

   * - Unit
     - Workload
     - Virus
   * - access unit and offset prefetch
     - 0.287
     - 0.350
   * - response ports
     - 0.124
     - 0.768
   * - lane 0 gather queue and execute stage
     - 0.236
     - 0.917
   * - lane 1 gather queue and execute stage
     - 0.239
     - 0.770
   * - update buffer and reduce units
     - 0.446
     - 0.855
   * - request arbiter
     - 0.133
     - 0.161
   * - configuration and reset registers
     - 0.016
     - 0.023
   * - clock network
     - 1.013
     - 1.181
   * - leakage
     - 0.169
     - 0.162
   * - total
     - 2.662
     - 5.187

.. list-table:: Spine, power by unit (mW)
   :header-rows: 1

   * - Unit
     - Workload
     - Virus
   * - request FIFOs
     - 0.908
     - 0.732
   * - allocator
     - 1.308
     - 0.671
   * - response side
     - 1.402
     - 2.325
   * - pass-through stages, west and east
     - 0.003
     - 10.573
   * - clock network
     - 1.659
     - 1.976
   * - other units and leakage
     - 0.629
     - 0.720

The request FIFOs and the allocator draw less in the virus, because one tile
sends where eight do in the workload. These figures come from the netlists
and parasitics of the build that the release run repeats. The activity comes
from runs without cell delays, so glitch power is left out.
