Design review
=============

The plan was read against the requirements in three passes: ordinary
operation, limits and errors and mode changes, and the budgets. A second
reading added the cases N1 to N6, and the power virus showed N7. The ECO of
release 1.1, which fixes N7, was read in the same way against the plan and
the specification alone, which gave E1 to E7. Each row gives the failing case that was
worked through the plan, its severity, the fix now in the plan or the
interface specification, and the testbench run or flow run that covers it.
Runs are the testbench runs named by their ``+test`` plusarg. Rows M5, M19
and M99 are the tile's mutants that sign-off's draw still leaves alive in
release 1.1. Each is argued to be equivalent, and the invariant that its
argument rests on is kept as a white-box check of ``make sim``. Row M28 is
the survivor of the draw of the cluster after the ECO that a new test now
catches. The 1.1 GHz speed grade of release 1.3 was read once against the
requirements, the specification's limits and release 1.2, for faults
against the budgets, limits, mode changes and checks, which gave S1 to S5.
The job of release 1.4 (leakage recovery on the spine and the bench clock
at 909 ps) was read once against the requirements, the locked limits and
release 1.3, for faults in its goals, checks, lock and fallback, which gave
L1 to L5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Connected components with edges 0-5 and 5-1: vertex 1 reads label 5 before 5 changes, and a frontier of changed vertices never revisits 1. No entry field held the old value.
     - serious
     - The frontier is the active mask chosen by the controller. Min and OR start from the old value (kept in the entry) and update in place, and each chunk writes a changed word.
     - ``directed`` (three-vertex cases run to convergence against the reference model)
   * - R2
     - PageRank on the cycle 0-1 doubled every phase, because the own value was added into the sum.
     - serious
     - The add kernel starts from ``SUM_BASE``, reads and writes separate arrays, and leaves damping and out-degree scaling outside.
     - ``directed`` (two-vertex cycle and a small random graph over ten phases)
   * - R3
     - BFS with the unreached value all ones: ``INF + 1`` wrapped to 0, so the neighbors of unreached vertices got level 0.
     - serious
     - Unsigned min with a saturating add of the addend, ahead of the one-cycle loop.
     - ``directed`` (adjacent unreached vertices, a disconnected component), assertion in the update buffer
   * - R4
     - Four edge updates a cycle cannot be reached on a whole run: each vertex also costs offsets, an old value, a write-back and its acknowledgment, so the rate is 4d/(d + c).
     - serious
     - Offsets reused and prefetched, unchanged min values not written back. The figure is taken over a steady-state window of long lists, with the whole-run average beside it. SSSP's limit of two is specified.
     - ``workload`` (both figures)
   * - R5
     - The acknowledgment of the spine's completion ``WRITE`` was broadcast to tile 0, whose write counter underflowed and never went idle.
     - serious
     - Tags with bit 8 set stay in the spine; tiles drop and count unexpected tags.
     - ``directed`` (two phases back to back, random response order), dropped count checked in every completion word
   * - R6
     - A one-chunk phase completed before it ran, and a level chunk request could win four chunks.
     - serious
     - One-cycle ``chunk_req``, one chunk per tile, ``chunk_done`` after every write is acknowledged, completion when the done count equals the chunk count, one completion per start.
     - ``directed`` (one-chunk phase, last grant after the other seven tiles are idle)
   * - R7
     - A mid-traffic core reset reloaded the request credits while eight flits were in the network, and stale responses matched the new phase's tags.
     - serious
     - ``rst_n`` is the link reset too; credit counters start at zero and are filled after release; the network discards earlier transactions (see N3).
     - ``reset_core``
   * - R8
     - Flops behind write-enable clock gates never saw the synchronous reset, so valid bits stayed unknown after reset.
     - serious
     - Control bits on ungated flops, and every gate's enable includes the reset.
     - four-state check after reset, ``reset_core``
   * - R9
     - Configuration during a phase: a start reset the dispenser, a tile-register write vanished, a ``CONFIG`` on channel 2 was taken as a response.
     - serious
     - Every configuration write during a phase is dropped and flagged in the completion word; ``CONFIG`` on channels 1 to 3 is dropped and flagged.
     - ``config``
   * - R10
     - At the cluster rate each tile takes half a response a cycle in both the virus and the sustained run, so the tile's virus ratio came only from data.
     - serious
     - Within the cluster virus, tile 0 runs at its own limit, one response a cycle with bursts of four, with both lanes on one hot vertex.
     - ``virus`` and the power ratio at both levels
   * - R11
     - Entries are held three cycles beyond the round trip, so 24 entries let a lone tile issue 24 cycles in 27.
     - minor
     - ``GATHER_DEPTH`` keeps at least (round trip + 3) times the tile's share of the cluster rate, with margin (plan, In-flight entries).
     - ``stall`` (issue stalls on a full queue)
   * - R12
     - Hold at FF across the tile edge: the capturing flop sits behind the tile's own tree.
     - minor
     - The tile's views carry its insertion delay and the top tree is balanced to it.
     - flat timing at FF after the top's clock tree
   * - R13
     - A ring reset released while the sender's valid was high dropped its first flit.
     - minor
     - The ring reset clears only the valid stages, and the interface gives a quiet time of 4 ``ring_clk`` cycles after release.
     - ``reset_ring``
   * - R14
     - The allocator's arbitration and 8:1 flit multiplexer measured about 920 ps at RVT SS against about 890 ps.
     - minor
     - Two allocator stages, with the FIFO depth covering the longer credit loop, keeping all four channels busy while four heads wait.
     - placed timing at SS, ``workload``
   * - N1
     - An old-value ``READ`` delayed past every gather of its vertex: the entry finished with a stale old value, wrote nothing, and the late response landed in another vertex's entry.
     - serious
     - Each entry has an old-value-valid flag that write-back needs; the accumulator starts at the kernel's identity and meets the old value once, at write-back.
     - ``directed`` (delayed old value), update-buffer model
   * - N2
     - The completion ``WRITE`` reached memory, the controller sent the next range and start, and they arrived before the acknowledgment, so they were dropped and the cluster hung.
     - serious
     - Configuration is taken from the cycle in which the completion ``WRITE`` is at the ports; its acknowledgment is tracked apart and holds back only the next completion.
     - ``config``, link-protocol model
   * - N3
     - A request delayed in the network survived a short core reset, and its response matched a tag reissued in the new phase.
     - serious
     - The network must drain or discard every earlier transaction of the cluster, writes included, before it returns the first request credit after reset.
     - ``reset_core`` (network model applies the rule with long latencies), link-protocol model
   * - N4
     - The two ends of a link left reset at different times and initial credit pulses reached an end still in reset, so a channel ran short of credits or hung.
     - serious
     - The ends leave reset within 4 cycles of each other; each waits 16 cycles after its own release before returning initial credits.
     - ``link_skew`` (both extremes), link-protocol model
   * - N5
     - Min with separate input and output arrays writes only changed values, so the other array kept a stale value and a later phase went backwards.
     - serious
     - Min and OR kernels read and write one array, ``IN_BASE``; only add uses ``OUT_BASE``.
     - ``directed`` and ``random`` (several min phases against the model)
   * - N6
     - The asynchronous assertion of a reset reached synchronous flops directly, so a valid bit could go metastable.
     - serious
     - Both edges of each reset pass through a two-flop synchronizer without an asynchronous clear; clocks run during reset, and the minimum lengths include the assertion delay.
     - crossing check at sign-off, ``reset_both``
   * - N7
     - A tile streaming alone sends 6 ``GATHER`` requests in every 7 cycles, not one a cycle: its request credit loop is 7 cycles (tile output register, spine input register, FIFO, two allocator stages, two credit registers) against 6 FIFO places, so R14's depth does not cover the loop.
     - minor
     - Fixed in release 1.1 by an ECO of the spine. The allocator counts a request as waiting from the edge that writes it into the FIFO (the tile's registered ``req_valid``), not one cycle later from the FIFO's captured flag, so the loop is 6 cycles against 6 places. A FIFO 7 deep would have cost 616 flops. The tile is unchanged.
     - ``stall`` (``lone_tile_gathers_per_kcycle`` must be 1,000, and measures 857 on release 1.0), ``virus`` (tile 0 at one gather a cycle)
   * - E1
     - The lone-tile rate could not be checked as written: in one shared window a tile's responses trail its requests by the round trip, and offset reads, old-value reads and write-backs share the request port, so a correct design would measure below 1,000.
     - serious
     - The specification now fixes the measurement: one active vertex with at least 400 neighbors, the add kernel with no edge weights, a 24-cycle round trip, and both streams counted in the window from the first ``GATHER`` response to the last ``GATHER`` request, where they overlap.
     - ``stall`` (``lone_tile_gathers_per_kcycle``)
   * - E2
     - The ECO gave no timing figure for its changed path, from each tile's request register across the channel to the allocator's waiting count near the middle of the spine.
     - minor
     - Measured on the ECO's final layout: worst setup slack +220.0 ps at SS (tile 0) and worst hold slack +85.1 ps at FF (tile 6), against +58.5 ps and +8.7 ps for the whole cluster.
     - sign-off ``slack`` at every corner, the run record of the ECO
   * - E3
     - The specification did not say when the 3-cycle credit return holds.
     - minor
     - It now holds when no other request waits in the spine and a channel has a credit; otherwise the credit returns later.
     - ``stall``, ``directed``
   * - E4
     - At one gather a cycle, tile 0's queues are full only at one round trip, and the virus, sustained and drop figures were not named for a rerun on the ECO's netlist.
     - minor
     - The virus round trip is derived for full queues at the new rate, and release 1.1's release run measures power, the ratio and the drop at both levels on the ECO's netlist.
     - ``virus``, release 1.1's sign-off and own checks
   * - E5
     - The rejected deeper FIFO was costed at 616 flops, while its entries hold 8 x 74 = 592 bits.
     - minor
     - The plan now counts the entries (592 flops) and the wider counts (24 flops) apart.
     - none needed (a document)
   * - E6
     - The plan's size table did not add up (tie cells left out) and did not say whether the ECO's cells were counted.
     - minor
     - A tie-cell row is added, and the top's column is the layout after the ECO.
     - ``make cluster-cells``
   * - E7
     - Older than the ECO: a gather depth of 8 gives 16 entries, below the 16.9 that the in-flight rule asks, though the plan said every depth from 8 met it.
     - minor
     - The plan says that depths from 9 meet the rule. The design uses 16.
     - none needed (a document)
   * - M5
     - Mutant 5 drops ``!old_request_valid`` from the access unit's chunk-finished condition. It would show only if an old-value request could wait while every update-buffer entry is free.
     - minor
     - None in the RTL. The request's own entry stays allocated until its write-back, which needs the old value, so ``&update_free`` is low whenever the request waits.
     - ``old_request_entry_allocated`` in ``make sim``, seen to fail on a broken copy (``make white-box-breaks``); not proved by a tool. Sign-off's draw still counts the mutant as a survivor, because its netlist runs cannot see the names.
   * - M19
     - Mutants 19 and 109 drop the clear of one update-buffer gather count at allocation (entries 2 and 5 in the draw). They would show only if an entry could be allocated with its count above zero.
     - minor
     - None in the RTL. An entry is written back only with its count at zero and its last gather issued, and no gather or lane result names it after that.
     - ``alloc_count_zero`` in ``make sim``, seen to fail on a broken copy (``make white-box-breaks``); not proved by a tool. Sign-off's draw still counts both mutants as survivors, because its netlist runs cannot see the names.
   * - M99
     - Mutant 99 inverts bit 17 at the output of the access unit's weight address register, which also feeds its hold and increment paths. It would show only if a weight ``READ`` could leave after an even number of the register's reloads from its own output.
     - minor
     - None in the RTL. The gather grant reloads the register from its output once, which inverts the bit back, and each weight ``READ`` follows its own ``GATHER`` with no other walker clock edge between.
     - ``weight_read_follows_gather`` in ``make sim``, seen to fail on a broken copy (``make white-box-breaks``); not proved by a tool. Sign-off's draw still counts the mutant as a survivor, because its netlist runs cannot see the names.
   * - M28
     - Mutant 28 of the cluster after the ECO holds one channel's accepted flag at 1 in tile 0's response router, so a stray response on that channel counts as accepted and is not dropped. The config run sent its stray tile responses on random channels, and none fell on that one.
     - minor
     - None in the RTL. The config run now sends a stray response to every tile on every channel (32 in all), and the completion word's drop count must be 32.
     - ``config`` (``completion_dropped``: 31 against 32 with the mutant), caught in sign-off's draw
   * - S1
     - The trial at 909 ps was to be judged at placement, where the clocks are ideal, so its skew class would be empty and the accumulate loop's early capture unseen. Release 1.2 also lost 16 to 20 ps between the tree and detailed routing.
     - serious
     - The trial is classified after clock tree synthesis, with the constraints read again and the clocks propagated (``make trial-paths``).
     - The trial's histogram and worst 20 paths at each level after the tree (record 026): tile worst +29.1 ps (13 carry chains, 7 skew), cluster worst +7.2 ps (17 port paths, 3 skew).
   * - S2
     - The spine's response decode keeps a fixed 400 ps input budget, so it loses the whole 91 ps and needs 38.7 ps to reach +10 ps, while the tile needs 56.6 ps and flat timing 65.8 ps, the largest gap, and no fix named the paths across the tile edge.
     - serious
     - The shortfalls are stated per level and flat, and the paths across the tile edge are judged by flat timing at each layout of the grade.
     - Flat timing at 909 ps on the trial layout: setup +34.7 ps, hold +7.2 ps at FF; into the tiles +167.5 ps, out of the tiles +245.9 ps (record 026).
   * - S3
     - The period is read in more places than the constraints: the design files' clock period (which sign-off adds as ``+period_ns`` to each bench run and holds the SDC's period against in its power check), the SAIF run, and the flow's own mode. A grade set only in ``func`` and ``capture`` fails sign-off's power and IR checks, or gives one run two periods.
     - serious
     - Each level's constraints set ``clk_period`` in one line, which every mode uses. ``scripts/design_json.py`` reads that line into the design files, ``make sim`` takes the period from the cluster's design file, and the SAIF run from each level's. No run passes ``+period_ns`` of its own.
     - Sign-off's power and IR checks at 909 ps passed at the tile (run 057) and the cluster (run 058), with the bench at 0.909 ns from the design files. The SAIF run at the grade was not run.
   * - S4
     - A register added after the select stage makes a response take 7 cycles to the update buffer. The port-level bench still passes, because a lone tile needs at most 28 of its 32 entries, and only the RTL's own latency assertion fails, which could be edited with the RTL.
     - serious
     - The latency assertion ``g_latency`` in the tile stays unchanged and must pass in ``make sim`` after every RTL change.
     - No RTL changed in release 1.3. ``make sim`` at 909 ps passed 24 of 24 runs with the assertion in place.
   * - S5
     - The ring-loaded bound of 30.0 mW left 0.03 mW once the workload met its own bound, because the ring part (about 6.31 mW) was given no share of the 6%.
     - serious
     - The bound is 30.3 mW, 6% more energy a cycle on each clock than release 1.2's 26.6 mW (run 050).
     - ``make power-ratio LEVEL=graph_cluster`` holds the ring-loaded run to 30.3 mW: 29.01 mW on the grade's layouts, passed.
   * - L1
     - The SLVT goal of 3.0% had no check that could fail. The ``[[goal]]`` entries, the flat timing bars and ``make power-ratio`` do not measure SLVT, and the flow's own bar would stop synthesis, because the spine sits near 6% until the leakage stage runs.
     - serious
     - The goal stands in the own check ``slvt_cluster`` on the cluster's final netlist. The flow's bar stays at 32%.
     - ``slvt_cluster`` fails on release 1.3's final netlist (6.2% against 3.0%). On release 1.4's layout the stage left 2.0% in the flow's report (record 027).
   * - L2
     - A stage that moves a clock gate again would pass every judge named. Sign-off times one corner at a time, the flat script false-paths the ports, and the stage reads its constraints once, before it moves a cell.
     - serious
     - The stage leaves every clock network cell at its threshold and fails if a cell that it moved drives a clock pin. Sign-off's figures for each corner are the timing goals.
     - ``make leakage-break`` stops on the rule after moving the tile's 50 clock gates; the stage itself moves none at either level (own checks ``leakage_break_tile`` and ``leakage_break_cluster``, record 027).
   * - L3
     - CI and a dry run without the locked copy beside them give N/A for the lock, and pass with the 910 ps bench still in ``tb/``. Beside the new lock, release 1.3's bench fails the lock check, and a comparison at 1.0 ns cannot fail, because the halves are unchanged there.
     - serious
     - The CI dry run stands beside the locked copy and must show the lock check passed. Release 1.3's rebuild runs sign-off's timing alone. The bench clock is shown at 909 ps by the cycle count in time, and by the reset edges against both clocks at the end of the longest run.
     - ``make bench-clock`` (run 071): every period exact, last window 909,000 ps, grid within 0.5 ps after 41,802 cycles; ``make bench-clock-old`` fails on release 1.3's bench. Release 1.3 rebuilt (run 072): ``signoff lock`` fails there on ``tb/graph_cluster_tb.sv``.
   * - L4
     - The fallback listed a missed goal and still called the release done. But ``--release`` allows nothing open, and a missed power goal fails the own checks, so status 0 cannot be reached.
     - serious
     - A miss goes on the pending list with its best figure. Release 1.4 is then a trial, and release 1.3 stays the signed-off release.
     - The release run's verdicts (record 027).
   * - L5
     - Running the protocol models on the current RTL could not fail. The models are standalone, read no RTL and leave out the request credit loop's cycles, so a rerun repeats release 1.1.1's result.
     - serious
     - Dropped from the job. The models' scope is stated in the protocol models document.
     - None in this release.
