Sustained power with the ring loaded
====================================

The sustained workload of the power ratio is the PageRank run at 4,000 edge
updates per 1,000 cycles. Its bench run leaves the pass-through bus idle, so
the spine's two ring stages draw 0.0025 mW in it against 10.57 mW in the
virus (record 010), and the cluster's sustained figure understates what the
chip must budget. That run stays the basis of the virus ratio, which must be
at least 1.3. A second sustained figure now comes from the same workload
with a random flit on the ring in every ``ring_clk`` cycle. It is reported
beside the ratio and not held to it.

Every figure below comes from one final pass of ``make power-ratio`` and
``make activity-saif`` at both levels, after the earlier runs of this record
had given the same figures. They were measured on the release 1.0 layouts,
netlists and parasitics (commit 1839c00), copied into the build folder, with
the sources of this branch. Release 1.1's figures will come from its own
release run. Since commit 8cba2cf the tile's bench runs tile 0 in the
cluster of the functional ECO (``designs/dae_tile.json`` reads the patched
copy from ``make eco-src``). There tile 0 takes 889 ``GATHER`` responses per
1,000 cycles in the virus against 857 in the release run, so the tile's
virus figure rose from 5.187 to 5.214 mW. The cluster's bench is unchanged.

Changes
-------

- The ring agent takes a ring load from ``+ring_load_percent=N`` and applies
  it from the fourth ``ring_clk`` edge after the ring reset, as the
  interface requires. A test that sets its own rate keeps it. The bench run
  ``+test=workload +ring_load_percent=100`` passes in both simulators with
  4,000 edge updates per 1,000 cycles, and ``tb/runs.f`` keeps its 12 runs.
