Protocol models
===============

Two Murphi models check the rules that the cluster's RTL must keep where
requests meet. The link model (``formal/link.m``) covers the tiles, the spine,
the memory network and the controller as exchanged messages, with core resets
in any state. The update-buffer model (``formal/update_buffer.m``) follows the
two lanes and the update buffer of one tile, one clock edge at a time. Both
are explicit-state models at the smallest size at which requests collide.
Every rule that a model depends on is a constant at the top of the model,
and for each one a variant with the rule removed must fail, which shows that
the checks can see the fault the rule prevents.

Running the models
------------------

Run ``make model``. It needs the Debian package ``rumur`` and stops with a
message if it is missing. The target generates and compiles each verifier
with two threads and runs the two full checks and the thirteen variants in
about four minutes. It prints one line per run as it goes, for example::

   model: link: pass, 1543384 states, 118 s
   model: link_credit_wait_1: counterexample as expected, initial response credit lost in the network reset (109 states, 0 s)

A full check passes when the verifier finds no error. A variant passes when it
fails with the message expected for it. A run that takes longer than five
minutes is stopped and fails. Everything is written to ``build/formal/``,
where the log of each run is named after the run and holds the trace of its
counterexample. The target is not part of CI, because the project's requirements keep
the models outside it and its four minutes would take CI close to its
20-minute aim.

Link protocol model
-------------------

Each tile asks for a chunk with ``chunk_req``, issues two ``GATHER`` requests
and then one ``WRITE`` for it, and pulses ``chunk_done`` once the ``WRITE`` is
acknowledged. A tile sends a request only with a tile credit and takes its
lowest free tag. The spine holds a one-entry request FIFO per tile and sends a head
on any channel that has a request credit. It routes responses by their tile
field, keeps the acknowledgment of its own tag, decodes ``CHUNK_COUNT`` and
``START`` from channel 0, runs the dispenser and sends the completion
``WRITE`` on channel 0. The network holds its transactions as an unordered
pool. It performs requests in any order and delivers each response on any
channel with a response credit. The controller writes ``CHUNK_COUNT`` (0, 1
or 2) and ``START``, waits until the completion word appears at its
``DONE_ADDR`` and then starts the next phase, two phases in all. Once in a run
it writes ``CHUNK_COUNT`` while it waits, and once it sends a ``CONFIG`` on
channel 1.

A core reset can happen in any state. It clears the cluster and the credit
counters, drops the flits on the links and leaves the network's earlier
transactions in place, which the network must drain or discard before it
returns its first request credit. The two ends leave reset up to
``MAX_SKEW`` cycles apart in either order, and the tiles leave it one cycle
after the spine. Clock cycles are counted only while the ends leave reset and
return their initial credits. Everywhere else a step of the model is one
event, and events occur in any order.

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - Cluster
     - Model
   * - Tiles
     - 8
     - 2
   * - Channels
     - 4
     - 2
   * - Tags per tile
     - see the tag table of the interface specification
     - 2
   * - ``NET_CREDITS``, ``RSP_CREDITS``
     - 8, 8
     - 2, 2
   * - ``SPINE_FIFO_DEPTH``
     - 6
     - 1
   * - Requests per chunk
     - hundreds
     - 2 ``GATHER``, 1 ``WRITE``
   * - Chunks per phase
     - ``CHUNK_COUNT``
     - 0 to 2
   * - Phases per run
     - any
     - 2
   * - Core resets per run
     - any
     - 1
   * - Skew between the link ends
     - up to 8 cycles
     - ``MAX_SKEW`` = 2
   * - ``CREDIT_WAIT``, tile credit wait
     - 16, 2
     - 3, 2

The model treats any message that its receiver does not expect as an error:
a response that a tile would drop and count, a spine-tag response that the
spine is not waiting for, and ``chunk_done`` outside a phase. It checks the
following.

.. list-table:: Checks
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Ownership
     - Each reserved tile tag has exactly one request or response outstanding, and a free tag has none. A response reaches a tile only for a tag reserved for its opcode, and a spine-tag response never reaches a tile. Each credit counter, with the flits in flight and the initial credits not yet returned, stays within ``NET_CREDITS``, ``RSP_CREDITS`` or ``SPINE_FIFO_DEPTH``. No flit is sent without a credit or to an end in reset, and no initial credit arrives at an end in reset.
   * - Data
     - The completion ``WRITE`` leaves only after every ``chunk_done`` and every ``WRITE`` acknowledgment of its phase, and the controller receives exactly one completion word for each ``START``. No response from before a reset reaches a tile or the spine. No ``WRITE`` from before a reset is performed after a new request has been sent. The controller takes only the completion word of its own ``START``.
   * - Order
     - A configuration write that the controller sends after it has seen the completion word is never dropped, and ``START`` is never dropped. A write that arrives while the phase runs is dropped.
   * - Deadlock
     - The verifier fails on a state with no enabled rule other than the end of the run. The liveness property requires that the controller can finish both phases from every state reached after the last reset.

