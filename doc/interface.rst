Graph cluster interface
=======================

The graph cluster (``graph_cluster``) connects eight decoupled access-execute
tiles to four channels of the memory network. You configure it with packets
that arrive on response channel 0, start a phase, and read the results from
memory once the cluster has written its completion word. A 256-bit
pass-through bus of the ring crosses the cluster on its own clock. This
document gives everything that can be seen at the ports of the cluster and of
the tile (``dae_tile``), which is a hardened partition placed eight times.

All multi-bit values are unsigned. Addresses are byte addresses of 32-bit
words and must be multiples of 4. Address arithmetic is modulo 2^32. A cycle
is a cycle of ``clk`` unless a ``ring_clk`` cycle is named.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 12 42

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - north
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - north
     - async
     - core reset and link reset of the four channels, active low
   * - ``mem<c>_req_valid``
     - out
     - north
     - ``clk``
     - request flit valid on channel ``c`` (0 to 3)
   * - ``mem<c>_req_flit[79:0]``
     - out
     - north
     - ``clk``
     - request flit
   * - ``mem<c>_req_credit``
     - in
     - north
     - ``clk``
     - one request credit returned by the network
   * - ``mem<c>_rsp_valid``
     - in
     - north
     - ``clk``
     - response flit valid
   * - ``mem<c>_rsp_flit[47:0]``
     - in
     - north
     - ``clk``
     - response flit
   * - ``mem<c>_rsp_credit``
     - out
     - north
     - ``clk``
     - one response credit returned to the network
   * - ``ring_clk``
     - in
     - west
     -
     - ring clock, 1.25 GHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - west
     - async
     - reset of the pass-through pipeline, active low
   * - ``pt_in_valid``, ``pt_in_data[255:0]``
     - in
     - west
     - ``ring_clk``
     - pass-through input
   * - ``pt_out_valid``, ``pt_out_data[255:0]``
     - out
     - east
     - ``ring_clk``
     - pass-through output, two cycles later
   * - ``test_mode``
     - in
     - south
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - south
     - static
     - 1 while scan chains shift
   * - ``scan_in[141:0]``, ``scan_out[141:0]``
     - in, out
     - south
     - both
     - one bit for each scan chain

Every input and output is registered inside the cluster.

Request and response flits
--------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Request (80 bits)
     - Response (48 bits)
     - Tile request (77 bits)
   * - opcode
     - [79:76]
     - [47:44]
     - [76:73]
   * - tile
     - [75:73]
     - [43:41]
     -
   * - tag
     - [72:64]
     - [40:32]
     - [72:64]
   * - address
     - [63:32]
     -
     - [63:32]
   * - data
     - [31:0]
     - [31:0]
     - [31:0]

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Request
     - Response
   * - 1
     - ``READ``
     - return the word at ``address``
     - the word, in ``data``
   * - 2
     - ``WRITE``
     - write ``data`` to ``address``
     - acknowledgment, ``data`` is don't care
   * - 3
     - ``GATHER``
     - read the word ``u`` at ``address``, return the word at ``data + 4u``
     - that word, in ``data``
   * - 8
     - ``CONFIG``
     - never sent
     - configuration write, on channel 0 only

A response carries the opcode, tile and tag of its request. A ``CONFIG``
response carries a 12-bit register address in bits [43:32] in place of tile
and tag, and the value in ``data``.

Tags
~~~~

Tags with bit 8 set belong to the spine and are never issued by a tile. The
spine uses exactly one, ``0x100``, for its completion ``WRITE``, with the tile
field 0. A tile uses the tags below, with bit 8 clear. A tile has at most one
request outstanding for each tag in the first three rows.

