Tests for the cluster's surviving mutants
=========================================

Run 007 left six mutants of the cluster alive. Each was taken back to the
specification: where the specification did not say what the ports show, the
rule was added to ``doc/interface.rst`` from what the design does, and a test
was written against it at the ports. The RTL and the draw are unchanged.

.. code-block:: text

   survivor 12: spine_pt_stage.sv:28: u_pt_west.in_valid stuck at 1 in 'in_valid || !rst_n' (data enable)
   survivor 19: reset_sync.sv:30: u_ring_reset_sync.test_mode_n stuck at 1 at pin B1 of u_bypass
   survivor 21: gather_queue.sv:149: age stuck at 0 (u_tile3, lane 0, the bit of entries 10 and 14)
   survivor 22: gather_queue.sv:79: 'ready_next[j] & age[...]' stuck at 0 (u_tile3, lane 1, entries 8 and 12)
   survivor 27: gather_queue.sv:118: weight_issued set at reservation (u_tile2, lane 0, entry 0)
   survivor 93: spine_response.sv:64: '!rst_n' inverted in the flit register's enable (channel 3)

Tests added
-----------

Survivor 19 is met by a new run, ``+test=capture``, which keeps ``test_mode``
high and ``scan_en`` low for the whole run. It pulses both resets at their
minimum lengths in mid-traffic. The specification now gives the cycles in test
mode: ``pt_out_valid`` is low from the first ``ring_clk`` edge after
``ring_rst_n`` falls, the link outputs are low from the second cycle of a core
reset, and the first response credit comes 17 cycles after ``rst_n`` rises
(19 to 21 through the synchronizer). With the mutant the ring reset acts two
edges late, and the run fails on ``pt_out_low_in_reset``.

Survivor 12 shows at the ports after all. The specification now says at which
edges the pass-through data stages load: with their valid, and at every edge
at which the ring reset acts. The ring agent models both stages and compares
``pt_out_data`` at every edge from the first reset (``pt_data_loads``). At the
first edge at which a ring reset acts, the second stage takes what the first
held. With the mutant the first stage has followed ``pt_in_data`` between
flits, so ``pt_out_data`` changes there whenever no flit came in the cycle
before.

Survivor 27 needs a stray weight response while an entry waits between its
``GATHER`` and its weight ``READ``. The tag section now says that such a
response is dropped and counted. In the ``config`` run each tile in turn fills
both gather queues with its ``GATHER`` responses held back, and the network
then stops taking requests until the tile has no credit left. The bench frees
one entry, takes one request out of turn so that the tile can send only the
``GATHER`` that reserves the entry again, and injects a stray weight for it.
Every entry of both lanes of every tile is stopped once. A first version
stopped each lane once, at an entry it could not choose, and the mutant (entry
0 alone) survived it.

Survivors 21 and 22 change which ready entry of a lane goes first. The
specification now gives the pick order (the oldest ready entry first) and its
consequence at the ports: when the last gathers of two vertices in one lane
become ready in the same cycle, the vertex whose ``GATHER`` left first is
written first. The ``directed`` run fills every tile with eight vertices of
four gathers, returns all but one gather of each vertex, and then returns the
last gathers two at a time on two channels. Seven pairings of the vertices,
with every choice of their entries, cover all 224 pairs of a tile's entries
that belong to two vertices in one lane (1,792 checks over the eight tiles).
Survivor 21 now fails ``lane_pick_order`` in tile 3 (vertex 5, entry 10
against entry 14) and later hangs a phase. Survivor 22 takes two entries at
once and hangs the phase. A copy of the RTL whose age bits stay 0 (youngest
first) gave 1,792 ``lane_pick_order`` errors.

Survivor 93 stays. The spine's response flit register drives only the tiles'
``rsp<c>_flit``, which a tile reads only with its valid, and the configuration
decoder reads it only in the cycle after a valid flit. The rule is now in the
Tile ports section, but no cluster port shows it. A copy of the RTL with the
enable inverted on all four channels passed all twelve runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Coverage, lines and branches
     - Run
   * - ``graph_cluster`` before (43074a7)
     - 25 of 30 (83.3%)
     - 19 of 20
     - 100%, 99.0% (run 013)
     - ``--only bench,mutants``
   * - ``graph_cluster`` with one stop a lane (660eaea)
     - 29 of 30
     - 19 of 20
     -
     - ``--only bench,mutants``
   * - ``graph_cluster`` after (e5ba0c5)
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 100% (963 of 963), 99.3% (302 of 304)
     - ``--only bench,mutants``; coverage at a62a827
   * - ``dae_tile`` before
     - 27 of 30
     - 16 of 20
     - 100%, 99.1%
     - full sign-off, run 010
   * - ``dae_tile`` after (a62a827)
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 100% (639 of 639), 99.1% (209 of 211)
     - ``--only bench,mutants,coverage``

The cluster's mutant check after the change printed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 52 s
   FAIL  mutants      2 of 3 items passed, 521 s
           fail pending/*: nothing fails under the pending row graph_cluster:mutants: remove the row
           note: survivor 93 (control): rtl/spine/spine_response.sv:64: '!rst_n' inverted in 'mem_rsp_valid[c] || !rst_n', in the logic of u_spine.u_response.g_channel[3].flit_enable

The commands were ``signoff run signoff/graph_cluster.toml --only
bench,mutants -j 4 --out build/mutants_cluster``, ``signoff run
signoff/graph_cluster.toml --only coverage -j 4 --out build/coverage_cluster``
and ``signoff run signoff/dae_tile.toml --only bench,mutants,coverage -j 4
--out build/mutants_tile``. The cluster's mutant check prints ``FAIL`` only
because the row ``graph_cluster:mutants`` in ``signoff/pending`` no longer
covers a failure and must be removed.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Longest run
     - All runs, wall time in the sign-off bench logs
   * - before
     - 11
     - ``directed``, 20,136 cycles
     - 7.5 s
   * - after
     - 12
     - ``directed``, 34,664 cycles (``config`` 10,456, ``capture`` 3,194)
     - 13.3 s (bar 40 s)

``make sim`` passes all twelve runs in both simulators.

Open points
-----------

The stray-weight test relies on the rule that a tile with no credit has
exactly ``SPINE_FIFO_DEPTH`` (6) requests waiting in its FIFO in the spine.
The window itself cannot be seen at the ports. On a copy of the RTL with a
FIFO of 5 places the ports show the same trace, and the test passed even with
the flag set at every entry, so there it never met the window. A FIFO of 7
places failed on the sums. With 6 places the mutant was caught on copies of
the RTL that set the flag at entry 0, 9 or 15 of every lane.

The lane pick order is checked only where the older entry of a pair has the
lower index, which is how a tile fills empty queues. Pairs in the other order
were not set up. Gate-level runs and a whole sign-off were not run.
