Release 1.4: leakage recovery on the spine, and the bench clock at 909 ps
=========================================================================

Release 1.4 keeps release 1.3's function, RTL, outline, pins, grid, bumps,
constraints, port budgets, corners, OCV and uncertainties. Two things
change. The locked testbench now builds each clock period from two halves
of whole picoseconds, so ``clk`` runs at exactly 909 ps, and the cluster's
flow runs leakage recovery on the spine. The clock network keeps the
threshold that its tree was built with at both levels, and both levels
were laid out again.

The goals are those of release 1.3 with three changes: the cluster's
sustained workload at most 22.60 mW and its ring-loaded workload at most
29.0 mW (``make power-ratio``), and the cluster's own cells under 3.0% SLVT
(the own check ``slvt_cluster`` on the final netlist, seen failing at
3.0% on release 1.3's netlist, which has 6.2%). The flow's SLVT bar stays at
32%, because the spine is near 6% before the leakage stage runs.

The bench clock
---------------

``tb/graph_cluster_tb.sv`` is the locked copy again (commit 971cd6f), with
the clock change that run 066 had taken back, and nothing else. ``make
bench-clock`` binds ``tb/clock_probe.sv`` into the bench, runs every line of
``tb/runs.f`` at the grade, and writes a VCD of ``clk``, ``ring_clk``,
``rst_n`` and ``ring_rst_n`` for each run. ``scripts/bench_clock.py`` reads
them. It fails unless every period of both clocks is exact and every window
of 1,000 cycles takes 1,000 periods. In the longest run, every reset edge
must stand at least 40 ps from the rising edges of both clocks, and the
bench's own grid of rising edges (half a period plus whole periods, from
which ``clear_of_edges`` keeps asynchronous inputs clear) must stay within
1 ps of the real edges to the last cycle. In the other runs a reset edge is
judged against its own clock, because each reset input reaches only the
synchronizer on that clock (``u_core_reset_sync`` on ``clk``,
``u_ring_reset_sync`` on ``ring_clk``).

.. list-table:: make bench-clock at 0.909 ns (run 071)
   :header-rows: 1

   * - Figure
     - Result
   * - Runs
     - 12 of 12 BENCH PASS, 616 to 41,802 cycles
   * - Every ``clk`` period, every run
     - 909 ps
   * - Every ``ring_clk`` period, every run
     - 800 ps
   * - Last 1,000 ``clk`` cycles of the longest run (directed)
     - 37,088,564 to 37,997,564 ps, 909,000 ps
   * - Last 1,000 ``ring_clk`` cycles of that run
     - 37,197,330 to 37,997,330 ps, 800,000 ps
   * - The bench's edge grid against the real edges, first and last cycle
     - ``clk`` 0.5 ps and 0.5 ps, ``ring_clk`` 0 ps and 0 ps
   * - Reset edges of the longest run, nearest rising edge of either clock
     - 248 ps (``ring_rst_n`` at 3,430 ps); its last edge, ``rst_n`` at 7,472 ps, is 255 ps from ``clk``

The half-picosecond offset of ``clk`` is the model's 454.5 ps against the
first edge at 455 ps. Edges fall on whole picoseconds, so an edge that the
bench places 40 ps from the model is at least 40 ps from the real edge, at
the end of the run as at its start.

``make bench-clock-old`` builds the same probe bench with release 1.3's
bench and passes only if the check fails there. Its directed run passed as a
test and failed the check: every ``clk`` period was 910 ps, and the grid had
drifted 44,091.5 ps from the real edges after 44,092 cycles. Run on all 12
lines, release 1.3's bench also put reset assertions within 40 ps of their
own clock: ``rst_n`` fell 9 ps from a ``clk`` edge and rose 17 ps from one
in ``reset_core``, ``ring_rst_n`` fell 35 ps from a ``ring_clk`` edge in
``reset_ring``, and ``rst_n`` rose 37 ps from a ``clk`` edge in
``capture``. The script also fails on an empty file, a cut file, a missing
signal and a file that does not exist.