.. list-table::
   :header-rows: 1

   * - Tag [7:0]
     - Request
   * - ``00 0 l eeee``
     - ``GATHER`` for entry ``e`` of lane ``l``'s gather queue
   * - ``00 1 l eeee``
     - ``READ`` of the edge weight for that entry (addend from the edge weight)
   * - ``01 000 uuu``
     - ``READ`` of the old value for update-buffer entry ``u``
   * - ``10 000000``
     - ``READ`` of the frontier word
   * - ``10 010 sss``
     - ``READ`` of a row offset into offset slot ``s`` (0 to 7)
   * - ``11 000000``
     - ``WRITE`` of a new vertex value (any number outstanding)
   * - ``11 000001``
     - ``WRITE`` of the chunk's changed word

No other tile tag is ever issued. In particular ``0xFF`` and every tag from
``0x40`` to ``0x7F`` with bits [5:3] not zero are never issued, so a response
that carries one of them is always dropped.

An entry's ``GATHER`` and its weight ``READ`` carry different tags, and each
tag is reserved only from the cycle in which the tile sends its own request.
The tile sends the weight ``READ`` after the ``GATHER``. A response with the
weight tag of an entry whose ``GATHER`` has been sent but whose weight
``READ`` has not is therefore dropped and counted like any other stray
response (see Tile ports). The entry keeps waiting and takes its weight from
the response to its own ``READ``. Note that a request waits in its tile's
FIFO in the spine before it reaches the ports, so a tile may have sent a
``READ`` some cycles before it is seen there.

Link credits
------------

Both directions of each channel are credit-based, and each credit is a
one-cycle pulse worth one flit.

* Requests. The cluster holds one credit counter for each channel, which is
  zero after reset. The network returns ``NET_CREDITS`` = 8 initial credits on
  ``mem<c>_req_credit``, then one for each flit that it takes from its input
  buffer. The cluster sends a flit on a channel only with a credit, so it never
  has more than 8 flits unaccounted for on a channel.
* Responses. The cluster returns ``RSP_CREDITS`` = 8 initial credits on
  ``mem<c>_rsp_credit``, one a cycle, then one in each cycle that it takes a
  flit. The network sends a response only with a credit. The cluster never
  refuses a response and never holds one back once the link is up.

The spine may put any request on any channel that has a credit. The requests
of one tile leave the cluster in the order in which the tile sent them, at
most one a cycle. Requests are otherwise unordered with respect to each other,
in the network and in the cluster, and their responses may return on any
channel and in any order. A ``WRITE`` is acknowledged by a response once it
has been performed.

Registers
---------

A ``CONFIG`` response on channel 0 writes one register. A ``CONFIG`` on
channels 1 to 3 is dropped and sets only the flag ``config_channel`` of the
status word, also during a phase. Spine registers have addresses ``0x000`` to
``0x0FF``. Tile registers have addresses ``0x100`` to ``0x1FF``, and a write
to one goes to every tile. Between phases, writes to addresses not listed are
ignored; during a phase they are dropped and flagged like every other
configuration write. Every register is zero after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Bits
     - Function
   * - ``0x000``
     - ``CHUNK_FIRST``
     - 27
     - first chunk of the phase
   * - ``0x001``
     - ``CHUNK_COUNT``
     - 27
     - number of chunks of the phase (0 completes as soon as every tile has been answered)
   * - ``0x002``
     - ``DONE_ADDR``
     - 32
     - address of the completion word
   * - ``0x003``
     - ``START``
     - 
     - a write of any value while idle starts a phase
   * - ``0x100``
     - ``KERNEL``
     - 4
     - [1:0] reduce: 0 add, 1 min, 2 OR; [3:2] addend: 0 none, 1 ``ADDEND``, 2 edge weight
   * - ``0x101``
     - ``ADDEND``
     - 32
     - constant addend (1 for BFS)
   * - ``0x102``
     - ``FRONTIER_BASE``
     - 32
     - frontier bitmap, one word a chunk
   * - ``0x103``
     - ``ROW_BASE``
     - 32
     - row offsets, one word a vertex, plus one
   * - ``0x104``
     - ``COL_BASE``
     - 32
     - neighbor lists, one vertex ID a word
   * - ``0x105``
     - ``WEIGHT_BASE``
     - 32
     - edge weights, one word an edge
   * - ``0x106``
     - ``IN_BASE``
     - 32
     - property array that gathers read; for min and OR also the array written
   * - ``0x107``
     - ``OUT_BASE``
     - 32
     - array written by the add kernel
   * - ``0x108``
     - ``SUM_BASE``
     - 32
     - starting value of an add accumulator
   * - ``0x109``
     - ``CHANGED_BASE``
     - 32
     - changed words, one word a chunk

