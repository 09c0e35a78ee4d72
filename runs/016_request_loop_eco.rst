Request-loop ECO of release 1.1
===============================

A tile that streams alone sent 6 ``GATHER`` requests in every 7 cycles
(review case N7). The bench's ``stall`` run, one tile alone on a 400-entry
list at a 24-cycle round trip, measured it on release 1.0:

.. code-block:: text

   FIGURE gather_queue_stall_cycles 66
   FIGURE gather_issue_window_cycles 466

The request credit loop was 7 cycles against 6 FIFO places. The allocator
counted a request as waiting from the FIFO's captured flag, one cycle after
the edge that had already written the request into the FIFO. The ECO takes
the count from the tile's registered ``req_valid`` instead, which makes the
loop 6 cycles (the plan, Spine). The alternative, a FIFO 7 deep, would have
added 616 flops and 910 cells to the spine in synthesis (the plan, RTL
freeze) and a new placement.

Change
------

``eco/01_spine_request_loop.patch`` changes three spine files: the
allocator's count input is renamed ``tile_request`` and connected to the
tiles' ``req_valid``, and the FIFO's ``arrived`` output goes. The tile's RTL
is not touched. ``make eco-src`` applies the patches to a copy of the
sources, and synthesis of the copy gives the netlist that sign-off's
equivalence compares the layout with (11,826 to 11,863 cells, the same 5,186
registers).

``flow/graph_cluster/run_eco.tcl`` edits release 1.0's routed layout. For
each tile it finds the cells between the FIFO's captured flag and the
waiting counter's three bits, changes in place those that serve the counter
alone, and clones the one cell that also feeds the FIFO's own counts. An
inverter on the tile's ``req_valid`` pin stands in for the flag's inverted
output. The new cells are legalized with every other cell locked, and the
changed nets are routed again incrementally:

.. code-block:: text

   flow: eco: tile 0: 11 cells between its captured flag and its waiting counter, 1 of them cloned
   flow: eco: 16 cells added, 59 changed in place, none removed
   flow: eco: 40 nets to route again
   flow: eco: 0 routing violations

A first version took the flag's data input, which is the request ANDed with
the core reset. It brought the reset's late, high-fanout net into the
counter and missed setup by 102.9 ps (``core_rst_n`` to ``waiting[14]``).
Taking the tile's pin instead gave +20.2 ps at the route stage's estimate, as
before the ECO (+20.3 ps). A second version removed the 59 originals that the
clones had replaced, which sign-off's frozen check reported as removed cells;
changing them in place leaves every start cell where it was.

Sign-off of the changed cluster
-------------------------------

``signoff run signoff/graph_cluster_eco.toml`` with ``--only logic,timing``
and with ``--only placement,macros,grid,routing,antenna,drc,lvs`` passed
every check that it ran:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

.. list-table:: ``graph_cluster`` before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 026)
     - After the ECO
   * - setup at SS, hold at FF
     - +59.3 ps, +8.7 ps
     - +58.5 ps, +8.7 ps
   * - changed path, setup at SS and hold at FF
     - (the flag's path)
     - +220.0 ps (tile 0) and +85.1 ps (tile 6), worst of the eight
   * - flat timing across both levels
     - +29.3 ps, +6.4 ps
     - +29.3 ps, +6.4 ps
   * - placed cells, cell area
     - 21,509, 3,832.3 um2
     - 21,525, 3,833.2 um2
   * - wire length, vias
     - 534,226 um, 339,990
     - 534,383 um, 340,244
   * - routing violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

The changed path's slack was measured on the final layout with the flow's
constraints, 5% derate and the extracted parasitics, through each new
inverter. The figures of power and drop after the ECO come from release
1.1's release run (record 019), since the bench's virus changes with it.

The tile
--------

The tile is built from the frozen sources, so its netlist and layout are
release 1.0's. ``make tile-compare`` compared the tile built on this commit (``RELEASE_1_0`` below stands for the build folder of that run)
with the tile of release 1.0's release run (a clean checkout of 1839c00):

.. code-block:: text

   compare-block: synth/dae_tile.v: identical
   compare-block: 5_final.def: identical
   compare-block: 5_final.spef: identical
   compare-block: views/dae_tile_slow.lib: identical
   compare-block: 5_final.gds: same geometry (224 cells)
   compare-block: dae_tile in build/dae_tile equals RELEASE_1_0/dae_tile in all 9 views

Given the cluster's layouts before and after the ECO, the same script
reports 9 of 9 views different and fails. The tile's bench is the patched
one, since the tile is tested where it stands in the cluster.

Not run here
------------

The bench, mutants, coverage, gate simulation, power and drop of the ECO's
cluster are in records 017 and 019. The Murphi link model has an abstract
FIFO of one place and no allocator stage, so the ECO leaves it unchanged,
and it was not run again.
