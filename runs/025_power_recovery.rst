Power recovery of release 1.2
=============================

Release 1.2 draws less power in the sustained workload on the same function
and the same bench. The baseline is the folded design of record 023
(tile 2.663 mW, cluster 27.42 mW). Three changes were made side by side and
then put together:

- clock gates on the idle register groups that the unit table named, in the
  tile and in the spine's request FIFOs, with a white-box check of each new
  gate (``tb/clock_gate_checks.sv``);
- clock trees built for power at both levels (record 024);
- leakage recovery on the tile's routed layout (``make leakage``), which
  moves cells with slack from the SL and L flavors to R.

Each was measured on its own against the baseline, and then together. All
power figures are sign-off's power at SS, 0.63 V and 100 C on the final
netlists with their parasitics (``make power-ratio`` and ``make
power-table``).

Idle groups
-----------

The baseline's unit table (record 023) showed 650 ungated flops in the tile
drawing 0.67 mW, most of it the clock pins of registers whose value rarely
changes. The groups below now sit behind gates that open only when the
group loads, each through the clock gate wrapper and with the reset in its
enable. ``make equiv`` proves the placed tile equal to the RTL.

.. list-table:: Gated groups, tile workload, stock trees
   :header-rows: 1

   * - Group
     - Flops
     - Before (mW)
     - After (mW)
   * - offset prefetch ``pending``, ``lowest``
     - 64
     - 0.064
     - 0 (gate never opens in the window)
   * - offset prefetch ``request_address``
     - 32
     - 0.031
     - 0
   * - offset prefetch ``vertex_index``, ``previous_next``, ``due_vertex``
     - 31
     - 0.030
     - 0
   * - access unit ``changed_word``
     - 32
     - 0.031
     - 0
   * - update buffer ``count[e]`` (one gate per entry)
     - 48
     - 0.048
     - 0.008 (open 12.3%)
   * - gather queues ``weight_issued``, ``weight_ready``
     - 64
     - 0.061
     - 0.015 (open 24%)
   * - request arbiter ``req_flit``
     - 77
     - 0.079
     - 0.039 (open 48.5%)

The request flit register now loads only with a request and holds its last
value while ``req_valid`` is low, which the interface specification now
states. In the spine each request FIFO's free slot loads the tile's request
pins only with ``req_valid``, where it used to load them in every cycle. The
enable comes from the tile's registered valid across the channel: the
worst path into those gates has +239.9 ps of setup.

With these gates alone the tile drew 2.263 mW (flow setup +27.0 ps). Gates on
the spine's configuration registers, the dispenser's chunk range and the
completion unit's drop counts were tried as well. The bench passed, but the
cluster's setup fell to +8.3 ps, because the gated flops' clock arrived
about 67 ps earlier on the ripple path into the finished count. They were
left out.

The data-hold candidates were looked at in the tables. The response
broadcast buses are already gated, and their valid is high in every cycle of
the workload, so holding them would save nothing. The allocator's memory
request register (320 flops, 0.33 mW, ungated) was left as it is, because
the channels are busy in nearly every cycle of the workload. That was read
from the table and not measured. The lanes' operands draw 0.04 mW a lane.

Clock trees and leakage
-----------------------

Record 024 gives the trees. On the baseline RTL they took the tile from
2.663 to 2.306 mW and the cluster from 27.42 to 24.11 mW. Leakage recovery
alone took the tile from 2.663 to 2.631 mW (leakage 0.169 to 0.148 mW) and
kept sign-off's setup at +34.6 ps.

Leakage at SS is 6.3% of the tile's baseline workload, 58% of it in SLVT
cells, and 0.8% of the spine's own power. The stage therefore runs on the
tile only (``LEAKAGE_RECOVERY = 1`` in its settings). It keeps 35 ps of
setup and 7 ps of hold through every cell that it moves, its drivers, its
loads and the registers that its clock pin reaches.

Together
--------

The first tile with all three changes gave only +13.9 ps of setup in the
flow. The worst path is the update buffer's one-cycle accumulate loop, from
the ungated ``merge_forward`` register to the gated accumulator entries:

