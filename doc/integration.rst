Integration notes
=================

The graph cluster is handed over as one hard block, ``graph_cluster``, which
holds eight copies of the hardened tile ``dae_tile``. You place it sixteen
times on the processor. This page lists what you receive, what the chip must
provide, and the known limits of the block. The behaviour at the ports is
given in the interface specification (Graph cluster interface).

Views
-----

``make signoff`` builds both levels from a clean checkout and signs them off,
and ``make handoff`` then collects every view under ``build/handoff/LEVEL``.
Nothing that is built is committed. Both levels are laid out from the RTL,
which holds release 1.1's request-loop change (the plan, RTL freeze).

.. list-table::
   :header-rows: 1

   * - View
     - Files (``LEVEL`` is ``dae_tile`` or ``graph_cluster``)
     - Built by
   * - Layout, merged with the kit's cell layouts
     - ``LEVEL.gds``
     - the flow's final stage (KLayout merge of the final DEF)
   * - Abstract
     - ``LEVEL.lef``
     - the flow's final stage (tile) or views stage (cluster)
   * - Netlist and placed DEF
     - ``LEVEL.v``, ``LEVEL.def``
     - the flow's final stage
   * - Timing views at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one session a corner, from constraints without driving cells
   * - Parasitics at SS, TT and FF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's extraction
   * - Constraints of each mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, and the source ``LEVEL_source.sdc``
     - sign-off's timing of each mode, written out as applied
   * - Activity of the virus and the sustained workload, as Tcl
     - ``LEVEL_virus_activity.tcl``, ``LEVEL_workload_activity.tcl``, ``LEVEL_workload_ring_activity.tcl``
     - sign-off's power runs in ``make power-ratio``
   * - The same activity as SAIF
     - ``LEVEL_virus_activity.saif``, ``LEVEL_workload_activity.saif``, ``LEVEL_workload_ring_activity.saif``
     - ``make activity-saif``, a netlist run of the simulator over each power run's window
   * - IR drop maps at the virus power
     - ``LEVEL_ir_VDD.png``, ``LEVEL_ir_VSS.png``
     - ``make ir-maps`` from sign-off's drop analysis

The timing views are written with one corner loaded in each session, so that
the fast view carries the fast clock-to-output, and from constraints without
driving cells, so that no arc carries a driver's delay.

The Tcl activity files set the toggle density and the share of time at 1 of
every pin, as sign-off's power check loaded them. The SAIF files carry the
same bench runs over the windows that sign-off's power check counted,
written by a run of the testbench on the final netlists. Each holds the nets of the
level's netlist and the pins of every cell, in 1 ps units. The tile's file
covers tile 0 and the cluster's covers the cluster with all eight tiles, so
read them with these scopes:

.. list-table::
   :header-rows: 1

   * - File
     - Scope for ``read_saif``
     - Cells
   * - ``dae_tile_*_activity.saif``
     - ``graph_cluster_tb/dut/u_tile0``
     - 22,203
   * - ``graph_cluster_*_activity.saif``
     - ``graph_cluster_tb/dut``
     - 199,133, the tiles included

OpenROAD's ``read_saif`` annotates every connected cell pin of the final
netlists from these files, at the cluster with the tiles linked from their
own netlist. Clock tree pins take the clock's activity instead. In the virus
the idle tiles 1 to 7 keep 597 nets each that no write reached since the
start. They hold an unknown value over the whole window and never toggle.

Ports and pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - ``clk``, ``rst_n``, the four memory channels (``mem<c>_*``), over the middle half of the edge
     - M7
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``pt_in_valid``, ``pt_in_data``
     - M4 and M6
   * - east
     - ``pt_out_valid``, ``pt_out_data``
     - M4 and M6
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[141:0]``, ``scan_out[141:0]``
     - M7

The tile's pins all lie on its south edge, which faces the spine, on M3 and
M5. The top row of tiles is placed R0 and the bottom row MX.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func, capture)
     - Period (shift)
     - Setup and hold uncertainty
   * - ``clk``
     - the chip's core clock tree, at the north pin
     - 0.909 ns (the 1.1 GHz grade; release 1.2 runs at 1.000 ns)
     - 10 ns
     - 30 ps, 8 ps
   * - ``ring_clk``
     - the ring's clock, at the west pin
     - 0.800 ns
     - 10 ns
     - 25 ps, 8 ps

The two clocks are asynchronous and no data crosses between them. Inside the
cluster the ``clk`` tree reaches the tiles' clock pins earlier than the
spine's registers by the tiles' own insertion delay, about 236 ps at SS (the
tile's clock pins at about 220 to 260 ps, the spine's registers at about
460 ps), so keep the cluster's ``clk`` pin on a balanced branch of the
chip's tree.

Resets
------

Both clocks must run while their resets are asserted, because both edges of
each reset pass through a two-flop synchronizer on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the spine, the tiles, the credit counters, the registers and the phase state
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the valid stages of the pass-through pipeline