The bench places each reset's release a fixed time after its assertion
(8 ``clk`` periods or 4 ``ring_clk`` periods), so a release keeps its phase
on its own clock but not on the other. Three releases stand under 40 ps
from the other clock's rising edge: ``rst_n`` 32 ps from ``ring_clk`` in
``reset_core``, ``ring_rst_n`` 25 ps from ``clk`` in ``reset_ring``, and
``rst_n`` 24 ps from ``ring_clk`` in ``capture``. Neither reset reaches the
other clock's registers, so these are reported and not judged. Distances to
falling edges are reported too, and the nearest is 7 ps (``ring_rst_n`` from
a ``clk`` falling edge in ``reset_ring``). No register of the design uses a
falling edge.

Every bench, power and SAIF figure of this release comes from the 909 ps
bench. Record 026 said that release 1.3's release run took its figures at
909 ps. That was wrong: its bench ran at 910 ps, and the record now says so.

Clock gates and the leakage stage
---------------------------------

Release 1.3's stage let clock gates move, on the reasoning that a gate's
paths count for it. A clock gate is a cell of the clock tree, so moving its
threshold after the tree is built moves the tree's skew, and by a different
amount at SS than at FF. The stage now leaves every cell whose output
carries a clock or drives a register's or a clock gate's clock pin, and it
fails if any cell that it moved drives a clock pin.

.. list-table:: Clock gates that the leakage stage moved
   :header-rows: 1

   * - Level
     - Before the rule
     - After the rule
   * - ``dae_tile``
     - 50 of 134 in release 1.3 (4 L to R, 2 SL to R, 44 SL to L)
     - 0; the stage leaves out 134 clock network cells
   * - ``graph_cluster``
     - 35 of 54 in the trial (run 065)
     - 0; the stage leaves out 53 clock network cells

``make leakage-break`` (and ``make cluster-leakage-break``) runs a copy of
the stage with release 1.3's exception for clock gates put back, on the
level's routed layout. On the tile the copy moved the same 50 gates and
stopped:

.. code-block:: text

   flow: leakage: u_update_buffer.g_entry[2].u_count_gate.u_icg (ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_R) drives the clock pins ...
   flow: FAILED: leakage: 50 moved cells drive a clock pin, and the clock network must keep its threshold
   leakage break: passed: the copy stopped on the clock rule

Both breaks are own checks. The tile's stage then ran with the gates kept,
and the tile was laid out again and signed off in this release.

Keeping the gates where the tree builder put them costs power. The tree
builder takes the tile's gates from R to L and SL as it balances their
branches (19 L and 115 SL of 134), and with the gates kept the tile's
sustained workload rose from 2.087 to 2.124 mW, 0.034 mW of it in the gates.
The attempts to win that back are in the section on the power goal below.

Setup repair by threshold, and the margins
------------------------------------------

The first cluster layout with the gates kept reached sign-off's timing at
+7.7 ps of setup at SS, under the goal of +10 ps. The worst paths ran from
``mem0_rsp_valid`` into ``u_spine.u_response.tile_rsp_valid[1]`` through
four hold buffers. Hold repair had padded them on the router's estimate
after global routing, where it saw -55 ps of hold over 641 endpoints. On
the extracted layout the fast corner alone reads +86.2 ps of hold on that
path. The leakage stage now first repairs setup up to its margin by
threshold swaps of the same footprint, which leave the wires as they are
(``repair_timing -setup -sequence vt_swap -match_cell_footprint
-skip_cell_moves``, cluster only). On that layout it took the flow's setup
from +10.7 to +22.8 ps. The cluster's next layouts start the stage above
the margin, so the repair changes nothing there.

The stage's setup margin was 35 ps, set for release 1.2's goal of +25 ps.
The grade's goal is +10 ps. Flat timing read 5.3 ps below the tile's
sign-off, and the flow read the cluster's port path 3 ps above sign-off,
so the margin is now 20 ps at both levels. The hold floor stays at 7 ps.

.. list-table:: Cells that the leakage stage moved (final layouts)
   :header-rows: 1

   * - Move
     - ``dae_tile``
     - ``graph_cluster``
   * - L to R
     - 396
     - 2,691
   * - SL to R
     - 71
     - 2,957
   * - SL to L
     - 57
     - 546
   * - Clock network cells left out
     - 134
     - 54
   * - SLVT share after the stage (flow report)
     - 2.7%
     - 2.0%