.. code-block:: text

   u_update_buffer.merge_forward[0] -> u_update_buffer.g_entry[4].accumulator_store[23]
   launch clock 213.7 ps, capture clock 189.6 ps, ripple adder of FAx1 cells
   3_cts  WNS 30.0 ps    4_route  WNS 9.4 ps    5_final  WNS 13.9 ps

The routed slack fell 20 ps below the slack after the tree, so repair after
global routing now keeps 20 ps in hand (``ROUTE_SETUP_MARGIN``). That gave
+31.6 ps routed and +35.2 ps final. A skew bound of 15 ps as well gave
+39.1 ps, but 446 tree buffers against 320 and more clock capacitance, so
it was not taken.

The cluster built on that tile gave +14.7 ps of setup at sign-off, on the
memory response inputs into the configuration decoder. Each such input
carried up to four hold buffers, from the hold margin of 20 ps that record
024 set on top of the constraints' own 15 ps at the ports. Two builds were
compared with sign-off's ``slack`` and ``electrical`` checks:

.. list-table:: Cluster repair margins, sign-off at SS and FF
   :header-rows: 1

   * - Route setup margin, hold margin
     - Setup
     - Hold
     - Top cells
   * - 0 ps, 20 ps (first build)
     - +14.7 ps
     - +16.4 ps
     - 25,355
   * - 20 ps, 20 ps
     - +45.3 ps
     - +17.3 ps
     - 27,778
   * - 20 ps, 12 ps
     - +62.3 ps
     - +11.2 ps
     - 23,595

The last is the cluster's setting. Both levels were then built again at 8
threads from the committed settings and gave the same figures.

Sign-off of the integrated design
---------------------------------

Each level's whole sign-off was run with ``--record`` in the working tree
(runs 045 and 046; the tile's figures landed in ``runs/signoff.csv`` with
commit f2f9094). Both give SIGNOFF PASS with the timing goals as
``[[goal]]`` entries.

.. list-table:: Baseline against release 1.2, sign-off and own scripts
   :header-rows: 1

   * - Figure
     - Tile, baseline
     - Tile, 1.2
     - Cluster, baseline
     - Cluster, 1.2
   * - setup at SS, hold at FF
     - +34.6, +6.8 ps
     - +44.4, +8.0 ps
     - +62.2, +9.7 ps
     - +62.3, +11.2 ps
   * - flat timing, setup at SS, hold at FF
     -
     -
     - +29.3, +6.4 ps
     - +35.2, +8.7 ps
   * - sustained workload
     - 2.663 mW
     - 1.883 mW
     - 27.42 mW
     - 20.29 mW
   * - ring-loaded workload
     - 2.666 mW
     -
     - 33.62 mW
     - 26.6 mW
   * - virus, and over the workload
     - 5.401 mW, 2.029
     - 4.786 mW, 2.542
     - 61.13 mW, 2.229
     - 55.13 mW, 2.717
   * - static drop at the virus power
     - 0.126%
     - 0.155%
     - 0.676%
     - 0.814%
   * - placed cells
     - 22,203
     - 22,189
     - 24,268
     - 23,603
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (release 1.1.1)
     - 28 of 30, 18 of 20

The sustained workload falls by 29% in the tile and 26% in the cluster,
against the goals of 2.40 and 24.5 mW. The virus falls less, because it
keeps the gates open, so the ratio rises at both levels. The drop rises
slightly because the grid is unchanged and the virus now concentrates in
fewer cells. At 1.25 times the virus the two levels take 0.19% and 1.02%,
1.21% in all against the specification's 3%.

.. list-table:: Where the workload's power went, SS, mW (``make power-table``)
   :header-rows: 1

   * - Part
     - Tile, baseline
     - Tile, 1.2
     - Spine, baseline
     - Spine, 1.2
   * - logic and registers of the units, clock pins aside
     - 0.587
     - 0.565
     - 2.643
     - 2.412
   * - clock tree buffers and inverters
     - 0.361
     - 0.164
     - 0.763
     - 0.465
   * - clock gates
     - 0.360
     - 0.212
     - 0.256
     - 0.112
   * - clock wire
     - 0.128
     - 0.094
     - 0.347
     - 0.290
   * - flops' clock pins
     - 1.058
     - 0.726
     - 1.895
     - 1.614
   * - leakage
     - 0.169 (6.3%)
     - 0.122 (6.5%)
     - 0.219
     - 0.332
   * - total
     - 2.663
     - 1.883
     - 6.12 (of 27.42)
     - 5.22 (of 20.29)