A reset at power-up returns the model to its power-up state, so every trace
also occurs after the last reset, where no further reset can end a hang. The
liveness property is therefore judged there.

The model leaves out the following.

* Tiles 2 to 7, channels 2 and 3, and the fields, addresses and data of the
  flits.
* ``READ`` requests, row offsets, the frontier word and the changed word. A
  ``GATHER`` stands for every read of a tile.
* The status flags and drop counts of the completion word, the tile registers
  and the configuration bus. The drops themselves are modelled.
* A second core reset in one run. With two resets and without the liveness
  property the check found no error in 4,206,424 states (190 s), but with
  the liveness property it did not finish within five minutes.
* The ring clock and the pass-through pipeline.
* The rotating priorities of the allocator and the dispenser. Every order is
  allowed in their place.
* The allocator's count of waiting requests and the cycles of the request
  credit loop. The FIFO's valid flag stands for both the entry and the count,
  and the tile's credit returns in the step that sends its request on.
* A controller that writes ``START`` while it waits.
* The first cycles after ``rst_n`` falls, in which flits are still dropped.
  The model asserts a reset in one step.

The interface specification gives every vertex ``WRITE`` of a tile the same
tag and counts them. With one ``WRITE`` per chunk in the model, that tag and
a tag of its own behave alike.

Update-buffer pipeline model
----------------------------

The access unit allocates a free entry for a vertex and, for the min kernel,
sends the old-value ``READ`` with the entry as its tag. It then issues the
vertex's gathers one a cycle, alternating lanes, and sets last-issued with
the last one. Gather and old-value responses arrive between clock edges, in
any order and after any delay. At each edge every stage works on the
registers as they were before the edge:

#. Select takes the oldest ready gather of each lane and, for the min
   kernel, adds ``ADDEND`` with saturation.
#. Lookup matches the vertex against every entry.
#. Pre-reduce merges two lanes that carry one entry into lane 0 and fetches
   the operand from the entry's accumulator.
#. Accumulate reduces the value with the operand, or with the result for the
   same entry from the previous cycle in either lane. It writes the entry and
   lowers its count of outstanding gathers.
#. Write-back frees one entry a cycle whose count is zero, whose last gather
   has been issued and whose old value is present. The add kernel always
   writes, and the min kernel writes only a changed value.

A ``WRITE`` uses the tile's request port, and the access unit waits in that
cycle. Nothing else stalls. The model runs the min kernel with ``ADDEND`` = 1
(BFS) and the add kernel with ``SUM_BASE`` = 1, modulo 4.

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - Tile
     - Model
   * - Lanes
     - 2
     - 2
   * - ``GATHER_DEPTH``
     - 12
     - 1
   * - ``UPDATE_ENTRIES``
     - 8
     - 2
   * - Values
     - 32 bits
     - 2 bits
   * - Vertices
     - 32 per chunk
     - 2 IDs, 3 visits
   * - Degree
     - any
     - 0 to 2
   * - Kernels
     - add, min, OR
     - add, min

.. list-table:: Checks
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Data
     - At write-back the updates merged into the entry equal the vertex's gathers, so none is lost or counted twice. The written value equals the reduce of the old value and every gathered value after its addend, computed as the responses arrive.
   * - Ownership
     - No vertex is held by two entries. Every update finds the entry of its own visit of the vertex. The count equals the gathers issued less those merged. An old-value ``READ`` is outstanding only for a live entry that still waits for it, and its response lands only in that entry.
   * - Deadlock
     - The verifier fails on a state in which every enabled rule leaves the state unchanged. The liveness property requires that every visit can be written back from every state. Once they are, the model starts the next chunk.

The model leaves out the following.

* A second gather-queue entry per lane, so the order within a lane is not
  exercised. With two entries the check explored 17.7 million states in about
  three minutes, and its liveness pass did not finish within five.
* The OR kernel, which is idempotent like min and goes through the same
  stages.
* Edge weights as addends. One constant addend stands for them.
* The port register and the queue write, which the model merges into the
  arrival of a response.
