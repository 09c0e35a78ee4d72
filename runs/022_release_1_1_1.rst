Release 1.1.1 sign-off
======================

Release 1.1.1 is release 1.1 with its bench folded into ``tb/``, a config
run that catches the ECO draw's survivor 28, white-box checks of the
invariants behind the tile's four remaining survivors (record 021), and the
protocol models run on release 1.1 (record 020). No RTL, layout, netlist or
constraint changed.

The bench
---------

Release 1.1 kept its bench as a patch that ``make eco-src`` applied to a copy
of ``tb/``, so ``tb/`` itself was still release 1.0's bench. The patch is now
applied in ``tb/`` and removed, and the ECO's copy holds only the patched
RTL. ``make sim`` writes that copy first and compiles the cluster from it,
and the design descriptions of both levels read the bench from ``tb/``.
Release 1.0's cluster configuration, whose bench no longer exists, was
removed. Release 1.0 and 1.1 are rebuilt from their commits (the README,
Rebuilding earlier releases).

The config run used to send five stray tile responses, each on a random
channel, and mutant 28 (one channel's accepted flag in tile 0's response
router held at 1) was missed because none of them fell on that channel. The
run now sends a stray response to every tile on every channel, 32 in all,
and expects a drop count of 32. Under the mutant the completion word reports
31:

.. code-block:: text

   28,all,caught,test=config,"rtl/tile/response_router.sv:128: 'accepted[c] | value_hit[l][i][c]' stuck at 1, in the logic of u_tile0.u_response_router.accepted"
   ERROR cycle 438 completion_dropped: dropped 31, expected 32

Both levels' bench, mutant and coverage checks were then run with
``--record`` on commit 8c418fe (runs 034 and 035). Every bench figure equals
the earlier record, so ``runs/signoff.csv`` did not change.

.. list-table:: Mutants caught in sign-off's draws
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.1.1
     - Survivors left
   * - ``dae_tile``
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 5, 19, 99, 109 (white-box checks, record 021)
   * - cluster after the ECO
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 4, 93 (white-box checks, record 017)

The release run
---------------

The release run rebuilt everything from a clean clone of commit e260196,
beside the locked limits, with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8

.. code-block:: text

   SIGNOFF PASS dae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS graph_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks: failed: none
   19 passed, 0 failed
   make signoff status 0

Both reports say ``release: true`` and list nothing as not run, and the lock
and record checks passed at both levels. The verdict step found PASS at both
levels, every own check passed, and the target ended with status 0. The run
took 1 h 50 min at eight threads, most of it in the
cluster's sign-off and the own checks' power and activity runs. ``make
handoff`` then passed on the same build. The IR maps that the own checks drew
equal the committed ones byte for byte, and the layout pictures were not
drawn again, since the layouts are unchanged.

A dry run of CI from a clean clone of the same commit, with an empty HOME
and four threads, passed all 7 steps in 928 s, the new white-box step in
26 s. A second dry run, of commit de76e38, which adds only this record and documents, passed all 7 steps in 870 s.

Comparison with release 1.1
---------------------------

``make tile-compare`` and ``make cluster-compare`` compared the release
run's build with that of release 1.1's release run (commit 1cbb292):

.. code-block:: text

   compare-block: dae_tile in build/dae_tile equals .../dae_tile in all 9 views
   compare-block: graph_cluster in build/graph_cluster_eco equals .../graph_cluster_eco in all 9 views

Each level's synthesized netlist, final netlist, DEF, LEF, parasitics and
three Liberty views are equal byte for byte, and each GDS has the same
geometry (224 and 285 cells). The ECO's start layout (``build/graph_cluster``)
was compared in the same way. Its netlists, DEF, parasitics and GDS are
equal, and its LEF and views are built by neither run, since only the
cluster after the ECO is handed over. The script was seen to fail on a bad
input, the cluster after the ECO against the start layout (9 of 9 views
differ).

Figures
-------

The figures equal release 1.1's, apart from the cluster's mutants.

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
     - 29 of 30, 19 of 20
   * - lines, branches covered
     - 100%, 99.1%
     - 100%, 99.3%
   * - placed cells, cell area
     - 22,203, 3,902.2 um2
     - 21,525, 3,833.2 um2
   * - virus power, static drop
     - 5.401 mW, 0.126%
     - 60.10 mW, 0.676%
   * - sustained workload, virus over it
     - 2.663 mW, 2.029
     - 27.19 mW, 2.210
   * - ring-loaded workload, virus over it (reported)
     - 2.666 mW, 2.026
     - 33.06 mW, 1.818
   * - SLVT share
     - 3.9%
     - 3.7%

What is open
------------

Nothing stands in ``signoff/pending``. The six survivors of sign-off's draws
are caught or guarded only by white-box checks of ``make sim``, and the four
in the tile are not proved by a tool. The drop analysis is static.