While a phase runs, every configuration write, ``START`` included, is dropped
and sets the flag ``config_dropped``. A phase runs from the cycle after
``START`` is at the ports to the cycle before its completion ``WRITE`` is at
them (see Completion).

Phases
------

The graph is stored in CSR form. Vertex ``v`` has the neighbor-list entries
``e`` from ``row[v]`` to ``row[v+1] - 1``, where ``row[v]`` is the word at
``ROW_BASE + 4v``. Entry ``e`` holds the vertex ID at ``COL_BASE + 4e`` and,
for SSSP, the weight at ``WEIGHT_BASE + 4e``. The value of vertex ``u`` is the
word at ``IN_BASE + 4u``. A list with ``row[v+1] <= row[v]`` is empty.

A chunk ``k`` is the 32 vertices ``32k`` to ``32k + 31``. Its frontier word at
``FRONTIER_BASE + 4k`` marks the active vertices, bit ``i`` for vertex
``32k + i``. A phase computes a new value for every active vertex of the chunks
``CHUNK_FIRST`` to ``CHUNK_FIRST + CHUNK_COUNT - 1``, counted modulo 2^27:

.. list-table::
   :header-rows: 1

   * - Reduce
     - Start
     - Each neighbor ``u`` of ``v``
     - Result
     - Written
   * - add
     - ``SUM_BASE``
     - ``acc = acc + (value[u] + a)``, modulo 2^32
     - ``acc``
     - always, at ``OUT_BASE + 4v``
   * - min
     - all ones
     - ``acc = min(acc, sat(value[u] + a))``
     - ``min(old, acc)``
     - if it differs from ``old``, at ``IN_BASE + 4v``
   * - OR
     - 0
     - ``acc = acc | value[u]``
     - ``old | acc``
     - if it differs from ``old``, at ``IN_BASE + 4v``

Here ``old`` is the value of ``v`` read at ``IN_BASE + 4v``, ``a`` is the
addend (0, ``ADDEND``, or the weight of the entry), and ``sat`` saturates at
``0xFFFFFFFF``, so the unreached value stays unreached. The OR kernel ignores
the addend. An entry that appears twice in a list counts twice.

The usual kernels are set up as follows.

.. list-table::
   :header-rows: 1

   * - Kernel
     - ``KERNEL``
     - Notes
   * - BFS
     - min, ``ADDEND`` (1)
     - unreached vertices hold ``0xFFFFFFFF``
   * - SSSP
     - min, edge weight
     - one ``GATHER`` and one weight ``READ`` per edge, so at most two edge updates a cycle
   * - connected components
     - min, none
     - labels start as vertex IDs
   * - PageRank
     - add, none
     - the input array holds each vertex's contribution; damping and out-degree scaling are done outside the cluster

The min and OR kernels read and write one array, ``IN_BASE``. The add kernel
must be given separate arrays that do not overlap. When you run min or OR,
a gather can see a neighbor's value from before or after that neighbor's
write-back in the same phase: the order is free. Both results lie between the
start value and the fixed point, and repeated phases reach the same fixed
point, which the reference model computes. An add phase is fully determined.

For each chunk a tile sends exactly these requests, in an order that is free
apart from the dependencies:

.. list-table::
   :header-rows: 1

   * - Request
     - Number per chunk
   * - ``READ`` of the frontier word
     - 1
   * - ``READ`` of row offsets
     - ``A + R``, for ``A`` active vertices in ``R`` runs of consecutive active vertices
   * - ``READ`` of the old value (min and OR)
     - ``A``
   * - ``GATHER``
     - one per neighbor-list entry of each active vertex
   * - ``READ`` of the edge weight (addend from the edge weight)
     - one per neighbor-list entry of each active vertex
   * - ``WRITE`` of a vertex value
     - one per written vertex
   * - ``WRITE`` of the changed word
     - 1