* The access unit's own waits for row offsets and the frontier. Responses
  that arrive at any time already give every relative timing.
* The acknowledgment of the write-back, ``chunk_done`` and the changed word.

Decisions
---------

The rules leave the points below open. The models were built with these
choices, and the specification can adopt them as they stand.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - ID
     - Decision
     - Reason
   * - L1
     - After a core reset the controller writes a ``DONE_ADDR`` different from that of the interrupted phase, and reads completion words only there.
     - The phase number restarts at 1 after a reset, and the network may perform the interrupted phase's completion ``WRITE`` while it drains, which then looks like the first new phase (variant ``NEW_DONE_ADDR``).
   * - L2
     - The controller writes configuration and ``START`` only after it has read the completion word of the previous phase, or after a core reset.
     - With the phase ending in the cycle before the completion ``WRITE`` is at the ports, such writes are then never dropped.
   * - L3
     - The spine returns the tiles' initial credits at least one cycle after its own release. The specification's two cycles keep one to spare.
     - The tile leaves reset one cycle after the spine (variant ``TILE_CREDIT_WAIT`` = 0).
   * - L4
     - ``CREDIT_WAIT`` of at least ``MAX_SKEW`` is enough when a credit is counted in the cycle it is driven. The specification's ``CREDIT_WAIT`` greater than the skew keeps one cycle for a registered credit path.
     - The model passes with ``CREDIT_WAIT`` = ``MAX_SKEW`` and loses a credit below it (variant ``CREDIT_WAIT`` = 1).
   * - L5
     - A tile that gets ``chunk_none`` waits for the next ``START``, which reaches every waiting tile.
     - A tile that asked again in the same phase would only get ``chunk_none`` again.
   * - L6
     - The network's drain after a core reset covers the spine's completion ``WRITE`` and its acknowledgment as well as the tiles' transactions.
     - The spine cannot tell an old acknowledgment of tag ``0x100`` from a new one, and an old one would release the next completion too early (variant ``DRAIN_BEFORE_CREDIT``).
   * - U1
     - Pre-reduce fetches the operand from the entry. Accumulate replaces it with the previous cycle's result for the same entry from either lane.
     - A forward from the same lane only loses an update when the two lanes take turns on one vertex (variant ``FORWARD_BOTH_LANES``).
   * - U2
     - The count of outstanding gathers falls in the accumulate stage, in the edge that writes the accumulator, and write-back is judged on the registered count in the next cycle.
     - A count that falls when the lane takes the gather reaches zero while the update is still in the pipeline (variant ``COUNT_AT_ACCUMULATE``).
   * - U3
     - A min or OR entry waits for its old value even when its result cannot change, as for an empty neighbor list.
     - The old-value ``READ`` carries the entry as its tag, so an entry freed early would take the late response of its previous vertex (variant ``WAIT_FOR_OLD``).
   * - U4
     - Write-back takes one entry a cycle, the lowest first. A min entry whose value is unchanged is freed without a ``WRITE`` and leaves the request port to the access unit.
     - One request port, with write-backs first.
   * - U5
     - Lanes alternate strictly, and the access unit stalls while the next lane's queue is full.
     - The model needs one order, and skipping a full lane is not stated.
   * - U6
     - The access unit never allocates a vertex that an entry still holds.
     - The vertices of a chunk are distinct and the next chunk starts after ``chunk_done``, and the lookup relies on one match.
   * - U7
     - When both lanes carry one entry, the merged value continues in lane 0 and counts as two gathers.
     - The count then falls by two in one edge.

Counterexamples
---------------