Gate open shares and idle groups come from ``gates.csv`` and ``idle.csv``
beside the unit table. Weighted by the flops behind them, the tile's gates
are open in 6.7% of the workload's cycles and 15.9% of the virus's (5.9% and
14.5% on the baseline), and 91 of its 134 gates never open in the workload
window. The spine's gates are open in 11.3% and 18.3% (16.7% and 30.5%). The
groups that still draw the most while idle are the tile's weight address
(32 flops behind the walker gate, 0.015 mW) and the spine's FIFO entries
(3,552 flops, 0.34 mW against 0.65 mW), its completion drop counts (64
ungated flops, 0.061 mW) and its configuration's done address (32 ungated
flops, 0.031 mW).

In the tile a flop's clock pin costs about 0.96 uW in every cycle that its
clock runs, so the flops' clock pins fell with the gates, and the tree fell
with the smaller gates and fewer always-clocked buffers. The spine's
leakage rose, because its repair now uses more SLVT cells (6.6% of its
cells against 4.0%). Leakage recovery was not run on the spine, whose own
leakage is 1.6% of the cluster's workload.

Worst paths at sign-off, func mode:

.. code-block:: text

   dae_tile       setup SS  +44.4 ps  kernel[1] -> u_access_unit.write_base[22]
   dae_tile       hold  FF   +8.0 ps  lane 0 gather queue entry 9 -> entry 13 value_store[12] (scan shift path)
   graph_cluster  setup SS  +62.3 ps  mem0_rsp_flit[46] -> u_spine.u_response.tile_rsp_valid[7]
   graph_cluster  hold  FF  +11.2 ps  request FIFO 2 entry 3 -> entry 4 (scan shift path)

.. list-table:: Final clock trees, slow corner, extracted (``make clock-tree-report``)
   :header-rows: 1

   * - Figure
     - Tile, baseline
     - Tile, 1.2
     - Cluster clk, baseline
     - Cluster clk, 1.2
   * - tree buffers (above, below the gates)
     - 396 (96, 300)
     - 320 (50, 270)
     - 589 (157, 432)
     - 455 (100, 355)
   * - net capacitance above, below the gates
     - 1,218, 3,985 fF
     - 642, 4,018 fF
     - 1,480, 3,792 fF
     - 1,160, 3,382 fF
   * - levels to the registers
     - 5 to 6
     - 4 to 5
     - 10 to 11
     - 8 to 10
   * - insertion delay at the registers (least, mean, most)
     - 243, 257, 266 ps
     - 208, 230, 253 ps
     - 452, 466, 483 ps
     - 514, 550, 572 ps
   * - skew at the registers
     - 23.1 ps
     - 44.4 ps
     - 31.0 ps
     - 57.7 ps

The tile's tree lost 46 of its 96 always-clocked buffers and half of its
always-switching capacitance. Its skew grew, because gated branches and
free ones are balanced only coarsely, and the accumulate loop's capture
clock arrives 24 ps before its launch clock. The cluster's registers sit
further down the tree than before, since the tiles' clock pins arrive at
280 ps and the spine's registers at their own depth. Sign-off's clock slew
and port skew rules pass at both levels. The layout pictures in
``doc/pictures`` were drawn from these layouts.