A vertex whose predecessor in the chunk is active reuses that vertex's
``row[v]`` as its own start, so a run of ``L`` consecutive active vertices
reads ``L + 1`` offsets. No offset is reused across chunks.

At the end of each chunk the cluster writes the chunk's changed word at
``CHANGED_BASE + 4k``. For min and OR, bit ``i`` is set when vertex
``32k + i`` was written. For add, it equals the frontier word. You detect
convergence when every changed word of a phase is zero.

Gather lanes
~~~~~~~~~~~~

A tile reduces its gathers in two lanes, each with a gather queue of 16
entries, and the tag of a ``GATHER`` names its lane ``l`` and its entry
``eeee``. An entry is ready once its gathered value has arrived and, with the
edge-weight addend, its weight too. Each lane takes one ready entry a cycle,
the oldest first, which is the entry whose ``GATHER`` the tile sent first. A
vertex is finished when the last of its gathers has been taken.

Completion
~~~~~~~~~~

When every chunk of the phase has been processed, every ``WRITE`` of the
phase acknowledged and every tile's last chunk request answered with
``chunk_none``, the spine sends exactly one ``WRITE`` to ``DONE_ADDR``
with tag ``0x100``. Its data is the completion word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [31:16]
     - ``phase``
     - number of phases started since reset, modulo 2^16, 1 for the first
   * - [15]
     - ``config_dropped``
     - a configuration write arrived during the phase and was dropped
   * - [14]
     - ``config_channel``
     - a ``CONFIG`` arrived on channel 1, 2 or 3
   * - [13]
     - ``spine_tag``
     - a response with tag bit 8 set arrived that the spine was not waiting for
   * - [12:8]
     - 
     - zero
   * - [7:0]
     - ``dropped``
     - responses dropped by the tiles in the window below, summed, saturating at 255

At the ports, with ``S`` the cycle in which ``START`` is at ``mem0_rsp_*`` and
``C`` the cycle in which the completion ``WRITE`` is at ``mem<c>_req_*``:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event at the ports
     - Outcome
   * - Configuration write or ``START`` in ``S+1`` to ``C-1``
     - Dropped, ``config_dropped`` in the word sent at ``C``
   * - Configuration write or ``START`` in ``C`` or later
     - Taken
   * - ``CONFIG`` on channel 1, 2 or 3, or a response with a spine tag that is not awaited, up to ``C-1``
     - Flag in the word sent at ``C``
   * - The same in ``C`` or later
     - Flag in the next word
   * - Response that a tile drops, in ``S`` to ``C-7``
     - Counted in ``dropped`` of the word sent at ``C``
   * - Response that a tile drops, from ``C-6`` until the next ``START``
     - Counted in no word

The acknowledgment of the completion ``WRITE`` is tracked apart: a new phase
may start from ``C`` and run before it arrives, but the new phase's completion
``WRITE`` is held back until it has arrived.

Resets
------

Each clock must run while its reset is asserted. Both edges of each reset
pass through a two-flop synchronizer on its own clock, so the cluster reacts
to a reset a few cycles after the port changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves running
   * - ``rst_n``
     - 8 ``clk`` cycles
     - spine, tiles, credit counters, registers, phase state
     - pass-through pipeline
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the two valid stages of the pass-through pipeline
     - the whole core

The minimum length of ``rst_n`` covers the synchronizer with one cycle of
metastability, the spine's reset register and the tile's reset register, and
one cycle in which every register is cleared. That of ``ring_rst_n`` covers its
synchronizer and one clearing cycle. The data stages of the pass-through have
no reset.

