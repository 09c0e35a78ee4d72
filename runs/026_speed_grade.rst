Speed grade of release 1.3
==========================

Release 1.3 is the 1.1 GHz grade of the cluster: ``clk`` at 909 ps in
``func`` and ``capture`` at both levels, with release 1.2's function,
outline, pins, power grid and bench. Each level's constraint file sets the
period in one line (``set clk_period 909``). ``scripts/design_json.py``
reads that line into ``designs/*.json``, so sign-off's bench and power runs,
``make sim`` and the SAIF runs take the same period. The goals are
``[[goal]]`` entries in each level's sign-off configuration (the period of
``clk`` at most 0.909 ns, setup at least +10 ps, hold at least +5 ps), the
flat timing script's bars (+10 ps, +5 ps) and the power goals of ``make
power-ratio`` (tile 2.20 mW, cluster 23.6 mW, ring-loaded cluster 30.3 mW).

Trial at 909 ps
---------------

Both levels were taken to GDS from commit 929639f with only the period
changed (runs 052 and 053), and judged after clock tree synthesis with
``make trial-paths``. That target reads the tree's database, reads the
constraints again in the ``func`` mode with the clocks propagated, estimates
the wires from the placement, and writes every endpoint's setup slack at SS
with 5% OCV and 30 ps of uncertainty, and the worst 20 paths in full. A
small script sorts each path by its first cause: a port budget if it starts
or ends at a port, clock skew if its capture clock arrives more than 15 ps
before its launch clock net of the reconvergence credit, a carry chain if
it holds three or more adder cells or eight or more AND-OR cells in a row,
wire if wires take more than a quarter of its delay, and logic depth
otherwise.

.. list-table:: Setup slack of every endpoint after the tree, func mode at SS (make trial-paths, runs 052 and 053)
   :header-rows: 1

   * - Slack (ps)
     - Tile endpoints
     - Cluster endpoints
   * - 0 to 10
     - 0
     - 1
   * - 10 to 20
     - 0
     - 9
   * - 20 to 30
     - 2
     - 6
   * - 30 to 40
     - 18
     - 8
   * - 40 to 50
     - 64
     - 17
   * - 50 to 60
     - 180
     - 18
   * - 60 to 70
     - 125
     - 85
   * - 70 to 80
     - 43
     - 231
   * - 80 to 90
     - 56
     - 43
   * - 90 to 100
     - 36
     - 45
   * - 100 to 110
     - 51
     - 47
   * - 110 to 120
     - 45
     - 87
   * - 120 to 130
     - 69
     - 97
   * - 130 to 140
     - 49
     - 134
   * - 140 to 150
     - 63
     - 225
   * - 150 to 160
     - 61
     - 166
   * - 160 to 170
     - 142
     - 154
   * - 170 to 180
     - 83
     - 123
   * - 180 to 190
     - 91
     - 128
   * - 190 to 200
     - 131
     - 101
   * - 200 and above
     - 9196
     - 11470

.. list-table:: Worst 20 paths of dae_tile after the tree, func mode at SS (run 052)
   :header-rows: 1
   :widths: 8 30 30 7 7 8 10

   * - Slack (ps)
     - Start
     - End
     - Levels
     - Chain
     - Skew (ps)
     - Class
   * - 29.1
     - ``u_access_unit.remaining[1]$_DFFE_PP_``
     - ``u_access_unit.remaining[29]$_DFFE_PP_``
     - 22
     - 18
     - +9.0
     - adder or comparator
   * - 29.4
     - ``u_access_unit.remaining[1]$_DFFE_PP_``
     - ``u_access_unit.remaining[31]$_DFFE_PP_``
     - 22
     - 21
     - +9.1
     - adder or comparator
   * - 30.3
     - ``u_update_buffer.pick_entry[1]$_SDFFE_PP0P_``
     - ``u_update_buffer.writeback_write$_SDFFE_PP0P_``
     - 21
     - 13
     - +13.3
     - adder or comparator
   * - 31.6
     - ``u_access_unit.staged_start[0]$_DFF_P_``
     - ``u_access_unit.gather_address[17]$_DFFE_PP_``
     - 22
     - 14
     - +13.6
     - adder or comparator
   * - 31.7
     - ``u_access_unit.weight_address[4]$_DFFE_PP_``
     - ``u_access_unit.weight_address[31]$_DFFE_PP_``
     - 24
     - 17
     - +10.1
     - adder or comparator
   * - 33.9
     - ``chunk_index_in[1]$_DFF_P_``
     - ``u_access_unit.chunk_in_address[31]$_DFF_P_``
     - 20
     - 18
     - +21.3
     - clock skew
   * - 34.3
     - ``u_update_buffer.merge_forward[0]$_SDFF_PP0_``
     - ``u_update_buffer.g_entry[4].accumulator_store[31]$_DFF_P_``
     - 21
     - 7
     - -2.6
     - adder or comparator
   * - 34.8
     - ``kernel[0]$_SDFFE_PP0P_``
     - ``u_access_unit.write_base[30]$_DFF_P_``
     - 21
     - 8
     - +9.5
     - adder or comparator
   * - 35.0
     - ``chunk_index_in[1]$_DFF_P_``
     - ``u_access_unit.chunk_in_address[30]$_DFF_P_``
     - 20
     - 18
     - +21.2
     - clock skew
   * - 35.5
     - ``g_lane[0].u_gather_queue.select[13]$_SDFF_PP0_``
     - ``g_lane[0].u_exec_lane.lane_value[20]$_DFF_P_``
     - 16
     - 9
     - +15.2
     - clock skew
   * - 35.8
     - ``kernel[0]$_SDFFE_PP0P_``
     - ``u_access_unit.write_base[25]$_DFF_P_``
     - 20
     - 7
     - +10.5
     - adder or comparator
   * - 36.0
     - ``response_flit[178]$_DFF_P_``
     - ``g_lane[0].u_gather_queue.select[4]$_SDFF_PP0_``
     - 17
     - 8
     - +35.7
     - clock skew
   * - 36.8
     - ``u_access_unit.gather_address[3]$_DFFE_PP_``
     - ``u_access_unit.gather_address[31]$_DFFE_PP_``
     - 24
     - 19
     - +10.0
     - adder or comparator
   * - 37.3
     - ``u_access_unit.staged_start[0]$_DFF_P_``
     - ``u_access_unit.gather_address[16]$_DFFE_PP_``
     - 20
     - 14
     - +13.6
     - adder or comparator
   * - 37.7
     - ``u_access_unit.u_offset_prefetch.lowest[31]$_SDFF_PP0_``
     - ``u_access_unit.u_offset_prefetch.request_address[23]$_SDFF_PP0_``
     - 23
     - 6
     - +23.3
     - clock skew
   * - 38.7
     - ``u_weight_base.value[2]$_SDFF_PP0_``
     - ``u_access_unit.weight_address[30]$_DFFE_PP_``
     - 24
     - 13
     - +6.7
     - adder or comparator
   * - 39.1
     - ``u_access_unit.u_offset_prefetch.tail[0]$_SDFFE_PP0P_``
     - ``u_access_unit.u_offset_prefetch.lowest[31]$_SDFF_PP0_``
     - 15
     - 6
     - +21.1
     - clock skew
   * - 39.3
     - ``u_access_unit.staged_start[0]$_DFF_P_``
     - ``u_access_unit.gather_address[25]$_DFFE_PP_``
     - 27
     - 14
     - +13.5
     - adder or comparator
   * - 39.8
     - ``u_access_unit.chunk_in_address[2]$_DFF_P_``
     - ``u_access_unit.old_request_address[31]$_DFF_P_``
     - 21
     - 10
     - +29.7
     - clock skew
   * - 39.9
     - ``kernel[0]$_SDFFE_PP0P_``
     - ``u_access_unit.write_base[31]$_DFF_P_``
     - 21
     - 8
     - +10.4
     - adder or comparator

.. list-table:: Worst 20 paths of graph_cluster after the tree, func mode at SS (run 053)
   :header-rows: 1
   :widths: 8 30 30 7 7 8 10

   * - Slack (ps)
     - Start
     - End
     - Levels
     - Chain
     - Skew (ps)
     - Class
   * - 7.2
     - ``u_tile0``
     - ``scan_out[0]``
     - 2
     - 0
     - 
     - port budget
   * - 10.4
     - ``u_tile1``
     - ``scan_out[16]``
     - 2
     - 0
     - 
     - port budget
   * - 14.0
     - ``u_tile3``
     - ``scan_out[48]``
     - 2
     - 0
     - 
     - port budget
   * - 16.7
     - ``u_tile7``
     - ``scan_out[112]``
     - 2
     - 0
     - 
     - port budget
   * - 17.8
     - ``mem2_rsp_flit[33]``
     - ``u_spine.u_allocator.mem_req_flit[13]$_DFF_P_``
     - 11
     - 9
     - 
     - port budget
   * - 18.1
     - ``u_spine.u_allocator.waiting[0]$_SDFF_PP0_``
     - ``u_spine.u_allocator.waiting[17]$_SDFF_PP0_``
     - 19
     - 8
     - +26.3
     - clock skew
   * - 18.5
     - ``mem2_rsp_flit[33]``
     - ``u_spine.u_allocator.mem_req_flit[253]$_DFF_P_``
     - 11
     - 9
     - 
     - port budget
   * - 18.5
     - ``mem2_rsp_flit[33]``
     - ``u_spine.u_allocator.mem_req_flit[173]$_DFF_P_``
     - 11
     - 9
     - 
     - port budget
   * - 18.9
     - ``mem2_rsp_flit[33]``
     - ``u_spine.u_allocator.mem_req_flit[93]$_DFF_P_``
     - 11
     - 9
     - 
     - port budget
   * - 19.7
     - ``mem2_rsp_flit[36]``
     - ``u_spine.u_response.ack_pending$_SDFF_PP0_``
     - 10
     - 6
     - 
     - port budget
   * - 20.7
     - ``u_spine.u_allocator.waiting[0]$_SDFF_PP0_``
     - ``u_spine.u_allocator.waiting[16]$_SDFF_PP0_``
     - 19
     - 8
     - +26.3
     - clock skew
   * - 20.8
     - ``u_tile2``
     - ``scan_out[32]``
     - 2
     - 0
     - 
     - port budget
   * - 22.6
     - ``u_tile4``
     - ``scan_out[76]``
     - 5
     - 0
     - 
     - port budget
   * - 22.8
     - ``mem2_rsp_flit[33]``
     - ``u_spine.u_response.spine_tag$_SDFF_PP0_``
     - 11
     - 9
     - 
     - port budget
   * - 23.9
     - ``u_tile6``
     - ``scan_out[96]``
     - 2
     - 0
     - 
     - port budget
   * - 25.2
     - ``u_tile4``
     - ``scan_out[64]``
     - 1
     - 0
     - 
     - port budget
   * - 31.4
     - ``u_tile5``
     - ``scan_out[80]``
     - 1
     - 0
     - 
     - port budget
   * - 33.0
     - ``u_tile0``
     - ``scan_out[3]``
     - 3
     - 0
     - 
     - port budget
   * - 36.4
     - ``u_tile1``
     - ``scan_out[19]``
     - 3
     - 0
     - 
     - port budget
   * - 37.3
     - ``u_spine.u_allocator.waiting[0]$_SDFF_PP0_``
     - ``u_spine.u_allocator.credit_count[14]$_SDFF_PP0_``
     - 22
     - 9
     - +26.7
     - clock skew


The tile's worst paths are the carry chains of the access unit's 32-bit
address and count arithmetic (``remaining``, ``gather_address``,
``weight_address``, ``write_base`` from ``kernel``) and the update buffer's
write-back pick, with 20 to 27 levels. Synthesis at 909 ps still maps them
as ripple chains of full-adder cells (364 full adders in the tile against
373 at 1.0 GHz), because its own estimate meets the clock. The layout's
repair after placement and after the tree then resizes the chains and moves
some cells to L and SL. The skew class holds paths whose capture register
sits on a different gated branch: 21 to 36 ps early at the capture, net of
the shared tree. The accumulate loop (``accumulator_store``) is at +34.3 ps
with its capture 2.6 ps late, so its skew no longer costs it setup.

The cluster's worst paths after the tree are the scan outputs of the tiles
in ``func`` mode (40% of the period outside the cluster) and the memory
response decode from ``mem2_rsp_flit`` into the allocator's request register
and the response unit, at +17.8 to +22.8 ps, and the allocator's waiting
count with 26 ps of skew. Repair after global routing lifts them (see the
whole sign-off below).

Sign-off's timing check on the trial layouts (``--only timing``) gave:

.. list-table:: Trial at 909 ps against release 1.2 at 1.0 GHz
   :header-rows: 1

   * - Figure
     - Tile, 1.2 (run 049)
     - Tile, trial (run 052)
     - Cluster, 1.2 (run 050)
     - Cluster, trial (run 053)
   * - Period of ``clk``
     - 1.000 ns
     - 0.909 ns
     - 1.000 ns
     - 0.909 ns
   * - Setup at SS
     - +44.4 ps
     - +40.6 ps
     - +62.3 ps
     - +47.9 ps
   * - Hold at FF
     - +8.0 ps
     - +6.8 ps
     - +11.2 ps
     - +10.6 ps
   * - Cells
     - 22,189
     - 22,128
     - 23,603
     - 23,969
   * - SLVT share
     - 2.5%
     - 2.4%
     - 6.6%
     - 6.2%

Flat timing at 909 ps on the trial layouts gave setup +34.7 ps and hold
+7.2 ps at FF, with +167.5 ps of setup into the tiles and +245.9 ps out of
them, and hold +52.0 ps into and +32.0 ps out of them.

So the trial met every timing goal at both levels and flat, with the RTL,
the trees and the repair margins of release 1.2. The gaps that the job
computed by taking 91 ps off release 1.2's slack (56.6 ps in the tile, 38.7
ps in the cluster, 65.8 ps flat) did not appear, because release 1.2's
repair stopped at its own margin of 20 ps above zero and left the rest of
the period unused. At 909 ps the same repair worked harder on the same
paths: 61 fewer cells in the tile and 366 more in the cluster.

Fixes
-----

No path failed, so no RTL change was made. Every RTL change needs a path
report as its reason, and none of the worst paths is below +29 ps in the
tile after the tree. A parallel-prefix adder on the address adds would cost
area and power for slack that the goal does not need, and it would have to
be proved equal by ``make equiv``. It stays the first fix if a later
change makes these chains fail. The latency rule and the one-cycle
accumulate loop are unchanged, and ``make sim`` passes 24 of 24 runs at
909 ps with the ``g_latency`` assertion in place.

The repair margins, tree targets and leakage bounds were kept. The route
margin (20 ps) and the leakage recovery's bounds (35 ps setup, 7 ps hold)
are absolute margins against the loss from the tree to the routed layout,
which does not scale with the period.

Findings from release 1.2
-------------------------

Response port gates (tile survivor 4)
  The new white-box check ``response_gate_opens``
  (``tb/response_gate_checks.sv``, listed in ``tb/tb.mk``) counts the pulses
  of each response port's gated clock in every tile. A gate must pass exactly
  one pulse at an edge that sets its port's valid register or while the
  tile's reset register holds reset, and none at any other edge. ``make
  sim`` passed 24 of 24 runs with it (the directed run judges about 1.36
  million gate edges and 33,008 flit loads in the four-state simulator).
  ``make white-box-breaks`` caught both new breaks of channel 1's gate: its
  reset term inverted as in the mutant (5,622 errors) and the gate held open
  (first error at cycle 14). Sign-off's draw still counts mutant 4, because
  its netlist runs cannot see the names, so its ``tb/pending`` row stays and
  names the check. A gate that never opens when it should is seen only in
  runs where that port carries traffic.

Allocator memory request register
  A probe module bound to a scratch copy of the sources counted the loads
  of ``mem_req_flit`` in the workload run at 909 ps. The register has no
  enable and loads the granted flit, or zero, in every cycle. In the
  counted window (cycles 148 to 1,156) it loads a new value in 98.66% of
  cycles over the four channels (98.51 to 98.81% per channel), and every
  load changes its value. Over the whole run the share is 83.21%. At
  0.953 uW of clock-pin power a flop (the median of the register's flops
  that never toggled in release 1.2's workload run), a gate could save at
  most 0.004 mW in the window, about what the gate itself draws. The
  register stays ungated.

Spine SLVT cells
  The same probe listed the spine's SLVT cells in release 1.2's release
  build (1,547, 6.6%) and in the 909 ps trial (1,487, 6.2%). In release 1.2
  the allocator holds 786 of them, the pass-through stages 462 (input and
  slew buffers on the 440 ps budget), the response side, the configuration
  decoder, the dispenser and the completion unit 215, and the request FIFOs
  56. Only 44 date from synthesis. The rest were chosen in the repair after
  global routing, which met 14 endpoints that were short of its 20 ps
  target (worst -26.1 ps) by resizing 2,971 cells, 929 of them by Vt, most
  on paths that already met. Taken one at a time, a swap to the R twin of
  the same size that keeps every touched pin above +40 ps at SS is possible
  for 1,117 of the trial's 1,487 SLVT cells (75%), worth about 0.148 mW of
  leakage at SS (an estimate from the slow Liberty). Hold at FF after such
  a swap was not checked. Leakage recovery still runs on the tile only
  (``LEAKAGE_RECOVERY``). Enabling it on the cluster changes the routed
  layout, and that was not done in this release's runs, so the spine's SLVT
  share stays at 6.2% and this stays open.

Whole sign-off at the grade
---------------------------

The tile's first whole sign-off of the trial layout (run 054) failed only
the check ``record``: the period and the figures that follow from it (the
bench's windows in ns, the virus power and the wire length) had moved from
release 1.2's rows of ``runs/signoff.csv``. ``signoff run --record --only
bench,timing,power,routing`` renewed both levels' rows (runs 055 and 056),
and the whole runs were made again on the same layouts (runs 057 and 058).

.. code-block:: text

   dae_tile (run 057)
   PASS  slack        45 of 45 items passed, 1403 s
   PASS  mutants      2 of 2 items passed, 1745 s
   PASS  ir           2 of 2 items passed, 1815 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   graph_cluster (run 058)
   PASS  slack        54 of 54 items passed, 443 s
   PASS  ir           2 of 2 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 2179 s
   PASS  mutants      2 of 2 items passed, 2277 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       31 of 32 items passed, 0 s
           fail cell_area_um2: 4102.6, recorded as 3917.5 (within 78.4)
   SIGNOFF FAIL graph_cluster (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Whole sign-off at 909 ps against release 1.2's release run
   :header-rows: 1

   * - Figure
     - Tile 1.2 (049)
     - Tile 1.3 (057)
     - Cluster 1.2 (050)
     - Cluster 1.3 (058)
   * - Setup at SS, hold at FF
     - +44.4, +8.0 ps
     - +40.6, +6.8 ps
     - +62.3, +11.2 ps
     - +47.9, +10.6 ps
   * - Placed cells
     - 22,189
     - 22,131
     - 23,603
     - 23,977
   * - Virus power
     - 4.786 mW
     - 5.241 mW
     - 55.13 mW
     - 59.71 mW
   * - IR drop at the virus power
     - 0.155%
     - 0.142%
     - 0.814%
     - 0.709%
   * - Mutants (all, control)
     - 28/30, 19/20
     - 28/30, 19/20
     - 28/30, 18/20
     - 28 of 30 and 18 of 20

The cluster's whole run failed only ``record``: its cell area was
4,102.6 um2 against the 3,917.5 um2 of release 1.2's row, 4.7% more and
outside the check's 2%, because the repair at 909 ps adds 366 cells to the
spine. The routine run 055/056 had renewed the figures of bench, timing,
power and routing only, and the area comes from the placement check.
``signoff run --record --only placement`` renewed it (run 061). The
cluster's whole sign-off was not made again in this session, so it is not
signed off at the grade.

The tile's survivors are still 4, 5 and 102. The new check of the response
port gates catches 4 in ``make sim`` only.

Power at the grade
------------------

``make power-ratio`` and ``make power-table`` ran on the layouts of runs 057
and 058, with the bench given the 909 ps period of the design files. The
bench then ran its clock at 910 ps, as the section on the bench clock below
explains, so these figures hold about 0.1% less activity a nanosecond than
a 909 ps clock gives. The release run (runs 067 and 068) used the same
bench, so its power, bench and SAIF figures are at 910 ps as well. Release
1.4 takes them again with the bench at 909 ps (record 027). The
ring-loaded table is ``make power-table`` with the ring-loaded run as its
workload.

.. list-table:: Power at SS, 0.63 V, 100 C
   :header-rows: 1

   * - Run
     - Tile 1.2
     - Tile 1.3
     - Cluster 1.2
     - Cluster 1.3
     - Goal of 1.3
   * - Sustained workload
     - 1.883 mW
     - 2.087 mW
     - 20.29 mW
     - 22.66 mW
     - 2.20 and 23.6 mW
   * - Ring-loaded workload
     - 1.894 mW
     - 2.093 mW
     - 26.6 mW
     - 29.01 mW
     - 30.3 mW (cluster)
   * - Virus
     - 4.786 mW
     - 5.241 mW
     - 55.13 mW
     - 59.71 mW
     -
   * - Virus over sustained
     - 2.542
     - 2.512
     - 2.717
     - 2.635
     - at least 1.3
   * - Energy a cycle, sustained
     - 1.883 pJ
     - 1.897 pJ (+0.7%)
     - 20.29 pJ
     - 20.59 pJ (+1.5%)
     - +6%

.. list-table:: Clock network and leakage in the sustained workload (mW)
   :header-rows: 1

   * - Part
     - Tile 1.2
     - Tile 1.3
     - Spine 1.2
     - Spine 1.3
   * - Tree buffers and inverters
     - 0.164
     - 0.185
     - 0.465
     - 0.579
   * - Clock gates
     - 0.212
     - 0.243
     - 0.112
     - 0.117
   * - Clock wire
     - 0.094
     - 0.098
     - 0.290
     - 0.301
   * - Flop clock pins
     - 0.726
     - 0.802
     - 1.614
     - 1.778
   * - Leakage of every cell
     - 0.122
     - 0.129
     - 0.332
     - 0.307

The clock network's parts rise by 10 to 12% with the frequency, except the
spine's tree (+25%), which has 35 more buffers. The spine's leakage fell
from 0.332 to 0.307 mW with its SLVT share (6.6% to 6.2%).

Final clock trees
-----------------

``make clock-tree-report`` on the final layouts, at SS with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Gates
     - Sinks
     - Insertion (least, mean, most)
     - Skew
   * - Tile ``clk``
     - 320
     - 134
     - 5,135 flops
     - 208.4, 229.6, 252.8 ps
     - 44.4 ps
   * - Cluster ``clk``, tiles
     - 485 (all of the cluster's ``clk`` tree)
     - 52
     - 8 tiles
     - 218.6, 221.6, 224.7 ps
     - 6.1 ps
   * - Cluster ``clk``, spine registers
     -
     -
     - 4,670 flops
     - 451.0, 460.4, 470.9 ps
     - 19.9 ps
   * - Cluster ``ring_clk``
     - 38
     - 
     - 516 flops
     - 415.1, 436.3, 439.4 ps
     - 24.3 ps

The trees' settings are release 1.2's. The tile's spread between its gated
and free branches stays at 44.4 ps. It no longer costs the worst paths,
whose skew after the reconvergence credit is 2 to 14 ps on the carry
chains and 21 to 36 ps on the paths sorted as skew, all with more than
+30 ps of slack after the tree.

Layout and worst paths
----------------------

The layout is release 1.2's floorplan, and ``doc/pictures`` holds its
pictures redrawn from the grade's layouts (``make pictures``). The worst
setup paths at sign-off are:

.. list-table:: Worst setup paths at SS in func mode, sign-off (runs 057 and 058)
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack
   * - dae_tile
     - ``chunk_index_in[0]$_DFF_P_``
     - ``u_access_unit.changed_address[25]$_DFF_P_``
     - +40.6 ps
   * - dae_tile
     - ``u_access_unit.gather_address[3]$_DFFE_PP_``
     - ``u_access_unit.gather_address[31]$_DFFE_PP_``
     - +43.8 ps
   * - dae_tile
     - ``u_access_unit.remaining[1]$_DFFE_PP_``
     - ``u_access_unit.remaining[31]$_DFFE_PP_``
     - +43.8 ps
   * - dae_tile
     - ``chunk_index_in[0]$_DFF_P_``
     - ``u_access_unit.changed_address[24]$_DFF_P_``
     - +44.4 ps
   * - dae_tile
     - ``u_row_base.value[7]$_SDFF_PP0_``
     - ``u_access_unit.chunk_row_address[31]$_DFF_P_``
     - +44.8 ps
   * - graph_cluster
     - ``mem0_rsp_flit[39]``
     - ``u_spine.u_config.cfg_addr[6]$_SDFFE_PP0P_``
     - +47.9 ps
   * - graph_cluster
     - ``mem0_rsp_flit[39]``
     - ``u_spine.u_config.cfg_addr[4]$_SDFFE_PP0P_``
     - +48.6 ps
   * - graph_cluster
     - ``mem0_rsp_flit[39]``
     - ``u_spine.u_config.cfg_addr[2]$_SDFFE_PP0P_``
     - +49.3 ps
   * - graph_cluster
     - ``pt_in_data[165]``
     - ``u_spine.u_pt_west.out_data[165]$_DFF_P_``
     - +50.4 ps
   * - graph_cluster
     - ``pt_in_data[96]``
     - ``u_spine.u_pt_west.out_data[96]$_DFF_P_``
     - +50.8 ps


Release 1.2 rebuilt, and CI
----------------------------

A clean clone of 70359f9 rebuilt both flows at 4 threads in 6.5 minutes
(run 059). Its final netlists, DEF and the tile's SPEF are byte for byte
those of release 1.2's release run, and sign-off's timing checks on them
gave a period of 1.000 ns with tile +44.4 / +8.0 ps and cluster
+62.3 / +11.2 ps, as in runs 049 and 050.

A dry run of ``.ci/run`` from a clean clone of 8db2f97 with an empty HOME
at 4 threads passed 6 of 6 steps in about 26 minutes (run 060), beside the
cluster's whole sign-off.

Own checks at the grade, and the bench clock
--------------------------------------------

``make own-checks`` on the layouts of runs 057 and 058 (run 062, commit
8c669c2) passed 17 of the 19 checks: floorplan, SLVT share, scan shift,
four-state, flat timing, cluster cells, the power ratio and goals, the power
table, the IR maps and the hot spots. Both SAIF checks (``make
activity-saif``) failed in the same way:

.. code-block:: text

   activity: dae_tile: bench run test=workload, window 135 to 1051 ns from build/checks/power/dae_tile/workload
   activity: FAILED: the run ended with 'timeout 1050930' and 0 errors, where it should stop at 1051000 ps with none

The simulator stops at its last event before the time-out, and the check
wanted the stop exactly at the window's end, which only a period of whole
nanoseconds gives. Looking for the event at 1,050,930 ps showed a second
fault. The bench toggled ``clk`` every ``period_ns / 2.0``, and at the
bench's 1 ps precision 0.4545 ns rounds to 455 ps, so every period was
910 ps. A short run of the same clock code gave 1,000 rising edges in
910,000 ps. Sign-off's bench, power and netlist runs of the grade (runs
052 to 061) therefore ran ``clk`` at 910 ps, while timing used 909 ps. The
function does not depend on the period, but the power figures count about
0.1% less activity a nanosecond, and the bench's edge-avoiding delay for
its asynchronous inputs (``clear_of_edges``) computes the edges from the
ideal period, so it lost 1 ps a cycle against the real edges.

The SAIF check was fixed. ``make activity-saif`` now accepts a stop less
than half a clock period before the window's end, counts the window to that
stop, and says so. On run 062's files it passed at both levels, and it
still fails on a stop 500 ps early and on a window file without the half
period.

The bench was changed too, to split each period into two halves of whole
picoseconds (455 and 454 ps), which gave 1,000 periods in exactly
909,000 ps and passed ``make sim`` 24 of 24. That change was taken back,
because the testbench is one of the locked files: the release run of
8b91421 failed sign-off's ``lock`` check on it (run 066, ``fail files: 1 of
15 locked files are missing or changed: tb/graph_cluster_tb.sv``), and the
run was stopped. With the locked bench an odd number of picoseconds cannot
be reached, since each half period rounds to a whole picosecond. So every
bench, power and SAIF figure of the grade is measured with ``clk`` at
910 ps and timed at 909 ps. The energy of a cycle is the same, and the
power figures would be about 0.1% higher at 909 ps (22.68 mW for the
cluster's sustained workload against its goal of 23.6 mW). The drift of
``clear_of_edges`` stays in the locked bench as well. Both stand in the
integration notes' known limits.

Hand-off periods
----------------

``make handoff`` now fails unless the functional and capture SDC of each
level that it hands over carry the periods of the level's constraint file
(``clk`` 0.909 ns, ``ring_clk`` 0.800 ns), and it lists them in
``periods.txt``. It passed on the SDC of runs 057 and 058, and failed on a
copy of the cluster's capture SDC set back to 1.000 ns. The Liberty views
carry no period.

First release run
-----------------

A release run of 8c669c2 from a clean clone beside the locked limits, with
an empty ``build/`` (runs 063 and 064), gave SIGNOFF PASS at both levels:

.. code-block:: text

   SIGNOFF PASS dae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS graph_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It was stopped in its own checks, after run 062 had shown that both SAIF
checks fail on that commit, and the release was run again with the two
fixes above.

Leakage recovery on the spine, a trial
--------------------------------------

The cluster's flow now has the tile's leakage recovery as a stage between
routing and the final stage (``make cluster-final LEAKAGE_RECOVERY=1``),
off by default, with the tile's margins of 35 ps of setup and 7 ps of hold.
The stage reads the tile's views when the level has them. With it off, the
cluster's final layout is byte for byte the same as before, and the tile's
netlist, DEF, SPEF, SDC, LEF and views are unchanged (the GDS differs in its
dates alone).

On run 058's routed layout the stage moved 2,687 spine cells (run 065,
1,660 from L to R, 797 from SL to R and 230 from SL to L). ``make
power-ratio`` and ``make power-table`` ran on the result with the bench of
that time (``clk`` at 910 ps, as in run 062):

.. list-table:: Leakage recovery on the spine at 909 ps (run 065 against runs 058 and 062)
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - SLVT cells of the cluster (``vt_count.tcl``)
     - 1,487 (6.2%)
     - 460 (1.9%)
   * - Setup at SS, the flow's final report
     - +47.4 ps
     - +33.5 ps
   * - Flat timing, setup at SS and hold at FF
     - +34.7, +7.2 ps
     - +34.5, +7.2 ps
   * - Flat setup into the tiles at SS
     - +167.5 ps
     - +38.4 ps
   * - Spine leakage in the workload (power table)
     - 0.307 mW
     - 0.128 mW
   * - Sustained workload, cluster
     - 22.66 mW
     - 22.39 mW
   * - Ring-loaded workload, cluster
     - 29.01 mW
     - 28.65 mW
   * - Virus, cluster
     - 59.71 mW
     - 59.29 mW

Hold at FF in the cluster read +10.5 ps against +11.1 ps, from a script
outside the repository that times the fast corner alone, and sign-off's
timing was not run on the trial layout. In a session that loads both
corners the new layout reads only +16.5 ps of setup, because 35 request
FIFO clock gates moved to R, their registers' clock arrives 23 ps later at
SS, and the port budgets count from a reference register near the mean
clock arrival, which then moves by 20.8 ps. Sign-off times one corner at a
time, where the reference moves by 0.9 ps. The stage is off in release 1.3,
because turning it on changes the released layout, which would need a new
whole sign-off and release run. It saves about 0.27 mW of the cluster's
sustained power.

Release run
-----------

The release was run from a clean clone of 19201c2 beside the locked
limits, with an empty ``build/``, by ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=8`` (runs 067 and 068). It took 194 minutes and ended with
status 0.

.. code-block:: text

   SIGNOFF PASS dae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS graph_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: failed: none
   19 passed, 0 failed
   signoff: dae_tile: PASS
   signoff: graph_cluster: PASS

Every sign-off figure equals that of runs 057 and 058, and ``lock`` and
``record`` passed at both levels. The own checks gave flat timing of
+34.7 ps setup at SS and +7.2 ps hold at FF (+167.5 and +245.9 ps of setup
into and out of the tiles, +52.0 and +32.0 ps of hold), the power of the
table above (``power-ratio: graph_cluster: workload 22.66 mW against the
goal of at most 23.6 mW: passed``, 29.01 mW ring-loaded against 30.3 mW),
SLVT shares of 2.4% and 6.2%, and the SAIF read-back within 0.5% of
sign-off's power at the tile. The SAIF runs stopped 70 to 270 ps before
their windows' ends:

.. code-block:: text

   activity: the run stopped at 1050930 ps, its last event before the window's end at 1051000 ps
   activity read: from the SAIF the level draws 2.087 mW, sign-off gives 2.087 mW, 0.0% apart (at most 5%): passed
   activity: the run stopped at 1049730 ps, its last event before the window's end at 1050000 ps

``make handoff`` then passed on the same build:

.. code-block:: text

   handoff periods: graph_cluster func clk: 0.909 ns, source 0.909 ns, ok
   handoff periods: graph_cluster capture ring_clk: 0.800 ns, source 0.800 ns, ok
   handoff periods: every clock period matches the constraints
   handoff: views in build/handoff

The IR maps in ``doc/pictures`` were redrawn from this build by ``make
ir-pictures``. A dry run of ``.ci/run`` from a clean clone of 87a7a68 with
an empty HOME at 4 threads passed 6 of 6 steps in 26 minutes (run 069).
The commits after 19201c2 change only records and documents.

What did not run
----------------

- Sign-off's timing and power on the trial of leakage recovery on the
  spine (run 065), so the stage stays off.
- A 909 ps bench clock. The locked testbench gives 910 ps, and every
  bench, power and SAIF figure of the grade comes from it.
- The Liberty views carry no period, so ``make handoff`` checks the SDC
  periods only.
