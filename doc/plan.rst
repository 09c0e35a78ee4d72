Graph cluster plan
==================

The graph cluster holds eight decoupled access-execute tiles in two rows of
four, with the spine between the rows. Each tile walks part of a graph stored
in CSR form in the SRAM tiles of the memory network, gathers vertex properties
and reduces them into new vertex values. The spine connects the tiles to four
memory-network channels, hands out frontier chunks and decodes configuration
packets. A 256-bit ring bus passes through the spine on its own clock. The
behaviour at the ports is given in the interface specification (Graph cluster
interface); this document gives the structure, the floorplan, the clocks and
the budgets behind them.

The kit is ASAP7. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV,
and hold at every corner including FF.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Placed as
     - Routing
     - Cell estimate
   * - ``dae_tile``
     - access unit, response router, two execute lanes, gather queues, update buffer, tile registers
     - hardened partition, eight instances
     - M1 to M6
     - 27,400 (22,203 placed)
   * - ``graph_cluster``
     - ``cluster_spine`` (crossbar, work dispenser, configuration decoder, pass-through pipeline, reset synchronizers), flat; eight ``dae_tile``
     - top
     - M1 to M7, M8 and M9 for power only
     - 17,000 own, 236,200 in all (199,133 placed, see Size)

There are no macros. Every queue and buffer is built from flip-flops. The
sizing parameter is ``GATHER_DEPTH``, the gather-queue entries per lane,
planned at 12 and allowed from 8 to 16, set after the first synthesis to the
value whose tile cell count lies nearest 27,400, as long as the in-flight rule
below holds. It is 16.

Tile
----

A chunk of 32 vertices enters the access unit, which reads the frontier word,
the row offsets of each active vertex (reusing the previous vertex's end
offset and prefetching the next vertices' offsets while the current list
streams), allocates an update-buffer entry, reads the old value for the min
and OR kernels, and issues one ``GATHER`` per neighbor-list entry. The tile
issues at most one request a cycle on its single request port, and write-backs
go first.

Gathers alternate between the two lanes. Each lane has a gather queue of
``GATHER_DEPTH`` entries, reserved at issue and filled by the response, so
responses may return in any order. The four response ports can fill four
entries a cycle. Each lane takes its oldest ready entry, adds the addend and
passes the value to the shared update buffer of ``UPDATE_ENTRIES`` (8)
entries, which matches the vertex against every entry.

The accumulator starts at the kernel's identity, so the one-cycle loop never
waits for the old value. When both lanes carry the same vertex in one cycle
their values are reduced together one stage ahead of the accumulator. The
loop is then a single two-input reduce, a select and a forward of its own
result. The old value is combined once, at write-back, which needs the count
of outstanding gathers at zero, the last gather issued and the old value
present.

A gather response reaches the update buffer within 6 cycles of the tile port
when nothing contends: port register, queue write, select and addend,
lookup, pre-reduce and accumulate.

In-flight entries
~~~~~~~~~~~~~~~~~

An entry is held for the round trip at the tile ports plus three cycles (port
register, queue write, select). The cluster rate of four gathers a cycle over
eight tiles needs half a gather a cycle per tile, so a tile needs
``(24 + 3) x 0.5 = 13.5`` entries at the planned 24-cycle round trip. The rule
for ``GATHER_DEPTH`` is therefore ``2 x GATHER_DEPTH >= 1.25 x 13.5``, which
every depth from 9 to 16 meets. Depth 8 falls one entry short (16 against
16.9).

``GATHER_DEPTH`` is 16. The first synthesis of the tile (SS, RVT and LVT,
1,000 ps) gave 15,208 cells at depth 8, 18,042 at 12 and 20,408 at 16, all
below the estimate of 27,400, and 16 lies nearest it. A tile then has 32
entries, a margin of 2.4 over the cluster rate. A tile alone at its own limit
of one gather a cycle needs 27 entries, so it never stalls on a full queue at
the planned round trip.

Spine
-----

The spine registers every port. Its request side has one FIFO per tile,
``SPINE_FIFO_DEPTH`` (6) deep, filled under credits that the spine returns.
An allocator takes up to four FIFO heads a cycle, one to each channel with a
credit, with rotating priority over the tiles, inserts the tile index and
writes the channel's output register. Arbitration and the 8:1 flit multiplexer
take two pipeline stages, because a single stage measured about 920 ps at RVT
SS against about 890 ps available.