In test mode each reset port drives its domain directly through the
synchronizer's bypass.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the cluster
     - Left inside
   * - memory channels, in and out
     - 400 ps of 909 ps
     - 479 ps after 30 ps of uncertainty
   * - pass-through, in and out
     - 440 ps of 800 ps
     - 335 ps after 25 ps of uncertainty

Every port is registered inside the cluster. The memory network must follow
these rules of the interface specification, which the cluster cannot enforce
itself:

- Its end of each link leaves reset within 4 cycles of the rising edge of
  ``rst_n``, and waits 16 cycles after its own release before returning
  initial credits, one a cycle.
- Before it returns the first request credit after a core reset, it drains or
  discards every earlier transaction of the cluster, the completion ``WRITE``
  and its acknowledgment included.
- The controller gives ``DONE_ADDR`` a new address, or clears the old word,
  after each core reset and before the first ``START``.
- ``CONFIG`` packets arrive on channel 0 only.

The ring may present flits with ``pt_in_valid`` at the fourth ``ring_clk``
edge after ``ring_rst_n`` rises, or later, and must hold it low at every
earlier edge. Its flits appear on ``pt_out_*`` exactly two ``ring_clk`` cycles
later.

Scan and test
-------------

The cluster has 142 chains on ``scan_in`` and ``scan_out``, each of one clock
domain and at most 400 flops. Chain ``16t + k`` is chain ``k`` of tile ``t``,
chains 128 to 139 are the spine's ``clk`` chains and 140 and 141 its
``ring_clk`` chains. Each flop takes the inverted output of the one before
it, so every stage inverts. The flow writes each level's chain order to
``scan_chains.txt`` beside its layout, and ``make scan-check`` shifts a
pattern through every chain of a level's netlist. Shift with ``test_mode``
and ``scan_en`` at 1 and both clocks at 10 ns, and capture with ``test_mode``
at 1, ``scan_en`` at 0 and both clocks at their functional periods.

Supply, bumps and IR drop
-------------------------

Supply enters from the package bumps at 50 um pitch over the whole cluster,
VDD and VSS alternating as a checkerboard, onto an M8 and M9 mesh that
carries power only. The bump positions that sign-off uses are generated from
the floorplan into the cluster's sign-off configuration (``make bumps``).

The specification allows 3% of static drop per rail at 1.25 times the virus
power, from the bumps, summed over the two levels. It is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 times the virus
     - Sign-off limit at the virus power
     - Measured at the virus power
     - Measured, times 1.25
   * - ``dae_tile``
     - 1.0%
     - 0.8%
     - 0.142%
     - 0.177%
   * - ``graph_cluster``, down to the tile pins
     - 2.0%
     - 1.6%
     - 0.709%
     - 0.886%
   * - sum
     - 3.0%
     -
     -
     - 1.06%

These figures come from release 1.3's release run at 909 ps (runs 067 and
068), whose virus drives tile 0 at one gather a cycle. Release 1.2 gave
0.155% and 0.814% at 1.0 GHz (runs 049 and 050). The worst drops of the cluster lie at the pass-through
stages by the west and east edges, and those of the tile near its pin edge under the response
ports (the power-integrity record in ``runs/``). The analysis is static, and
the cluster's counts every tile at tile 0's virus power.

Power
-----

Sign-off's power at SS, 0.63 V and 100 C, on the final netlists and
parasitics, with each run's own activity, from release 1.3's release run
at 909 ps (runs 067 and 068, record 026), with the bench's clock at 910 ps
as the known limits below explain:

.. list-table::
   :header-rows: 1

   * - Level
     - Sustained workload
     - Virus
     - Ratio (at least 1.3)
   * - ``dae_tile`` (tile 0)
     - 2.087 mW
     - 5.241 mW
     - 2.512
   * - ``graph_cluster``, tiles included
     - 22.66 mW
     - 59.71 mW
     - 2.635

The workload is the PageRank run at 4,000 edge updates per 1,000 cycles. The
virus keeps tile 0 at its own limit of one gather a cycle, all four response channels busy with
random values and the pass-through bus inverting every bit at every flit. At
the cluster every tile counts with tile 0's power in the same run, so the
virus figure is an upper bound. Glitch power is left out, because the
activity comes from simulation without cell delays.

The recorded workload leaves the pass-through bus idle, and its two stages
then draw about 0.003 mW. For the chip's power budget, use the second
sustained figure, which is the same workload with a random flit on the ring
in every ``ring_clk`` cycle (bench run ``+test=workload
+ring_load_percent=100``). It is reported beside the ratio and not held to
1.3. Release 1.3's release run gave these figures (record 018 has the
method):

.. list-table::
   :header-rows: 1

   * - Level
     - Sustained, ring loaded
     - Virus, same measurement
     - Virus over the ring-loaded workload
   * - ``dae_tile`` (tile 0)
     - 2.093 mW
     - 5.241 mW
     - 2.504
   * - ``graph_cluster``, tiles included
     - 29.01 mW
     - 59.71 mW
     - 2.058

