Release 1.0 sign-off
====================

The release run rebuilt both levels from a clean clone of commit 1839c00,
with an empty build folder, and ran each level's sign-off with the release
bars and then the project's own checks:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8

   SIGNOFF PASS dae_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS graph_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   own checks: failed: none
   17 passed, 0 failed

It took 47 minutes on 8 threads. Both reports say ``release: true`` and
list nothing as not run. The ``record`` check compared every main figure with
``runs/signoff.csv``, which the recorded sign-offs of runs 023 and 024 had
written on the same design files, and every one matched. The excerpts of the
two reports are ``runs/signoff_dae_tile.txt`` and
``runs/signoff_graph_cluster.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dae_tile``
     - ``graph_cluster``
   * - setup at SS, hold at FF
     - +34.6 ps, +6.8 ps
     - +59.3 ps, +8.7 ps
   * - virus power, worst IR drop
     - 5.187 mW, 0.128%
     - 58.49 mW, 0.673%
   * - mutants, control mutants
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - lines, branches covered
     - 100%, 99.1%
     - 100%, 99.3%
   * - placed cells
     - 22,203
     - 21,509
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

.. list-table:: Own checks of the same run
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - both levels pass
   * - SLVT share
     - 3.9% in the tile, 3.7% in the cluster
   * - scan shift
     - 16 and 142 chains pass
   * - four-state outputs after reset
     - no control output unknown
   * - flat timing, every mode
     - setup +29.3 ps at SS, hold +6.4 ps at FF
   * - placed cells of the whole cluster
     - 8 x 22,203 + 21,509 = 199,133
   * - virus over sustained power
     - 1.949 in the tile, 2.150 in the cluster
   * - unit power tables, IR maps and hot spots
     - written for both levels

``make handoff`` then collected every view of both levels from the same
build, and ``make pictures ir-pictures`` drew the layout pictures and IR maps
that ``doc/pictures`` holds.

The lock check gave N/A in the clean clone, which has no locked copy of the
limits beside it to compare with. ``signoff lock`` passes in the working tree
of the same commit.

The surviving mutants stay listed here, since no test catches them yet. In the
cluster's draw: a clock gate's test enable stuck at 1 in tile 1 (4), one
value bit of an idle tile's gather-queue entry stuck at 0 (26), and the
spine's response flit enable (93), which no port shows. In the tile's draw:
the old-value request flag in the access unit's chunk-finished logic (5), a
reservation strobe of the age bits (14), the clear value and the reset of the
update buffer's gather counts (19, 109), and one bit of the access unit's
weight address (99).