Core reset and the link
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is also the link reset of the four channels. The network holds its
own ends of these links in reset with it and drops the flits that were on the
links. Flits that the cluster sends in the first three cycles after ``rst_n``
falls are dropped in this way. From the fourth cycle on, ``mem<c>_req_valid``
and ``mem<c>_rsp_credit`` stay low until the link is up again.

Before it returns the first request credit after a reset, the network must
drain or discard every earlier transaction of the cluster, ``WRITE`` requests
included, so that no response, acknowledgment or write from before the reset
can reach the cluster or memory afterwards. The tag check in the tiles does not
protect against a stale response whose tag has been issued again. The drain
covers the spine's own completion ``WRITE`` and its acknowledgment too, because
the spine cannot tell an old tag ``0x100`` from a new one.

Phase numbers start again from 1 after a core reset, so a completion word
written by an interrupted phase while the network drains can look like the
first completion of the new run. After a core reset you must therefore give
``DONE_ADDR`` a new address, or clear the word at the old one once the link is
up, before the first ``START``.

The network's end of each link leaves reset within 4 cycles of the rising
edge of ``rst_n``, before or after it. Each end, the cluster's and the
network's, waits 16 cycles after its own release before it returns its first
initial credit, and returns them one a cycle. The cluster leaves reset 3 or 4
cycles after the rising edge of ``rst_n``, so its first response credit
appears 19 to 21 cycles after that edge. An initial credit can then never
arrive at an end that is still in reset. While the cluster is in reset it
ignores ``mem<c>_rsp_valid`` and ``mem<c>_req_credit``.

Ring reset
~~~~~~~~~~

Through its synchronizer the ring reset acts at the ``ring_clk`` edges from
the third after ``ring_rst_n`` falls to the second after it rises.
``pt_out_valid`` is low from the third ``ring_clk`` edge after ``ring_rst_n``
falls. A flit presented with ``pt_in_valid`` at the fourth ``ring_clk`` edge
after ``ring_rst_n`` rises, or later, is passed through. Flits presented at
earlier edges, during the reset or at the first three edges after the rise,
may be dropped, so the ring must hold ``pt_in_valid`` low until then.

A ring reset alone leaves the core running, and a core reset alone leaves the
pass-through running. With both asserted together, each part follows its own
rule.

Pass-through
------------

A flit with ``pt_in_valid`` high at a ``ring_clk`` edge appears on
``pt_out_valid`` and ``pt_out_data`` after exactly two ``ring_clk`` edges, one
flit a cycle, with no flow control.

The two data stages are clock-gated by their valid bits. The first loads
``pt_in_data`` at each edge at which ``pt_in_valid`` is high. The second loads
the first stage's data at the next edge, when the first stage holds a flit. At
every edge at which the ring reset acts, both stages load whatever the valid,
so that the reset reaches every flop. Neither loads at any other edge.

Out of reset, ``pt_out_data`` therefore holds the data of the last flit while
``pt_out_valid`` is low, and the bus does not toggle between flits. At the
first edge at which a ring reset acts, ``pt_out_data`` takes what the first
stage held, which is the data of the last flit presented before that edge.
From the next edge until the reset stops acting, it shows ``pt_in_data`` of two
edges before, flit or not. After power-up it is unknown until a flit or a ring
reset has passed both stages.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 1.0 ns and 0.8 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns on both clocks
   * - ``capture``
     - 1
     - 0
     - 1.0 ns and 0.8 ns

In test mode each reset port drives its domain directly, in place of its
synchronizer, so the tester controls reset. A reset then acts at every edge
of its clock at which the port is low, two edges earlier than through the
synchronizer at both ends of the pulse. The minimum lengths of Resets still
apply. For ``ring_rst_n`` this means:

* ``pt_out_valid`` is low from the first ``ring_clk`` edge after ``ring_rst_n``
  falls, so flits in flight are dropped at once.
* A flit is passed through when ``ring_rst_n`` is high at the edge that takes
  it and at the next edge.
* Both data stages load at every edge at which ``ring_rst_n`` is low.

For ``rst_n`` it means:

* ``mem<c>_req_valid`` and ``mem<c>_rsp_credit`` are low from the second cycle
  after ``rst_n`` falls, counted as in Core reset and the link.
* The cluster leaves reset at the first ``clk`` edge after ``rst_n`` rises, so
  its first response credit appears 17 cycles after that edge.

Every chain holds flops of one clock domain and at most 400 flops. Chain
``16t + k`` is chain ``k`` of tile ``t`` (0 to 127), chains 128 to 139 are the
spine's ``clk`` chains, and 140 and 141 its ``ring_clk`` chains. The order and
inversion of each chain are written by the flow with the layout.

Throughput
----------

The cluster sustains four edge updates a cycle when gathers keep pace: four
``GATHER`` responses a cycle over the four channels, every one of which
becomes one reduction. A tile issues at most one request a cycle. At the
tile port a gather response reaches the update buffer within 6 cycles when
nothing contends. Per active vertex the cluster also spends a row-offset
read, a write-back and its acknowledgment, and for min and OR an old-value
read, so the whole-run rate for degree ``d`` is about ``4d / (d + 3)``. This
is an estimate, which the design is not held to.

The sustained workload measures the figure ``edge_updates_per_kcycle``: the
``GATHER`` responses delivered at the cluster ports per 1,000 cycles, over a
window in which every tile streams a long neighbor list. The specification
asks for at least 4,000, with a 24-cycle round trip at the tile ports. That
is a response 20 cycles after its request at the cluster ports, because the
spine adds 3 cycles to a request and 1 to a response when nothing contends.

A tile that streams a long neighbor list alone, with every channel free and
a kernel that reads no edge weights, sends a ``GATHER`` in every cycle and
takes a ``GATHER`` response in every cycle once the first responses return. Its 32 gather-queue entries cover a 24-cycle round trip at
that rate. The figure ``lone_tile_gathers_per_kcycle`` is measured with one
active vertex in the whole cluster, whose list holds at least 400 entries,
under the add kernel with no edge weights (PageRank), at a 24-cycle round
trip. Its window runs from the tile's first ``GATHER`` response to its last
``GATHER`` request, where both streams overlap. The figure is the lower of
the tile's ``GATHER`` requests and ``GATHER`` responses in the window, per
1,000 cycles of the window, and must be 1,000. The request
credit loop that allows this rate is given under Tile ports.

Tile ports
----------

The tile is placed eight times. Every port is registered inside the tile, with
only wire to the spine, which registers its end too. All ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronized core reset from the spine, registered once more in the tile
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - scan enable and the tile's 16 chains
   * - ``req_valid``, ``req_flit[76:0]``
     - out
     - request, sent only with a credit
   * - ``req_credit``
     - in
     - one credit, for one free place in the tile's request FIFO in the spine
   * - ``rsp<c>_valid``, ``rsp<c>_flit[47:0]``
     - in
     - response of channel ``c`` addressed to this tile (0 to 3)
   * - ``chunk_req``
     - out
     - one-cycle request for a chunk
   * - ``chunk_valid``, ``chunk_index[26:0]``
     - in
     - one-cycle grant of a chunk
   * - ``chunk_none``
     - in
     - one-cycle answer that no chunk is left in this phase
   * - ``chunk_done``
     - out
     - one-cycle pulse once every ``WRITE`` of the chunk is acknowledged
   * - ``cfg_valid``, ``cfg_addr[7:0]``, ``cfg_data[31:0]``
     - in
     - tile-register write (address ``0x100 + cfg_addr``); ``cfg_addr`` ``0xFF`` is the start of a phase
   * - ``drop_count[7:0]``
     - out
     - responses dropped since the last start, saturating at 255

A tile's ``req_flit`` holds the last request sent while ``req_valid`` is
low, and its value then has no meaning. The spine's request FIFO loads the
flit only with ``req_valid``.

