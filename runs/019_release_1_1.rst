Release 1.1 sign-off
====================

Release 1.1 is release 1.0 with the request-loop ECO of the spine (record
016), the bench patch that checks a lone tile at one gather a cycle and
drives the virus's tile 0 at that rate, the tests for release 1.0's
surviving mutants (record 017), and the ring-loaded sustained power and SAIF
activity (record 018). Both levels were first signed off with ``--record``
on the same design files (runs 030 and 031), which wrote their figures to
``runs/signoff.csv``. The release run then rebuilt everything from a clean
clone of commit 1cbb292, beside the locked limits, with an empty build
folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8

.. code-block:: text

   SIGNOFF PASS dae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS graph_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks: failed: power_table_cluster
   18 passed, 1 failed

Both reports say ``release: true`` and list nothing as not run, and the lock
and record checks passed at both levels. The own check that failed was the
unit power table of the cluster, whose script did not accept the level name
``graph_cluster_eco`` (``argument --level: invalid choice``). Commit 5ad7cb3
adds the level, with the ECO's 16 cells as a unit of their own, and ``make
power-table LEVEL=graph_cluster_eco`` then passed on the same build (virus
60.10 mW over workload 27.19 mW). Because of that failure the release run's
``make signoff`` ended with status 2. ``make handoff`` then collected every
view from the same build.

A first release run of commit 6d1bf1e failed at the tile: ``make signoff``
signed the tile off before it wrote the ECO's patched sources, which the
tile's bench reads, so the bench's files were missing (``there is no file
build/eco/src/rtl/common/reset_sync.sv``). Commit 1cbb292 writes them first.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dae_tile``
     - cluster after the ECO
   * - setup at SS, hold at FF
     - +34.6 ps, +6.8 ps
     - +58.5 ps, +8.7 ps
   * - flat timing across both levels
     -
     - +29.3 ps, +6.4 ps
   * - lone tile, gathers per 1,000 cycles
     - 1,000
     - 1,000
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - lines, branches covered
     - 100%, 99.1%
     - 100%, 99.3%
   * - placed cells, cell area
     - 22,203, 3,902.2 um2
     - 21,525, 3,833.2 um2
   * - wire length
     - 163,038 um
     - 534,383 um
   * - SLVT share
     - 3.9%
     - 3.7%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - scan shift
     - 16 chains pass
     - 142 chains pass

Power and drop
--------------

.. list-table:: Power in mW and drop, release 1.0 (run 026) and release 1.1
   :header-rows: 1

   * - Figure
     - ``dae_tile`` 1.0
     - ``dae_tile`` 1.1
     - cluster 1.0
     - cluster 1.1
   * - sustained workload
     - 2.662
     - 2.663
     - 27.20
     - 27.19
   * - sustained, ring loaded
     - (2.666, record 018)
     - 2.666
     - (33.13, record 018)
     - 33.06
   * - virus
     - 5.187
     - 5.401
     - 58.49
     - 60.10
   * - virus over workload (at least 1.3)
     - 1.949
     - 2.029
     - 2.150
     - 2.210
   * - virus over the ring-loaded workload
     - 
     - 2.026
     - 
     - 1.818
   * - worst static drop at the virus power
     - 0.128%
     - 0.126%
     - 0.673%
     - 0.676%
   * - the same at 1.25 times the virus
     - 0.160%
     - 0.158%
     - 0.841%
     - 0.845%

The virus now drives tile 0 at one gather a cycle, which raised the tile's
virus power by 4%. The tile's worst drop fell slightly because the window
moved, and the cluster's worst drop stays at the west pass-through stage
(4.257 mV on VDD at ``clkbuf_leaf_3__05944_``). The drop is static, so at
1.25 times the virus it scales by 1.25. The sum of both levels is 1.00% of
the specification's 3% per rail. The IR maps in ``doc/pictures`` and the hot
spots come from this run.

The tile
--------

The release run rebuilt the tile from the frozen sources. Its netlists,
DEF, LEF, parasitics and Liberty views equal those of release 1.0's release
run byte for byte, and its GDS has the same geometry (record 016, ``make
tile-compare``). The excerpt ``runs/signoff_dae_tile.txt`` is now this run's;
release 1.0's is in the history of commit 1839c00.

What is open
------------

Nothing stands in ``signoff/pending``. The mutants that sign-off's draws
leave are listed in record 017. The Murphi models were not run again. The
drop analysis is static, as in release 1.0.
