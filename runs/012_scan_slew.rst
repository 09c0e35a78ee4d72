Scan slew miss of the cluster, cleared at the stitch
====================================================

The cluster's last sign-off failed its electrical check on two pins of one
spine net, 0.3254 ns against the 0.32 ns slew limit at SS (run 013,
``runs/006_cluster_slew.rst``). The net
is the output of the channel 0 request register ``mem_req_flit[41]``, and
one of its two loads is the scan input of the next flop in its chain.

The net
-------

The figures below come from ``make cluster-net-report
NET_REPORT_NETS=_00042_`` on the layout of commit e696a95, timed at SS on
the flow's own extraction, which reads about 6% higher than sign-off's
(343.9 ps against 0.3254 ns on the same pin).

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Place (um)
     - From the driver (um)
     - Slew (ps)
     - Chain 132
   * - ``mem_req_flit[41]/QN``, driver
     - ``SDFHx1``
     - (201.66, 106.25)
     - 0
     - 336.0
     - flop 86 of 390
   * - ``tile_chunk_valid[3]/SI``
     - ``SDFHx1``
     - (128.12, 105.17)
     - 74.6
     - 343.9
     - flop 87 of 390
   * - ``_12153_/A``
     - ``INVx1``
     - (127.90, 106.78)
     - 74.3
     - 343.9
     -

The net is routed over 80.7 um and carries 19.9 fF of wire and about 1 fF
of pins. Its driver is the smallest scan flop. The inverter feeds the port
buffer ``output639`` at (117.50, 108.67), which drives the north pin
``mem0_req_flit[41]`` at x = 104.9 um. The flop's data comes from
``_14883_`` at (203.12, 105.17), in the allocator.

The hop before it in the chain shows the same pattern. The net from
``tile_chunk_none[2]`` at x = 139.7 um to the scan input of
``mem_req_flit[41]`` runs 69.3 um, and its functional load ``_12965_``
sits beside that scan input, at 321.8 ps by the flow's extraction.

Across the spine, the cluster's floorplan check
(``scripts/cluster_floorplan_check.tcl`` on ``2_place``, with
``SCAN_HOP_LIMIT`` at 20 and at 60) counted 74 scan hops between flops over
20 um and 6 over 60 um. The longest was 332.9 um, where chain 141 runs from the east
pass-through stage to ``u_pt_west.out_valid`` at the west edge and back,
through repair buffers.

Cause
-----

The chains were stitched on a first placement without timing, and the
timed placement then ran with the chains in place. The first placement is
not kept, but the stitch makes two flops neighbours only when they share a
half column, so ``mem_req_flit[41]`` then stood near ``tile_chunk_none[2]``
and ``tile_chunk_valid[3]``, at x = 128 to 140 um. Timing then pulled it
73 um east to its data logic, while its chain neighbours stayed in the
dispenser. Because the net already had to reach x = 128 um for the scan
input, the placer put the output inverter beside that scan input at no cost
in wire length, and the ``SDFHx1`` was left driving the whole span. The
placement and clock tree stages read the net under the limit. After global
routing, where only timing is repaired, the estimate put it at 320.97 ps,
and extraction after detailed routing at 343.9 ps.

Fix
---

The timed placement of ``run_place_global.tcl`` now runs without the
chains. After the first placement, the first stitch and ``buffer_ports``,
every spine scan input and the input of every scan output buffer are
disconnected. After the timed placement, the chains are stitched again in
its order, from each scan input's port buffer to its scan output's port
buffer (``flow/graph_cluster/scan.tcl``). In this second stitch each column
boundary moves to the widest gap in x within half the spare chain length (5
flops for ``clk`` and 71 for ``ring_clk``), so the ring chains split between
the two pass-through stages, and each column is walked through stripes
about 10 um wide instead of two halves. The first stitch is unchanged and
only serves the port buffers and the removal of the tie cells. Chain lengths
are 380 to 397 for ``clk`` and 259 and 257 for ``ring_clk``, each chain
holds one clock, and the synchronizer rule is kept.

The floorplan check now also fails a scan hop between flops over 60 um,
traced through buffers. On the layout of commit e696a95 it fails with 6
hops (332.9 um at most), so it was seen to fail on that input.

Results
-------