The flow's own timing
---------------------

The flow's stages load both corners in one session and read the
constraints in the flow's own mode, in which every clocked input keeps
15 ps of hold in reserve. The port budgets count from a reference register
near the mean clock arrival, which the constraints pick in that session.
Sign-off times one corner at a time, without the reserve. The flow's
report of the cluster's leakage stage reads +3.1 ps of hold, where
sign-off reads +10.5 ps. The flow's worst hold path, ``mem3_rsp_flit[8]`` into
``u_spine.u_response.g_channel[3].flit[8]``, reads +22.5 ps at FF in
sign-off's session:

.. list-table:: One port path at FF, the flow's session against sign-off's
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Reference register's clock arrival
     - 228.7 ps
     - 232.8 ps (another register)
   * - Input's earliest time
     - -15 ps from it
     - 0 ps from it
   * - Data at the capture register
     - 281.4 ps
     - 299.7 ps
   * - Capture register's clock arrival
     - 266.9 ps
     - 266.1 ps
   * - Hold slack
     - +3.1 ps
     - +22.5 ps

These figures are for information. Every timing figure of this release
comes from sign-off's timing check, one corner at a time, or from the flat
timing script, both committed targets.

The power goal
--------------

The cluster's goal of 22.60 mW was set against release 1.3's layout, whose
tile stage had moved 50 clock gates. With the gates kept, each tile draws
about 0.035 mW more than release 1.3's tile, which is 0.28 mW over the
eight tiles, and the spine's leakage recovery gives back about 0.25 mW of
it against release 1.3's spine. Three changes were tried, each on the
layout's power table, with the bench at 909 ps:

.. list-table:: Sustained workload in the attempts (sign-off's power check, workload run)
   :header-rows: 1

   * - Attempt
     - What the power table showed
     - Tile
     - Cluster
   * - Gates kept, stage margins of 35 ps
     - The gates (19 L and 115 SL) draw 0.181 mW of the tile, where release 1.3's drew 0.147 mW
     - 2.124 mW
     - not measured
   * - Gates barred from L and SL before the tree (``DONT_USE_CELLS``)
     - The builder made a tree of six levels against four, with 112 BUFx12 against 33, and its buffers' internal power rose from 0.165 to 0.358 mW
     - 2.232 mW
     - not measured (the tile alone misses 2.20 mW)
   * - Gates kept, stage margins of 20 ps (the grade's goal)
     - The tile's stage moved 524 cells against 439; the spine's 6,194
     - 2.122 mW
     - 22.69 mW
   * - Gates barred from SL only, L allowed
     - The builder made a tree of five levels with 114 BUFx12, and 123 L gates
     - 2.192 mW
     - not measured

The third attempt is the best, and the release run took its layout. The
cluster's sustained workload misses its goal by 0.09 mW, so release 1.4 is
a trial and release 1.3 stays the signed-off release. ``tb/pending`` lists
the miss as a project row with its best figure. The tree builder balances
the gated branches with fast gates. Barring them moves the balancing onto
ungated buffers, which toggle in every cycle, so the gates cost less than
the tree that replaces them. A lower sustained power at this grade needs
either fewer gated branches to balance or gates chosen for power before the
tree is balanced, and neither is a change of the leakage stage.

.. list-table:: Leakage recovery at each level, sustained workload (sign-off's power check)
   :header-rows: 1

   * - Level
     - Before the stage
     - After the stage
     - Saved
   * - ``dae_tile`` (tile 0)
     - 2.142 mW
     - 2.122 mW
     - 0.020 mW
   * - ``graph_cluster``, with the tiles after their stage
     - 23.38 mW
     - 22.69 mW
     - 0.69 mW

Power tables before and after the stage
---------------------------------------

``make power-table`` at SS, sustained workload, with the bench at 909 ps.
"Before" is each level built with ``LEAKAGE_RECOVERY=0`` from the same
routed layout (run 077). The cluster's "before" keeps the tiles after their
stage, so that it shows the spine's stage alone. "After" is the release
run's own check (runs 078 and 079). Units with under 0.01 mW are left out.

.. list-table:: dae_tile (tile 0), sustained workload (mW)
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - access unit and offset prefetch
     - 0.019
     - 0.019
   * - response ports
     - 0.110
     - 0.109
   * - lane 0 gather queue
     - 0.050
     - 0.050
   * - lane 0 execute stage
     - 0.035
     - 0.035
   * - lane 1 gather queue
     - 0.101
     - 0.101
   * - lane 1 execute stage
     - 0.032
     - 0.031
   * - update buffer and reduce units
     - 0.242
     - 0.240
   * - request arbiter
     - 0.032
     - 0.032
   * - configuration registers
     - 0.011
     - 0.011
   * - clock network: tree buffers and inverters
     - 0.185
     - 0.185
   * - clock network: clock gates
     - 0.269
     - 0.269
   * - clock network: wire
     - 0.098
     - 0.098
   * - clock network: flop clock pins
     - 0.805
     - 0.803
   * - leakage of every cell
     - 0.152
     - 0.139
   * - total
     - 2.142
     - 2.122

.. list-table:: graph_cluster, sustained workload (mW)
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - request FIFOs
     - 0.268
     - 0.264
   * - allocator
     - 1.088
     - 0.964
   * - response side
     - 1.464
     - 1.439
   * - configuration decoder
     - 0.128
     - 0.124
   * - clock network: tree buffers and inverters
     - 0.588
     - 0.588
   * - clock network: clock gates
     - 0.120
     - 0.120
   * - clock network: wire
     - 0.299
     - 0.299
   * - clock network: flop clock pins
     - 1.781
     - 1.779
   * - leakage of every cell
     - 0.670
     - 0.139
   * - tiles, 8 at tile 0's power
     - 16.975
     - 16.975
   * - total
     - 23.382
     - 22.694

.. list-table:: Leakage by threshold, sustained workload (mW)
   :header-rows: 1

   * - Level
     - L before
     - L after
     - R before
     - R after
     - SL before
     - SL after
   * - dae_tile
     - 0.024
     - 0.019
     - 0.046
     - 0.047
     - 0.082
     - 0.073
   * - graph_cluster, own cells
     - 0.087
     - 0.017
     - 0.047
     - 0.069
     - 0.535
     - 0.052

The clock network's parts do not move, because the stage leaves them
alone. The spine's saving is 0.53 mW of leakage, most of it SL, and
0.16 mW of internal power in the allocator and the response side, whose
cells moved to the higher threshold. In the tile, 0.028 mW of the
leakage that stays is in the clock gates (run 073's instance power), which
the rule keeps at L and SL.

Timing at each corner
---------------------

Sign-off's timing of the release run (runs 078 and 079), setup and hold
slack in ps with each corner loaded alone:

.. list-table:: Worst slack by mode and corner, setup / hold (release run)
   :header-rows: 1

   * - Level and mode
     - SS
     - TT
     - FF
   * - ``dae_tile`` func and capture
     - +28.1 / +22.2
     - +283.4 / +16.7
     - +404.9 / +6.8
   * - ``dae_tile`` shift
     - +9,119.1 / +22.2
     - +9,374.4 / +16.7
     - +9,495.9 / +6.8
   * - ``graph_cluster`` func and capture
     - +21.2 / +32.5
     - +145.2 / +20.1
     - +193.2 / +10.5
   * - ``graph_cluster`` shift
     - +5,527.3 / +32.5
     - +5,668.6 / +20.1
     - +5,748.2 / +10.5

Flat timing across both levels (run 075, the same layouts) gave +15.5 ps
of setup at SS and +7.2 ps of hold at FF in func mode, +22.1 ps of setup
into the tiles and +198.2 ps out of them. The goals are +10 ps and +5 ps.

.. list-table:: Worst paths at sign-off, func mode (release run)
   :header-rows: 1

   * - Level
     - Check
     - Start
     - End
     - Slack
   * - dae_tile
     - setup at SS
     - ``u_update_buffer.merge_forward[0]$_SDFF_PP0_``
     - ``u_update_buffer.g_entry[2].accumulator_store[15]$_DFF_P_``
     - +28.1 ps
   * - dae_tile
     - hold at FF
     - ``u_row_base.value[21]$_SDFF_PP0_``
     - ``u_access_unit.chunk_row_address[20]$_DFF_P_``
     - +6.8 ps
   * - graph_cluster
     - setup at SS
     - ``mem3_rsp_flit[35]``
     - ``u_spine.u_allocator.mem_req_flit[253]$_DFF_P_``
     - +21.2 ps
   * - graph_cluster
     - hold at FF
     - ``u_spine.u_allocator.mem_req_flit[102]$_DFF_P_``
     - ``u_spine.u_allocator.mem_req_flit[118]$_DFF_P_``
     - +10.5 ps

The tile's worst setup path moved from the access unit's carry chains
(+40.6 ps in release 1.3) to the update buffer's merge forwarding, a path
that the stage's 20 ps margin let slow down. ``doc/pictures`` holds the
cluster's picture redrawn from the release build (``make pictures``). The
floorplan is release 1.3's, and the tile's placement and routing are
unchanged, because its stages before leakage recovery are.

Release 1.3 rebuilt
-------------------

Release 1.3 was rebuilt from 19201c2 in a clean clone beside the new locked
copy, with an empty ``build/``: both flows to GDS at 4 threads, then
sign-off's timing alone at each level (run 072). The netlists, DEF and SPEF
of both levels are byte for byte those of runs 067 and 068, and the timing
checks gave +40.6 / +6.8 ps at the tile and +47.9 / +10.6 ps at the cluster,
as released. ``signoff lock`` in that clone fails:

.. code-block:: text

   fail files: 1 of 15 locked files are missing or changed: tb/graph_cluster_tb.sv
   LOCK FAIL

Release 1.3's bench is the old one, so its bench, power and SAIF figures
stay at 910 ps, and its whole sign-off beside the new lock would fail on
the lock check. It was not run.

Release run
-----------

The release was run from a clean clone of c93741a beside the locked copy,
with an empty ``build/``, by ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=8`` (runs 078 and 079). Its final netlists and DEF are byte
for byte those of run 075.

.. code-block:: text

   SIGNOFF PASS dae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS graph_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels (0 of 15 locked files changed) and
``record`` passed with 31 and 32 figures, after run 075 had renewed the
cluster's area and slack. The own checks that had ended when this record
was written passed: floorplans, SLVT (2.7% and 2.0%), both leakage breaks,
scan shift, ``bench_clock``, four-state outputs, flat timing and the
cluster's cells (201,582). The power checks then gave:

.. code-block:: text

   power-ratio: dae_tile workload: 2.122 mW on the bench run test=workload
   power-ratio: dae_tile virus: 5.28 mW on the bench run test=virus
   power-ratio: graph_cluster: virus 58.91 mW over workload 22.69 mW is 2.596 (at least 1.3): passed
   power-ratio: graph_cluster: workload 22.69 mW against the goal of at most 22.6 mW: FAILED
   power-ratio: graph_cluster: workload_ring 28.64 mW against the goal of at most 29 mW: passed
   own checks: power_ratio_cluster FAILED

So the run cannot end with status 0, and release 1.4 is not signed off.
The unit power tables and the tile's SAIF check passed after it.

A dry run of ``.ci/run`` from a clean clone of c7dfe26 beside the locked
copy, with an empty HOME at 4 threads, passed 6 of 6 steps in 38 minutes
beside the release run (run 080), and its sign-off report gives the lock
check as passed (0 of 15 locked files changed), not N/A. A first dry run
had been started with an emptied environment, which also dropped the
platform's paths, and its flow steps failed on the missing Liberty files.
That was the command's fault, not the project's, and it was run again as
CI runs.

What did not run
----------------

- The cluster's SAIF check, the IR maps and hot spots of the release run's
  own checks, and ``make handoff`` on its build, had not ended when this
  record was written.
- Sign-off's whole run of release 1.3 beside the new lock, which must fail
  on the lock check. Its layouts were judged by ``--only timing`` alone.
- The cluster's power with the tile's clock gates at L alone or at R was
  not measured, because the tile alone already drew more in both.
