Mutants after the stronger bench
================================

The bench gained a check of four ``GATHER`` responses a cycle in the
workload window, weighted sums whose weights return after their gathers and
sums whose weights wait in their entries, on random channels and with edge
indices above 2^24. Then each level's mutant check was run again.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Run
   * - ``dae_tile``
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - full sign-off, PASS
   * - ``graph_cluster``
     - 25 of 30 (83.3%, 85% needed)
     - 19 of 20
     - ``make ci`` in a clean clone

The allocator's rank mutant of run 005 is now caught by the rate check. The
cluster's survivors:

.. code-block:: text

   survivor 12: spine_pt_stage.sv:28: u_pt_west.in_valid stuck at 1 in 'in_valid || !rst_n' (data enable)
   survivor 19: reset_sync.sv:30: u_ring_reset_sync.test_mode_n stuck at 1 at pin B1 of u_bypass
   survivor 21: gather_queue.sv:149: age stuck at 0
   survivor 22: gather_queue.sv:79: 'ready_next[j] & age[...]' stuck at 0
   survivor 27: gather_queue.sv:118: weight_issued set at reservation
   survivor 93: spine_response.sv:64: '!rst_n' inverted in the flit register's enable

Survivors 12 and 93 only clock data registers in more cycles: the data that
follows is taken only with its valid bit, so no port changes. Survivors 21
and 22 change which ready entry of a lane goes first, and the reductions give
the same results in any order. Survivor 27 opens the weight tag of an entry
between its reservation and its weight ``READ``, so only a stray response
with that tag in that window would show it; the bench cannot place one there
without knowing when the tile issues the ``READ``. Survivor 19 shows only in
test mode, where the reset port must drive the domain directly: a bench run
that pulses ``rst_n`` for one cycle with ``test_mode`` high and checks that
the cluster resets would catch it, and is the next test to write.

The cluster row stays in the pending list until the next draw passes.