The layout was rebuilt from the floorplan stage with ``make cluster-final``
(8 threads), since ``scan.tcl`` is an input of the floorplan stage. The
netlist from synthesis is unchanged. A second build from the committed
files gave the same DEF, netlist, parasitics and chain file, and a GDS that
differs only in its time stamps. The sign-off figures before the change
come from the same sign-off command, run again on the layout of commit
e696a95, which gave the figures of run 013.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e696a95)
     - After
     - Command
   * - Worst slew at SS, sign-off
     - 0.3254 ns, 2 pins over 0.32
     - 0.2661 ns (``remap41600/A``), none over
     - ``signoff run signoff/graph_cluster.toml --only electrical,slack,clocks -j 2``
   * - Setup at SS, sign-off
     - +49.1 ps
     - +59.7 ps
     - the same
   * - Hold at FF, sign-off
     - +7.8 ps
     - +8.0 ps
     - the same
   * - Clock latency and skew, sign-off
     - 484 ps, 28.5 ps
     - 461 ps, 25.3 ps
     - the same, clocks 24 of 24 passed
   * - LVS
     - pass, 7 of 7 (run 013)
     - pass, 7 of 7
     - ``signoff run signoff/graph_cluster.toml --only lvs -j 2``
   * - Placement, equivalence, crossings, routing, DRC
     - pass (run 013)
     - pass, with 0 router and 0 DRC violations
     - ``signoff run signoff/graph_cluster.toml --only crossings,equiv,routing,placement,drc -j 4``
   * - Placed cells and signal wire length, sign-off
     - 23,539 and 542,659 um (run 013)
     - 21,874 and 531,360 um
     - the same
   * - Net ``_00042_``, routed
     - 80.7 um
     - 6.5 um
     - ``make cluster-net-report NET_REPORT_NETS=_00042_``
   * - Net ``_00042_``, slew at SS (flow's extraction)
     - 343.9 ps
     - 64.9 ps
     - the same
   * - Final stage WNS and hold (flow)
     - +42.7 ps, +13.2 ps
     - +60.9 ps, +11.3 ps
     - ``make cluster-final``, ``reports/5_final.txt``
   * - Cells and buffers of the top (flow)
     - 23,531 and 11,728
     - 21,866 and 10,065
     - the same
   * - Pins over the slew limit in the flow's own final report
     - 81
     - 0
     - the same, ``reports/5_final_electrical.txt``
   * - Scan hops between flops over 20 um and over 60 um, longest
     - 74 and 6, 332.9 um
     - 10 and 0, 46.8 um
     - ``make cluster-check``, with ``SCAN_HOP_LIMIT=20`` and the default 60
   * - Scan shift through every chain
     - 142 chains passed (own checks, README)
     - 142 chains passed
     - ``make scan-check LEVEL=graph_cluster``
   * - Flat timing, setup at SS and hold at FF
     - +16.7 ps, +7.4 ps (own checks, README)
     - +16.7 ps, +7.4 ps
     - ``make cluster-flat-timing``

After the change, ``mem_req_flit[41]`` stands at (200.85, 104.89), its
inverter (now ``INVx2``) 2.4 um away, and its scan output goes to
``mem_req_flit[157]`` 4.6 um away. ``tile_chunk_valid[3]`` takes its scan
input from ``mem_req_valid[0]`` through a hold buffer 2.4 um away.

Sign-off's electrical check now reports every slew item as passed, and
fails only because the pending row ``graph_cluster:electrical`` no longer
covers a failure:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 313 s
           fail pending/*: nothing fails under the pending row graph_cluster:electrical: remove the row
   PASS  slack        54 of 54 items passed, 313 s
   PASS  clocks       24 of 24 items passed, 830 s
   figures: period_ns=1 setup_slack_ns=0.059658 hold_slack_ns=0.00797
   PASS  lvs          7 of 7 items passed, 161 s
   PASS  placement    4 of 4 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  crossings    7 of 7 items passed, 38 s
   PASS  routing      6 of 6 items passed, 267 s
   PASS  drc          3 of 3 items passed, 1487 s

Tried and not taken
-------------------

These were flow runs (``make cluster-final``) on edits that were not
committed.

- A timed first placement before the stitch, then the timed placement
  again: 64 hops stayed over 20 um, because a placement from scratch moves
  the flops again.
- The same with the second placement incremental: the final WNS fell to
  +13.0 ps.
- A second stitch after the timed placement without taking the chains out
  of it. The inverter stays where the old scan input drew it, so the net
  still runs about 74 um from the ``SDFHx1``. One build passed sign-off's
  slew items (setup +53.0 ps, hold +6.7 ps), and another with a different
  chain order reached 358 ps on that net by the flow's extraction.
- Stripes of equal width rather than equal count: the router stage's repair
  found 77 failing endpoints after global routing and added 14,630 buffers,
  and the final WNS was -31.1 ps.

Not run
-------

The whole sign-off was not run. Of its checks, those named above ran on the
new layout, and the others did not, among them power, IR, parasitics, the
gate-level simulation and the mutants. The DRC deck ran on 159 of the die's
792 windows, as sign-off draws them. The tile is unchanged. Its stitch in
``flow/common/scan.tcl`` still runs before its timed placement and may
strand scan inputs in the same way.