The tile's request credit counter is zero after reset. The spine returns
``SPINE_FIFO_DEPTH`` (6) initial credits one a cycle, starting 2 cycles after
its own release. The tile leaves reset two cycles after the spine, through the
spine's reset register for that tile and its own, and the credit passes two
registers on its way, so the tile counts every one. A tile therefore holds at
most 6 credits, one for each place of its FIFO in the spine.

When no other request of any tile waits in the spine and a channel holds a
credit, ``req_credit`` is high exactly 3 cycles after the cycle in which
``req_valid`` is high: the FIFO takes the request and counts it as waiting at
the first edge, the allocator grants it at the second, and the credit
register loads at the third. The tile can send a new request 3 cycles after
the cycle in which the credit is high (its credit register, its credit
counter, and its request register). The loop is therefore 6 cycles, the same
as the number of credits, so a tile that streams alone sends a request in
every cycle. When requests of several tiles wait or the channels lack
credits, a request waits in the FIFO and its credit returns later.

Each ``rsp<c>_flit`` comes from a register in the spine, shared by all tiles.
It loads the flit of channel ``c`` at each edge at which ``mem<c>_rsp_valid``
is high, and at every edge at which the spine's reset acts, so that the reset
reaches every flop. It holds at every other edge, so the buses do not toggle
between responses. The register's clock gate opens at exactly the edges at
which it loads. A tile reads ``rsp<c>_flit`` only with its ``rsp<c>_valid``.

At the start of a phase the tile clears ``drop_count`` and pulses
``chunk_req``. After each grant it processes the chunk, pulses ``chunk_done``
and asks again. After ``chunk_none`` it waits for the next start. The
dispenser answers each request exactly once, grants at most one chunk a cycle
and grants each chunk of the phase exactly once, rotating over the tiles.

The tile computes the addresses of a granted chunk once, in registers that
hold the addresses of its frontier word and its changed word, the first of
its row offsets and old values, and the base of its value writes. They load
at the edge at which the tile takes the grant, which is the edge after the
one at which ``chunk_valid`` is high, and at every edge at which the tile's
own reset register holds reset. Their clock gate opens at exactly these
edges, so the registers hold for the whole chunk. Neither these registers nor
the response flit registers above can be seen at a port of the cluster.

The tile accepts a response only for a tag that it has reserved: a request
with that tag is outstanding. For the two ``WRITE`` tags, which are shared by
several requests, this means that the tile's count of ``WRITE`` requests with
that tag still unacknowledged is above zero. It drops any other response and counts it in
``drop_count``. The spine never passes a ``CONFIG`` or a spine tag to a tile.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several tiles' requests wait in one cycle
     - Up to four are sent, one to each channel with a credit; the order among tiles is free, and rotating priority bounds every wait
   * - Both lanes carry the same vertex in one cycle
     - Both values are reduced into that vertex; the result is as if in either order
   * - Back-to-back updates to one vertex
     - Each is reduced in turn, with no stall and no lost update
   * - Old value arrives after every gather of its vertex
     - The vertex is written back only once the old value is present
   * - Several finished vertices of one tile wait for write-back
     - Written one a cycle, in an order that is free
   * - A gather reads a value that another tile writes in the same min or OR phase
     - Either value may be read (order free); see Phases
   * - Add kernel with overlapping ``IN_BASE`` and ``OUT_BASE``
     - Not allowed; results undefined
   * - Responses on several channels for one tile in one cycle
     - All are taken in that cycle
   * - Configuration write during a phase
     - Dropped, ``config_dropped`` set
   * - ``START`` during a phase
     - Dropped, ``config_dropped`` set, the running phase unchanged
   * - ``START`` from the cycle in which the completion ``WRITE`` is at the ports, before its acknowledgment
     - Taken; the new completion waits for the old acknowledgment
   * - ``CONFIG`` on channel 1, 2 or 3
     - Dropped, ``config_channel`` set
   * - Response with a tile tag that is not reserved
     - Dropped by the tile and counted
   * - Response with a spine tag other than an awaited ``0x100``
     - Dropped, ``spine_tag`` set
   * - ``rst_n`` during a phase
     - The phase is lost; see Core reset and the link