Each variant removes one rule, or sets one constant below its limit, and
must fail. The table gives the first failure that the verifier reports and a
short account of its trace.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Variant
     - Failure
     - Trace
   * - ``CREDIT_WAIT`` = 1
     - initial response credit lost in the network reset
     - The network end leaves reset two cycles after the cluster, whose first response credit arrives while the network end is still in reset.
   * - ``TILE_CREDIT_WAIT`` = 0
     - initial tile credit lost in the tile reset
     - At power-up the spine returns a tile credit in the cycle in which the tile is still in reset.
   * - ``ZERO_CREDIT_START`` false
     - response flit while the cluster is in reset
     - With counters loaded full at reset, the network sends the controller's ``CHUNK_COUNT`` while the cluster, released one cycle later, is still in reset.
   * - ``DRAIN_BEFORE_CREDIT`` false
     - response from before the reset reached the spine
     - A zero-chunk phase sends its completion ``WRITE``, a core reset follows, and the network performs the ``WRITE`` and delivers its acknowledgment after the reset.
   * - ``PHASE_ENDS_AT_SEND`` false
     - configuration after completion dropped
     - The controller sees the completion word and writes ``CHUNK_COUNT``, which arrives before the acknowledgment of the completion ``WRITE``, while the phase still runs.
   * - ``SPINE_KEEPS_OWN_TAGS`` false
     - spine-tag response given to a tile
     - The acknowledgment of the completion ``WRITE`` is routed by its tile field to tile 0.
   * - ``DONE_AFTER_ACK`` false
     - completion before every WRITE was acknowledged
     - Tile 0 pulses ``chunk_done`` as it issues its ``WRITE``, and the completion ``WRITE`` leaves before that ``WRITE`` is acknowledged.
   * - ``NEW_DONE_ADDR`` false
     - completion word from before the reset taken as current
     - A core reset follows the completion ``WRITE`` of phase 1. The controller starts phase 1 again, and the network drains the old ``WRITE`` by performing it.
   * - ``PRE_REDUCE`` false
     - written value is not the reduce of the old value and every gather
     - With the add kernel, both gathers of one vertex arrive in one cycle, both lanes accumulate into the entry in one edge and one value is lost.
   * - ``FORWARD_BOTH_LANES`` false
     - written value is not the reduce of the old value and every gather
     - With the add kernel, lane 0 and then lane 1 carry one vertex in consecutive cycles, and lane 1 reduces with the operand fetched before lane 0's result.
   * - ``COUNT_AT_ACCUMULATE`` false
     - update lost or counted twice
     - The count of a vertex with one gather reaches zero as the lane takes the gather, and the entry is written back before the update reaches the accumulator.
   * - ``WAIT_FOR_OLD`` false
     - invariant "an entry waits for its own old value" failed
     - With the min kernel, a vertex with an empty neighbor list is freed while its old-value ``READ`` is outstanding. Its response then lands in a free or reused entry.
   * - ``SATURATE`` false
     - written value is not the reduce of the old value and every gather
     - With the min kernel, the unreached value 3 plus the addend 1 wraps to 0.

Each counterexample is also a case for the cluster testbench, run at full
size with the testbench's memory-network model.

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - Case
     - Variant
     - Stimulus
     - Expected outcome
   * - ``link_skew_credits``
     - ``CREDIT_WAIT``
     - Release ``rst_n`` with the network model's link ends leaving reset 4 cycles before the cluster, and in a second run 4 cycles after it. Hold back every credit return after the initial ones.
     - The network model receives exactly 8 initial response credits on each channel, none while its end is in reset. The cluster sends exactly 8 flits on each channel.
   * - ``tile_initial_credits``
     - ``TILE_CREDIT_WAIT``
     - Release ``rst_n`` and let every tile issue as fast as it can.
     - Each tile receives exactly ``SPINE_FIFO_DEPTH`` credits, all after its own reset release, and never has more requests in the spine than that.
   * - ``reset_no_early_flit``
     - ``ZERO_CREDIT_START``
     - Assert ``rst_n`` in mid-traffic while tiles have requests waiting, then release it with the network model's ends leaving reset 4 cycles after the cluster.
     - No ``mem<c>_req_valid`` before the first request credit after the release, and no ``mem<c>_rsp_credit`` in the first 16 cycles after the cluster's release.
   * - ``reset_after_done_write``
     - ``DRAIN_BEFORE_CREDIT``, ``NEW_DONE_ADDR``
     - Assert ``rst_n`` in the cycle after the completion ``WRITE`` of a zero-chunk phase leaves, with the network model performing it during its drain. Start the phase again with a new ``DONE_ADDR``.
     - The old acknowledgment never reaches the cluster and ``spine_tag`` stays clear. The old address holds the old word, and the new address receives exactly one completion word, after the new phase.
   * - ``start_before_done_ack``
     - ``PHASE_ENDS_AT_SEND``
     - Hold back the acknowledgment of the completion ``WRITE`` by 100 cycles, and write ``CHUNK_COUNT`` and ``START`` for the next phase as soon as the completion word is written.
     - Both writes are taken and ``config_dropped`` stays clear. The second completion ``WRITE`` leaves only after the first acknowledgment.
   * - ``done_ack_to_spine``
     - ``SPINE_KEEPS_OWN_TAGS``
     - Run two one-chunk phases back to back, and hold back the first completion acknowledgment until tile 0 has a ``GATHER`` outstanding with tag ``0x000`` in the second phase.
     - The ``0x100`` acknowledgments never appear at a tile port, and every ``drop_count`` stays at 0.
   * - ``slow_write_ack``
     - ``DONE_AFTER_ACK``
     - Delay the acknowledgment of the last ``WRITE`` of a one-chunk phase by 100 cycles.
     - The completion ``WRITE`` leaves after that acknowledgment, not before.
   * - ``lanes_same_vertex``
     - ``PRE_REDUCE``
     - Add kernel, one vertex with two neighbors whose ``GATHER`` responses arrive in one cycle on two channels.
     - The vertex is written with ``SUM_BASE`` plus both values.
   * - ``lanes_alternate``
     - ``FORWARD_BOTH_LANES``
     - Add kernel, one vertex with many neighbors whose responses arrive one a cycle, so that the lanes take turns.
     - The vertex is written with ``SUM_BASE`` plus every value.
   * - ``last_gather_late``
     - ``COUNT_AT_ACCUMULATE``
     - Add kernel, a vertex with one neighbor whose ``GATHER`` response arrives last, after every other response of the chunk.
     - The written value includes that gather, and the vertex is written once.
   * - ``late_old_value_empty_list``
     - ``WAIT_FOR_OLD``
     - Min kernel, a vertex with an empty neighbor list whose old-value ``READ`` response is held back for 200 cycles while the other vertices of the chunk are processed.
     - The entry stays taken until the response arrives, no vertex takes another's old value, the empty-list vertex is not written, and every other result matches the reference model.
   * - ``bfs_unreached_neighbor``
     - ``SATURATE``
     - BFS with ``ADDEND`` = 1 and a neighbor whose value is ``0xFFFFFFFF``.
     - The gather contributes ``0xFFFFFFFF``, and an unreached vertex stays unreached.