- A plusarg given inside ``power_run`` also lands in the names of the window
  figures, and the power check then fails (``power.from_ns must be a time
  within the run's 1243 ns, or the name of a FIGURE that the run prints``).
  Each level's sign-off configuration therefore got a second entry,
  ``power_plusargs``, empty by default, which the power run appends to the
  bench run. The window still comes from that run's own FIGURE lines.
- ``make power-ratio`` runs the power check a third time with
  ``power_run=workload`` and ``power_plusargs=+ring_load_percent=100``, into
  ``build/checks/power/LEVEL/workload_ring``. For every run it checks that
  the counted window equals the run's ``*_window_start_ns`` and
  ``*_window_end_ns`` lines. For the ring-loaded run it also checks that
  sign-off ran the plusarg, that the bench printed the line of the ring
  agent that takes it, and, at the cluster, that each tile counts with its
  own power from the same bench run. A figure that cannot be measured fails
  the target.

Results
-------

.. code-block:: text

   make power-ratio LEVEL=dae_tile
   make power-ratio LEVEL=graph_cluster

   power-ratio: workload_ring: window 147 to 1155 ns, as the run's FIGURE lines give it
   power-ratio: dae_tile workload_ring: 2.666 mW on the bench run test=workload +ring_load_percent=100
   power-ratio: dae_tile: virus 5.214 mW over workload 2.663 mW is 1.958 (at least 1.3): passed
   power-ratio: dae_tile: virus 5.214 mW over workload_ring 2.666 mW is 1.956 (reported, not held to 1.3)
   power-ratio: workload_ring: each dae_tile counts with 2.666 mW, its own power on the bench run test=workload +ring_load_percent=100
   power-ratio: workload_ring: window 152 to 1163 ns, as the run's FIGURE lines give it
   power-ratio: graph_cluster workload_ring: 33.13 mW on the bench run test=workload +ring_load_percent=100
   power-ratio: graph_cluster: virus 58.71 mW over workload 27.21 mW is 2.158 (at least 1.3): passed
   power-ratio: graph_cluster: virus 58.71 mW over workload_ring 33.13 mW is 1.772 (reported, not held to 1.3)

.. list-table:: Sign-off's power at SS, 0.63 V and 100 C (mW)
   :header-rows: 1

   * - Level
     - Run
     - Workload
     - Ring-loaded workload
     - Virus
     - Virus over workload
     - Virus over ring-loaded
   * - ``dae_tile`` (tile 0)
     - release run
     - 2.662
     - not run
     - 5.187
     - 1.949
     -
   * - ``dae_tile`` (tile 0)
     - this record
     - 2.663
     - 2.666
     - 5.214
     - 1.958
     - 1.956
   * - ``graph_cluster``
     - release run
     - 27.20
     - not run
     - 58.49
     - 2.150
     -
   * - ``graph_cluster``
     - this record
     - 27.21
     - 33.13
     - 58.71
     - 2.158
     - 1.772

The ring-loaded run passes 1,547 flits of 1,549 sent at the cluster, and
1,543 of 1,545 in the tile's bench. The last two are still in the stages
when the run ends. Its windows lie within a cycle of the workload's, since
the ring agent's draws shift the random values that the rest of the bench
draws.

The unit table (``make power-table`` with the workload and the ring-loaded
run in place of the virus) shows where the 5.92 mW go:

.. code-block:: text

   unit                       workload  ring-loaded
   pass-through u_pt_west       0.0012       1.2999
   pass-through u_pt_east       0.0013       4.2889
   clock network                1.6588       1.9459
   tiles (8 macros)            21.3009      21.3296
   total                       27.2097      33.1290

The east stage carries the 256 output port buffers and the long wires from
the west stage, as in the virus. Random flits toggle about half of the bits
at each flit, where the virus inverts all of them, so the stages draw 5.59 mW
here against 10.57 mW in this record's virus. The tile does not see the ring, and its
three runs differ only by the bench's random values.

A bad input was tried once. With ``--loaded-run directed``, whose run prints
no window, the cluster's third power check failed and the script ended with
exit 1 after measuring the other two runs:

.. code-block:: text

   error run: power.from_ns must be a time within the run's 34306 ns, or the name of a FIGURE that the run prints
   power-ratio: FAILED: workload_ring: the power check gave no figure (run: power.from_ns must be a time within the run's 34306 ns, or the name of a FIGURE that the run prints)

On copies of the tile's reports (``--reuse``), a window end moved in the run
log and an expected bench line that the run does not print also ended with
exit 1 (``power counts 147 to 1155 ns, the run prints 147 to 1150 ns`` and
``the bench did not print 'ring: a flit in 50% of ring_clk cycles'``).

Activity as SAIF
----------------

Sign-off's power check hands its activity over as Tcl only. Both installed
simulators write SAIF. The two-state one wrote the whole run into one file
whatever scope and start time it was given, and it mishandles the kit's
flops, so the four-state simulator writes the files. ``make activity-saif
LEVEL=...`` runs each power run's bench on the final netlists from the
start of sign-off's window to its end and writes the level's instance into
``build/checks/activity/LEVEL/RUN.saif``. The simulator leaves out the pins
of the kit's cells, and OpenROAD's ``read_saif`` annotates only pins, so the
script adds every cell pin with the activity of its net. It then reads each
file with ``read_saif`` on the final netlists, at the cluster with the tiles
linked from their netlist, and counts the pins that took activity. Where the
level holds no block it compares the power with sign-off's.

.. code-block:: text

   make activity-saif LEVEL=dae_tile
   make activity-saif LEVEL=graph_cluster

   activity read: read_saif annotated 106414 pins: 105063 cell pins on 22741 nets keep it, 961 clock tree pins take the clock's, 0 connected cell pins have none
   activity read: from the SAIF the level draws 2.672 mW, sign-off gives 2.663 mW, 0.4% apart (at most 5%): passed
   activity read: from the SAIF the level draws 5.228 mW, sign-off gives 5.214 mW, 0.3% apart (at most 5%): passed
   activity read: from the SAIF the level draws 2.673 mW, sign-off gives 2.666 mW, 0.2% apart (at most 5%): passed
   activity read: graph_cluster: 448848 cells, of them 368272 in 8 instances of dae_tile resolved to its netlist
   activity read: read_saif annotated 927314 pins: 916922 cell pins on 204845 nets keep it, 9060 clock tree pins take the clock's, 0 connected cell pins have none
   activity read: from the SAIF the level's own cells draw 11.35 mW and the block instances 21.22 mW, not compared with sign-off

.. list-table:: SAIF files and their reading on the final netlists
   :header-rows: 1

   * - Level, run
     - Window (ns)
     - Nets in the file
     - Pins annotated by ``read_saif``
     - Power from the file, sign-off's
   * - tile, workload
     - 148 to 1156
     - 22,866
     - 106,414
     - 2.672, 2.663 mW
   * - tile, virus
     - 154 to 1021
     - 22,866
     - 106,414
     - 5.228, 5.214 mW
   * - tile, ring-loaded
     - 147 to 1155
     - 22,866
     - 106,414
     - 2.673, 2.666 mW
   * - cluster, workload
     - 153 to 1163
     - 206,065
     - 927,314
     - spine 5.486, 5.909 mW
   * - cluster, virus
     - 157 to 1061
     - 206,065
     - 927,314
     - spine 16.15, 17.00 mW
   * - cluster, ring-loaded
     - 152 to 1163
     - 206,065
     - 927,314
     - spine 11.35, 11.80 mW

The 106,024 cell pins of the tile are the pins that sign-off's power check
annotates. At the cluster the parasitics of the top end at the tile pins, so
the nets that enter a tile lose the load inside it, and the script reports
the spine's power without judging it. It lies 4 to 7% below sign-off's
figure for the spine (the cluster's power less its tiles). In the cluster's
virus the idle tiles 1 to 7 keep 597 nets each (4,179 in all) that no write
reached since the start. They stay unknown over the whole
window and never toggle, which the script allows, and a net that is unknown
for part of the window fails it. The simulator's random values differ from
those of sign-off's simulator, so the files match sign-off's activity in
the window, not toggle for toggle.

Not run
-------

- ``graph_cluster_eco``: its layout is not in this build folder, so neither
  target ran at that level. Both take ``LEVEL=graph_cluster_eco`` and read
  ``signoff/graph_cluster_eco.toml``.
- No whole sign-off and no IR drop at the ring-loaded power, which the
  virus bounds. ``make handoff`` ran afterwards and collected the Tcl and
  SAIF activity of all three runs at both levels (44 views).
- The script's check that each tile counts with its power from the same
  bench run has not been seen to fail, since every run so far matched.
- The testbench guide does not list ``+ring_load_percent`` yet. This record
  and the integration notes describe it.
- The figures of this record are not in the README's table, which holds the
  release run's.