The FIFO depth covers the request credit loop, so a tile can issue at its own
limit of one request a cycle. The loop holds six registers, each one cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - the tile's request register (``req_valid``)
   * - 2
     - the FIFO entry and the allocator's waiting count, loaded at the same edge
   * - 3
     - the allocator's grant register, whose output pops the FIFO
   * - 4
     - the spine's credit register (``req_credit``)
   * - 5
     - the tile's credit input register
   * - 6
     - the tile's credit counter, which lets the arbiter grant the next request

Six cycles against ``SPINE_FIFO_DEPTH`` = 6 places gives one request a cycle.
Release 1.0 counted a request as waiting one cycle after the FIFO took it,
from the FIFO's captured flag, which made the loop 7 cycles and limited a
lone tile to 6 requests in 7 cycles (review case N7). Release 1.1 takes the
count from the tile's registered ``req_valid`` instead (see RTL freeze).

The response side registers each channel once. Configuration packets and
responses with spine tags stay in the spine. Every other response is driven on
a broadcast bus for its channel, with a valid bit for each tile decoded from
the tile field.

The work dispenser, the configuration decoder and the completion unit follow
the rules of the interface specification.

The pass-through pipeline is two register stages on ``ring_clk``. The first
stage sits near the west edge and the second near the east edge, because each
end has 440 ps of its 800 ps period outside the cluster.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Edge
     - func and capture
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - north
     - 0.909 ns (1.000 ns in the specification's target)
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - west
     - 0.800 ns
     - 10 ns
     - 25 ps
     - 8 ps

The two clocks are asynchronous and no data crosses between them: the
``ring_clk`` domain holds only the pass-through pipeline and its reset
synchronizer. The top tree of ``clk`` is balanced to the tiles' insertion
delay, which their timing views carry, so that hold across a tile edge is met
without long buffer chains. The ``ring_clk`` tree is balanced between the
west and east stages.

Resets
------

Each domain has its own reset, ``rst_n`` and ``ring_rst_n``. Both edges of
each reset pass through a two-flop synchronizer without an asynchronous
clear, behind the wrapper ``reset_sync``, because a raw asynchronous edge
sampled by synchronous flops could make a valid bit metastable. Every other
flop takes the synchronized reset synchronously, because the ASAP7 scan flops
have no asynchronous reset. The synchronized core reset is registered once
more in the spine and once at each tile input. In test mode the
synchronizer's output is replaced by the reset port. The minimum lengths, 8
``clk`` cycles and 4 ``ring_clk`` cycles, are derived in the interface
specification.

Clock gates are ICG cells behind the wrapper ``clock_gate``, with their test
enable driven by ``scan_en``. The data fields of queue entries, lane pipeline
registers, update-buffer entries, spine FIFO entries and pass-through stages
are gated by their write enables. So are the tile's input registers for
response flits, chunk indices and configuration data, which load only with
their valid, because the spine drives those buses to all eight tiles. The
gather queue's age bits and update-buffer indices are clocked only with a
reservation, and the update buffer's vertex fields only with an allocation.
From release 1.2 the offset prefetch's frontier bits, vertex records and
row-offset address, the update buffer's gather counts (one gate per entry),
the changed word, the gather queues' weight flags and the tile's request
flit register are gated too, and each spine request FIFO loads its free slot
only with the tile's ``req_valid``. Other valid, ready and count bits sit on
ungated flops, and every gate's enable includes the reset, so reset reaches
every flop.

The trees are built for power. No clock gate of the DC family is used,
because its clock pin loads the ungated tree with 5.56 fF against 2.06 fF,
each gate is placed at the centroid of its registers before the tree is
built, so that the buffers below it stop with it, and the leaves aim at a
45 ps slew at SS, about 29 ps at the typical corner against sign-off's 60 ps
clock pin limit.

Scan
----

Full scan uses muxed scan flops, swapped in after the floorplan and stitched
by location after the first global placement, with chains of at most 400
flops. Each chain holds one clock domain, so no lockup latches are needed, and
no chain ends on a synchronizer's first stage. Each tile has 16 chains on its
own scan ports. The spine has 12 core chains and 2 ring chains. The top brings
each of the 142 chains to its own ``scan_in`` and ``scan_out`` bit on the south
edge.

The spine's timed placement runs without its chains, which are then stitched
again in the order of that placement. A chain stitched before the timed
placement kept scan inputs where the first placement had put them, while
timing pulled their drivers tens of microns toward their logic, and the
placer then dragged functional loads along to the stranded scan input
(``runs/012_scan_slew.rst``). No scan hop between two spine flops may exceed
60 um, which the cluster's floorplan check enforces.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Outside
     - Uncertainty
     - Left for the cluster
   * - memory channels, in and out
     - 909 ps
     - 400 ps
     - 30 ps
     - 479 ps
   * - pass-through, in and out
     - 800 ps
     - 440 ps
     - 25 ps
     - 335 ps

The cluster's share covers the port buffer, the wire from the pin to the port
register, and its setup or clock-to-output. The north pins sit over the middle
half of the edge so that no channel pin is more than about 100 um from its
register. The pass-through stages sit at their edges for the same reason.

Floorplan
---------

The tile is square at 58% utilization. At the estimate of 27,400 cells (about
3,900 um2 of cells with scan flops) that gives about 82 um a side. Its signal
pins are spread along the edge that faces the spine, on M3 and M5. Its grid has
M1 and M2 rails and M5 and M6 straps, and its supply pins are the M6 straps.
The top-row tiles are placed R0 with the pin edge down, and the bottom-row
tiles mirrored (MX) with the pin edge up.

The cluster is four tiles across with channels of at most 10 um, and the
spine between the rows. The spine height is set by horizontal routing, since
the top cannot route across a tile below M7 and M7 is vertical. About 950
horizontal wires cross the middle of the spine: four tiles' requests, the four
response buses, the pass-through bus and the control buses. A 50 um band holds
1,041 M4 tracks (0.048 um pitch) and 781 M6 tracks (0.064 um pitch), 1,822 in
all, so these wires take about 52% of them. The cluster is then about 4 x 82 +
3 x 10 = 358 um wide and 2 x 82 + 50 = 214 um high.

The per-tile request FIFOs sit under their tiles' pins. The allocator,
response registers, dispenser and decoder sit at the centre, under the north
channel pins, which are grouped over the middle half of the north edge and
reach the spine on M7 over the two middle top-row tiles. The pass-through bus
runs in its own horizontal band of the spine on M4 and M6.

Power grid and IR drop
----------------------

The top grid has M7 straps over the whole die, joined to the tiles' M6 pins and
to the spine's own M5 and M6 straps, under an M8 and M9 mesh. Supply enters
from the bump array at 50 um pitch in x and y over the whole cluster, with VDD
and VSS bumps alternating as a checkerboard, onto M8 and M9. The straps are
denser over the tiles' lanes and update buffers and over the spine's crossbar.

Static IR drop must stay under 3% of the supply on each rail at 1.25 times
the virus power, from the bumps, summed over the two levels, because the
drops of the levels add. It is shared as 1.0% inside the tile and 2.0% in the
cluster grid down to the tile pins. Static drop scales with current, so the
limits at the virus power are 0.8% for the tile (5.0 mV of 0.63 V) and 1.6%
for the cluster (10.1 mV).

Power virus
-----------

The virus drives all four response channels with random values every cycle,
keeps every gather queue full and both lanes of a tile on one hot vertex, and
inverts every bit of the pass-through bus at every ``ring_clk`` cycle. Within
it, tile 0, whose power the tile level takes, streams alone at its own limit
of one gather a cycle, and filler flits addressed to it fill the other slots, so that its four
response ports take a flit in every cycle. The virus must draw at least 1.3 times the sustained
workload's power on the same netlist, at each level.

Speed grade
-----------

Release 1.3 runs ``clk`` at 909 ps (1.1 GHz) in ``func`` and ``capture``,
with the same uncertainty, corners and OCV as the specification's 1.0 GHz
target. Scan shift stays at 100 MHz and ``ring_clk`` at 1.25 GHz. Each
level's constraint file sets the period in one line (``clk_period``), and
every mode, the design files, ``make sim`` and the SAIF runs take it from
there. The 1.0 GHz build stays release 1.2, rebuilt from its commit.

The budgets outside the cluster do not shrink with the period, because the
neighbours' delays are fixed: 400 ps on the memory channels and 440 ps at
each end of the pass-through bus. A memory channel path inside the cluster
therefore has 479 ps at 909 ps, 91 ps less than at 1.0 GHz, and the
pass-through paths keep their 335 ps.

The tile's own port budgets stay absolute as well. Every tile port is
registered at both ends with only top-level wire between, so the 180 ps
input and 70 ps output budgets, derived in the tile's constraint file, come
from a flop's clock-to-output, a buffer and the wire, none of which depend
on the period. Seen from the spine, a spine register must put its data on a
tile input within 180 ps of the mean clock, and a tile output, which the
tile delivers within 909 - 70 - 30 = 809 ps, must reach its spine register
in the 70 ps left. The tile's paths from an input keep 909 - 180 - 30 =
699 ps. Flat timing across both levels judges both sides of the edge.

The RTL and the cycle rules are unchanged: the accumulate loop stays one
cycle, a response reaches the update buffer within 6 cycles, and no register
was added on a port path. Synthesis picks each adder's carry network from
the clock. At 909 ps it still maps the 32-bit address adds as ripple chains
of full-adder cells, which the layout flow's repair closes with about
+29 ps after the tree. A prefix adder would be written into the RTL only
for a path that the trial shows failing (record 026).

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. A change
within a release goes through an ECO: a patch applied to a copy, a script on
the frozen database and a sign-off configuration of its own. A new release
may fold the change into the RTL and lay both levels out again, as release
1.2 does with the request-loop change below.

Release 1.1 request-loop ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 7-cycle loop of release 1.0 could be matched to its 6 FIFO places in two
ways:

.. list-table::
   :header-rows: 1

   * - Fix
     - Cost
     - Timing
   * - FIFO 7 deep
     - a 74-bit entry in each of the 8 FIFOs (592 flops), and a fourth bit in
       each FIFO's occupancy and credit counts and in each waiting count (24
       flops): 616 flops and 910 cells more in synthesis of the spine (11,834
       to 12,744), and a seventh input to every head multiplexer. It is a new
       placement of the spine, not an ECO.
     - a 4-bit waiting count on the grant path (synthesis estimate met with
       0 ps to spare, against 1 ps)
   * - loop of 6 cycles
     - no flop; each waiting count reads the tile's ``req_valid`` in place of the
       FIFO's captured flag. On the routed layout this is 8 inverters and 8
       cloned cells added, 59 cells reconnected in place and 40 nets routed
       again, with no cell moved or removed.
     - the count's input arrives from a tile output register instead of a
       spine register, and the grant path is unchanged
       (+58.8 ps at the flow's final report, as before)

The shorter loop is the fix: it removes the cycle at its cause and leaves the
FIFO, the tile and the floorplan as they are. The ECO touches only the spine.
The tile's netlist, layout and views are those of release 1.0, since its
credit counter (3 bits) already holds every credit. In release 1.1 the RTL
patch was applied to a copy of the frozen sources and a layout script edited
release 1.0's routed cluster, whose configuration held the start layout
frozen. From release 1.2 the change stands in the RTL, the cluster is laid
out again from it, and its configuration keeps the lone-tile rate as a goal.

The outlines follow from the frozen RTL and the specification's 58%
utilization. The tile holds 3,578.7 um2 of cells after the scan swap and
29.9 um2 of taps, so its core must be sqrt((3,578.7 + 29.9) / 0.58) = 78.88 um
a side, 78.84 um in whole row pairs, and its die adds four rows (1.08 um) on
each side for pin access, 81.00 um in all. The cluster is then
4 x 81.00 + 3 x 9.72 = 353.16 um wide, with channels of 9.72 um (180
placement sites), and 2 x 81.00 + 50.22 = 212.22 um high, with a spine of
50.22 um (93 row pairs). The specification's limits hold these outlines as
goals on the die area: at most 6,562 um2 for the tile (81.00 um square, 6,561
um2) and at most 74,950 um2 for the cluster (74,947.6 um2). The clock gates
added after freeze (the power record of the tile's gating) raise the tile's
cells to 3,585.4 um2, 58.2% of the same core.

Size
~~~~

The plan's estimates were 27,400 cells a tile and 17,000 in the spine, about
236,000 in all. The layout places fewer. ``make cluster-cells`` counts the
placed cells of both final layouts, fill, decap and taps aside:

.. list-table::
   :header-rows: 1

   * - Cells
     - Tile
     - Top
     - Cluster
   * - registers
     - 5,135
     - 5,186
     - 46,266
   * - clock gates
     - 134
     - 54
     - 1,126
   * - logic
     - 12,290
     - 4,837
     - 103,157
   * - buffers and inverters
     - 4,627
     - 13,518
     - 50,534
   * - tie cells
     - 3
     - 8
     - 32
   * - placed
     - 22,189
     - 23,603
     - 201,115

These are release 1.2's layouts. The whole cluster is 8 x 22,189 + 23,603 =
201,115 cells, 85% of the plan.
The tile is smaller than its estimate because the function that the
interface specification defines needs no more logic, and ``GATHER_DEPTH``,
the one parameter meant to move the size, is already at its maximum of 16.
The top holds more than the spine's estimate, because 13,518 of its cells are
buffers and inverters on the long wires between the tiles, the spine and the
ports. No logic is added to reach the planned figure.