Results
-------

The figures below are from ``make model`` with two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``link``
     - 1,543,384
     - 118 s
     - no error
   * - ``update_buffer``
     - 1,773,107
     - 45 s
     - no error
   * - 13 variants
     - 9 to about 90,000
     - 2 s or less each
     - each fails as expected

The verifier searches with two threads, so a variant can stop after a
different number of states from one run to the next, and now and then with
another trace of the same fault.

The boundaries of L3 and L4 were run once by hand with the same options. The
link model finds no error with ``CREDIT_WAIT`` = ``MAX_SKEW`` = 2 (1,423,884
states, 111 s) or with the tile credit wait at 1 (1,543,384 states, 127 s).
The models check the rules, not the RTL, so the RTL and the testbench must be
held to the decisions above on their own.

Request-loop ECO of release 1.1
-------------------------------

Release 1.1 counts a request as waiting in the allocator from the tile's
registered ``req_valid`` (port ``tile_request``) instead of the FIFO's
captured flag, one edge earlier. The FIFO entry and the count are then loaded
at the same edge, and the request credit loop is 6 cycles against 6 places.

The link model has no waiting count and no time in the credit loop, so the
ECO does not reach it. The rules that the change could touch are the ones
around the FIFO. The rules "tile issues GATHER" and "tile issues WRITE" fill
it under a tile credit, and "spine sends a tile request" takes the head, empties
the FIFO and returns the credit in one step. The checks that read them are
the invariants "tile credits within SPINE_FIFO_DEPTH" and "one outstanding
request for each reserved tag" and the assertion "tile request without FIFO
space". None of them changes, for these reasons:

* The model lets the spine send a request in any step after the tile has
  written it, which is what release 1.1 does. Release 1.0's count lagged the
  entry by a cycle, which only delayed the grant, and the model never relied
  on that delay.
* The length of the loop sets the rate of a lone tile, and the model checks
  no rate. Outside the reset start-up a step is an event without duration.
* The FIFO and the count both reset with the spine's core reset, and the ECO
  changes neither the FIFO's initial credits nor their wait. The initial tile
  credits of the rule "clock tick" and ``TILE_CREDIT_WAIT`` stay as they were.

A count that ran ahead of the FIFO would grant a place that holds no request.
That lies below the model's steps and is left to the RTL, whose FIFO asserts
that every pop finds an entry.

The model files were therefore kept as they were, and ``make model`` was run
again on release 1.1 with every variant. Both full checks passed with the
state counts given under Results (1,543,384 and 1,773,107), and each of the
thirteen variants failed with its expected message. The run record "Protocol
models on release 1.1" gives every line of the run.
