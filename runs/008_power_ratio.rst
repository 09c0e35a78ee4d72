Virus against sustained power
=============================

``make power-ratio`` ran sign-off's power check twice on each level's final
netlist and parasitics, once with the workload run and once with the virus
run, each over its own steady window.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload (mW)
     - Virus (mW)
     - Ratio
     - Target
   * - ``dae_tile`` (tile 0)
     - 3.899
     - 4.671
     - 1.198
     - at least 1.3
   * - ``graph_cluster``
     - 43.16
     - 49.55
     - 1.148
     - at least 1.3

.. code-block:: text

   power-ratio: dae_tile: virus 4.671 mW over workload 3.899 mW is 1.198 (at least 1.3): FAILED
   power-ratio: graph_cluster: virus 49.55 mW over workload 43.16 mW is 1.148 (at least 1.3): FAILED

Both miss. The sustained workload already keeps all four channels busy with
gathers (4,000 per 1,000 cycles), so every tile issues and reduces at the
cluster rate in both runs, and the clock tree (1.13 mW of the tile's 4.67)
and the leakage are the same in both. The virus adds random data, filler
responses that the tiles drop, and the pass-through toggling, which do not
reach the gated data registers of the queues and the update buffer.

The next virus must write the gated registers every cycle: every gather
queue entry filled and consumed each cycle in both lanes of tile 0 at its own
limit of one response a cycle, with fewer tiles sharing the channels so that
tile 0 gets one in every cycle, and random values that change the reduce
results each time. The IR drop at the present virus power is 0.154% in the
tile and 0.445% in the cluster, against 0.8% and 1.6%, so the grid has room
for the higher power.