Survivors in sign-off's draws. In the tile, 4 (the reset term of a response
port gate's enable inverted, so the gate stays open outside reset), 5 (as
in release 1.1) and 102 (bit 17 of ``weight_address`` inverted). In the
cluster, 5 (bit 1 of tile 2's request FIFO occupancy sum stuck at 0), 6, 93
(as in release 1.1) and 103 (the new flit gate's enable stuck at 1). Sign-off's table names mutant 6 by the net
``u_spine.g_tile[0].u_req_fifo.g_entry[0].u_gate.test_enable``, but the
mutated netlist that it simulates (``mutants/mutated.v``) puts the change on
the SE pin of tile 1's access-unit chunk gate alone, whose test enable that
net feeds once the design is flat: that gate stays open. Mutants 4, 6 and
103 change only when a clock gate opens, which no port shows. In ``make
sim``, the flit gate's check (``flit_gate_opens``) catches 103, and the
locked bench's chunk gate check catches the break that equals 6 (tile 1's
chunk gate test enable held at 1, in ``make white-box-breaks``). No check
covers the response port gates, so nothing catches 4. The new gates' mutant
99 in the tile was proved to change no output. Both draws meet the
specification's bars. ``tb/pending`` lists 103, the survivor in a new gate,
and 4, as the project's own rows (keys that name no sign-off check), with
what each changes.

Mutants 102 and 5 were analysed with probe simulations of sign-off's own
compiled benches on the tile's and cluster's runs of the earlier whole
sign-off (build of runs 045 and 046), with and without each mutant. All
twelve runs pass with either mutant on, and their logs equal those without
it. Sign-off's bounded proof gave no answer for either.

* 102: ``weight_address`` sits behind the walker clock gate, which opens at a
  gather grant too, when the register reloads its own output. The inverted
  output is therefore inverted again at every gather grant, and every
  weight read leaves one gather grant after the last load (the rule that
  the white-box check ``weight_read_follows_gather`` holds). The probe
  counted 5,375 weight reads in the directed, random and config runs and
  found no cycle in which the mutated address was on the flit while
  ``weight_phase`` was high, in any tile. The weight reads at the memory
  network were identical with and without the mutant. No test at the ports
  can catch it.
* Cluster 5: the occupancy sum feeds only the FIFO's ``full`` flag and its
  count, and the stuck bit can only keep ``full`` low. Every FIFO did reach
  its depth of 6 (tile 2's was full for 278 cycles in the directed run), but
  a request arrived at a full FIFO in no run, because each tile holds 6
  credits. Only a spine-level bench that breaks the credit rule, or the
  FIFO's ``occupancy_limit`` assertion (not in sign-off's mutated netlist),
  would show it.

Release run
-----------

The release was run from a clean clone of commit 70359f9 beside the locked
limits, with an empty ``build/``, by ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=8`` (runs 049 and 050). It took 180 minutes and ended with
status 0. An earlier release run of 4c3b4d5 (runs 047 and 048) gave the same
sign-off figures, but it was stopped with 14 of the 19 own checks passed
and none failed. The only change between the two commits that a run reads
is ``tb/pending``.

.. code-block:: text

   SIGNOFF PASS dae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS graph_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: failed: none
   19 passed, 0 failed
   signoff: dae_tile: PASS
   signoff: graph_cluster: PASS

Every figure equals that of runs 045 and 046 in the tables above, and the
survivors are the same. The power goals were judged by the own checks
(``power-ratio: graph_cluster: workload 20.29 mW against the goal of at most
24.5 mW: passed``, and 26.6 mW ring-loaded against 33.06 mW). Flat timing
gave +35.2 ps of setup at SS and +8.7 ps of hold at FF. Across the tile
edges, hold was +54.4 ps into the tiles and +23.8 ps out of them. ``make
handoff`` then passed on the same build, and the IR maps in
``doc/pictures`` were redrawn from it by ``make ir-pictures``.

Each timing view of the tile and the cluster is written in a session that
loads one corner, from constraints without port drivers. The fast view's
clock-to-output arcs span 171 to 256 ps, against 341 to 521 ps in the slow
view, so the fast view does not carry slow delays. The cluster's hold from
the views (+11.2 ps) is 2.5 ps better than the flat figure (+8.7 ps), which
the flat timing check holds to the +5 ps goal.

Release 1.1.1 was rebuilt from a clean clone of e260196 (run 051). Both
flows ran to GDS and views at 4 threads in about 10 minutes. Sign-off's
timing and placement checks on that build (``--only``, so PARTIAL, 9 of 9
checks passing at each level) gave +34.6 and +6.8 ps with 22,203 cells in
the tile, and +58.5 and +8.7 ps with 21,525 cells in the cluster, equal to
its release run (runs 036 and 037). Its whole sign-off was not run again.

A dry run of the CI entry from a clean clone of 70359f9, with an empty
``HOME`` at 4 threads, passed 6 of 6 steps in 29 minutes beside the release
run.
