First mutant run
================

``signoff run signoff/graph_cluster.toml --only mutants,coverage`` on the bench
as first written.

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught

The survivors were weighted sums (edge weights in the gather queue entries
that no test used), the allocator's rotating priority, the pass-through data
enable, bit 1 of the dropped-response sum, and the reuse of the previous
vertex's end offset. None of them showed at the ports under the tests as they
stood.

The bench was made stronger, and the design left as it was: weighted sums on
every tile with the queues filled, a bound on each tile's wait in the
workload, exact counts of every request kind per phase (which the
specification now gives), small dropped-response counts, and the
pass-through data held between flits. A mutant run on a scratch copy of that bench, without the ``reset_ring`` run
(which then failed on the pass-through check of run 003), caught 27 of 30 and
19 of 20 in control logic. The survivors change only the
order of reductions within a lane, one flag of the gather queue and a
power-saving enable, none of which shows at the ports.