On the release 1.0 layouts the ring load added 5.92 mW at the cluster, of
which 5.59 mW was in the spine's pass-through stages and 0.29 mW in its
clock network (record 018). The tile does
not see the ring. ``make power-ratio LEVEL=...`` measures all three runs at
a level and fails when the ring-loaded figure cannot be measured.

Known limits
------------

- The 1.1 GHz grade (``clk`` at 909 ps) keeps release 1.2's RTL. Synthesis
  still maps the tile's 32-bit address and count arithmetic as ripple
  chains of full-adder cells, and the layout's repair closes them. They are
  the tile's worst paths after the tree (+29 ps), so a change that
  lengthens them needs a faster adder in the RTL first (record 026).
- At 909 ps the memory channel paths inside the cluster have 479 ps after
  the 400 ps outside budget, and the response decode from
  ``mem<c>_rsp_flit`` into the allocator and the response unit is the
  cluster's worst register path after the tree.

- The cluster places 8 x 22,131 + 23,977 = 201,025 cells at the grade
  (release 1.4: 8 x 22,131 + 24,534 = 201,582), fewer than the
  236,000 of the plan, because the specified function needs no more logic
  at the largest gather queue (the plan, Size).
- The spine's response flit registers load only with their valid, and the
  tiles' clock gates open only with their enables, which no port of the
  cluster shows. The bench checks both by white-box reference in ``make sim``,
  and so it checks the invariants that the tile's surviving mutants are
  argued on, and that each of release 1.2's clock gates opens only when its
  group loads. ``make white-box-breaks`` shows each of these checks failing
  on a broken copy. Sign-off's netlist and mutant runs cannot see those
  names. In its draws the tile keeps survivors 4, 5 and 102 and the cluster
  5, 6, 93 and 103. Mutants 4, 6 and 103 only hold a clock gate open.
  ``make sim`` catches 103 by the flit gate's check and the break that equals
  6 (tile 1's chunk gate test enable) by the chunk gate's check, and 4 (a
  response port gate) by ``response_gate_opens``. ``tb/pending`` lists 103
  and 4.
  Mutant 102 (a weight address bit) never reaches a weight read, because the
  register reloads its own output at each gather grant, and the cluster's 5
  (a FIFO occupancy bit) changes only the full flag, which no tile reaches
  while it keeps its credits. Both were shown by probe simulation, not by
  proof. No tool proves the invariants. Three branches of the access unit and one of the offset
  prefetch are not reached by the bench.
- The protocol models leave the spine's waiting count and the cycles of the
  request credit loop out, so release 1.1's shorter loop is checked by the
  bench's lone-tile rate and the request FIFO's assertions, not by a model
  (Protocol models, section Request-loop ECO of release 1.1).
- Registers that still take a clock in every cycle: in the tile about 300
  flops in small groups (the gather queues' select, reserved and ready
  flags, the update buffer's hit flags), whose values change often or whose
  enables would come from deep logic; in the spine the allocator's memory
  request register (320 flops), the configuration registers and the
  dispenser's and completion unit's counts. Gates on the last three cost
  the cluster its setup margin (record 025).
- Release 1.3's spine holds 6.2% SLVT cells, and its leakage is 0.31 mW
  at SS. Release 1.4, a trial, runs leakage recovery on the spine: the
  cluster's own cells end at 2.0% SLVT, and the sustained workload at
  22.69 mW, against its goal of 22.60 mW, so 1.4 is not signed off. Every
  clock network cell keeps the threshold that its tree was built with, and
  the tree builder gives the tile's clock gates L and SL thresholds, which
  cost each tile about 0.035 mW over release 1.3's tile. Barring those
  thresholds before the tree made deeper trees that drew more (record 027).
- Hold at FF has +6.8 ps left in the tile and +10.6 ps in the cluster, and
  flat timing +7.2 ps, after 8 ps of uncertainty, at the grade (release
  1.4: +6.8, +10.5 and +7.2 ps). Release 1.4's leakage stage keeps 20 ps of
  setup in the flow's timing, so its setup is +28.1 ps in the tile, +21.2 ps
  in the cluster and +15.5 ps flat. Flat timing across both levels is checked by the
  project's own script.
- Release 1.3's testbench toggled ``clk`` every half period rounded to a
  whole picosecond, so its bench, power and SAIF figures come from a 910 ps
  clock, and its delay that keeps asynchronous inputs clear of the clocks
  drifted 1 ps a cycle against the real edges. The locked bench of release
  1.4 builds each period from two halves of whole picoseconds, and ``make
  bench-clock`` shows ``clk`` at exactly 909 ps with that drift gone, so
  this limit is closed from release 1.4 on. The bench places each reset's
  release a fixed time after its assertion, so a release can fall under
  40 ps from the other clock's rising edge (24 ps at the least). Neither
  reset reaches the other clock's registers.
- The drop analysis is static. There is no dynamic drop or electromigration
  check, since the kit's technology LEF has no current limits.
- Sign-off's lock check compares the limits with the locked copy that stands
  beside the checkout. In a clone without it the check gives N/A, so only a
  run beside the locked copy, such as the release run, judges it.
