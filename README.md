# Deckhand-DAE graph cluster

The graph cluster of a sparse analytics processor: eight identical decoupled
access-execute tiles (`dae_tile`, a hardened partition) in two rows of four
around a flat spine (`cluster_spine`), in ASAP7. This build is the 1.1 GHz
speed grade: the core clock `clk` runs at 909 ps at both levels, against
the specification's 1.0 GHz target. Each tile walks
CSR neighbor lists, issues property gathers well ahead of use and reduces the
results in two execute lanes (add, min or OR, for PageRank, BFS, SSSP and
connected components). The spine holds the crossbar to four memory-network
channels, the work dispenser, the configuration decoder and a two-stage
256-bit pass-through bus on its own 1.25 GHz ring clock. There are no macros:
every queue and buffer is built from flip-flops.

![Cluster layout: eight tiles around the spine, north channel pins, west and east pass-through pins](doc/pictures/graph_cluster.png)

**Status: release 1.3, the 1.1 GHz grade, is the signed-off release, at
commit 19201c2.** Its release run (runs 067 and 068) gave SIGNOFF PASS at
both levels with `clk` at 909 ps, and every own check passed. Release 1.4
(commit c93741a) is a trial and is not signed off. It runs the locked
testbench with `clk` at exactly 909 ps, keeps every clock network cell at
the threshold that its tree was built with, and turns on leakage recovery
on the spine. Its release run (runs 078 and 079) gave SIGNOFF PASS at
`dae_tile` and at `graph_cluster` with the lock check passing at both, but
the cluster's sustained workload draws 22.69 mW against the goal of
22.60 mW, so the power check among its own checks fails and `tb/pending`
lists the miss. The ring-loaded workload meets its goal at 28.64 mW. Setup at SS is +28.1 ps in
the tile, +21.2 ps in the cluster and +15.5 ps flat, and hold at FF +6.8,
+10.5 and +7.2 ps. Release 1.3's figures below come from its release run,
whose bench ran `clk` at 910 ps. Release 1.3 was rebuilt from its commit to
the same netlists and slack (run 072).

## Releases

| Version | Commit | What changed | `dae_tile` | Cluster |
|---|---|---|---|---|
| 1.0 | 1839c00 | first release | SIGNOFF PASS | SIGNOFF PASS (`graph_cluster`) |
| 1.1 | 1cbb292 | request-loop ECO of the spine on 1.0's routed layout (the tile unchanged); lone-tile rate checked at one gather a cycle; the virus drives tile 0 at that rate; tests for the surviving mutants; a ring-loaded sustained power figure and SAIF activity; `make signoff` fails unless both levels pass | SIGNOFF PASS | SIGNOFF PASS (`graph_cluster_eco`) |
| 1.1.1 | e260196 | `tb/` is release 1.1's bench, with no bench patch; the config run sends a stray response to every tile on every channel (catches the ECO draw's survivor 28); white-box checks of the invariants behind the tile's survivors 5, 19, 109 and 99, with `make white-box-breaks`; the protocol models run on release 1.1; no layout, netlist or constraint change | SIGNOFF PASS | SIGNOFF PASS (`graph_cluster_eco`) |
| 1.2 | 70359f9 | request-loop change folded into the RTL and the cluster laid out again from it as `graph_cluster`; clock gates on the idle register groups of the tile and on the spine's request FIFO free slots, each with a white-box check; clock trees built for power; leakage recovery on the tile; sustained workload 1.883 and 20.29 mW; `tb/pending` lists the survivors that only hold a clock gate open | SIGNOFF PASS (release run 049) | SIGNOFF PASS (release run 050) |
| 1.3 | 19201c2 | the 1.1 GHz grade: `clk` at 909 ps from one line of each level's constraints, with release 1.2's RTL; goals of the period, +10 ps setup and +5 ps hold as `[[goal]]` entries; power goals of 2.20, 23.6 and 30.3 mW; `make trial-paths`; the response port gate check `response_gate_opens`; the SAIF check accepts the simulator's stop at its last event before the window's end; `make handoff` checks the SDC periods; leakage recovery on the spine as a stage that is off | SIGNOFF PASS (release run 067) | SIGNOFF PASS (release run 068) |

| 1.4 (trial) | c93741a | the locked bench builds each period from two halves of whole picoseconds, so `clk` runs at exactly 909 ps, checked by `make bench-clock`; the leakage stage keeps every clock network cell, clock gates included, at its threshold and fails if a moved cell drives a clock pin (`make leakage-break`); leakage recovery on the spine, with setup repair by threshold first and 20 ps margins; goals of 22.60 and 29.0 mW and under 3.0% SLVT in the cluster; the cluster's sustained workload misses its goal (22.69 mW), so it is not a signed-off release | SIGNOFF PASS (release run 078) | SIGNOFF PASS (release run 079); the own power check fails at 22.69 mW |

The repository holds no release tags: a release is named by its commit.

## Targets and measured results

Release 1.4's figures come from its release run of commit c93741a (runs
078 and 079, record `runs/027_spine_leakage.rst`): each level's sign-off,
and the project's own checks in the same run where the row says so. Its
bench ran at 909 ps.
Release 1.3's figures come from its release run of commit 19201c2 (runs 067
and 068, record `runs/026_speed_grade.rst`), with the bench at 910 ps.

| Target | Specification and goals | 1.4 trial (tile, cluster) | Run | 1.3 (tile, cluster) | Run |
|---|---|---|---|---|---|
| Core clock period | 1.0 GHz; the grade's goal at most 909 ps | 909 ps, 909 ps | 078, 079 | 909 ps, 909 ps | 067, 068 |
| Bench clock at the grade | the period given | 909 ps (`make bench-clock`) | 071, own check in 078/079 | 910 ps | 062 |
| Core clock, setup at SS with 5% OCV | 30 ps uncertainty; goal +10 ps | +28.1 ps, +21.2 ps | 078, 079 | +40.6, +47.9 ps | 067, 068 |
| Ring clock, setup at SS | 1.25 GHz, 25 ps uncertainty | met in the cluster | 079 | met | 068 |
| Hold at FF | 8 ps uncertainty; goal +5 ps | +6.8 ps, +10.5 ps | 078, 079 | +6.8, +10.6 ps | 067, 068 |
| Flat timing across both levels (own script) | goals +10 ps setup, +5 ps hold | setup +15.5 ps, hold +7.2 ps at FF | own check in 078/079 | +34.7, +7.2 ps | own check in 067/068 |
| Sustained workload power at SS (own script) | 1.4 goals 2.20 and 22.60 mW (1.3: 2.20 and 23.6) | 2.122 mW, **22.69 mW (missed)** | own checks in 078/079 | 2.087, 22.66 mW | own checks in 067/068 |
| Ring-loaded sustained power (own script) | cluster at most 29.0 mW (1.3: 30.3) | 2.130 mW, 28.64 mW (met) | own checks in 078/079 | 2.093, 29.01 mW | own checks in 067/068 |
| Virus over sustained power (own script) | at least 1.3 | 2.488 (5.280 over 2.122 mW), 2.596 (58.91 over 22.69 mW) | own checks in 078/079 | 2.512, 2.635 | own checks in 067/068 |
| Placed cells | about 236,000 in all | 22,131, 24,534; 8 x 22,131 + 24,534 = 201,582 in all | 078, 079 | 22,131, 23,977; 201,025 | 067, 068 |
| Outline | tile square at 58%; at most 6,562 and 74,950 um2 | 81.00 um square, 353.16 x 212.22 um | 078, 079 | same | 067, 068 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | M6; M7, supply to M9 | 078, 079 | same | 067, 068 |
| SLVT share of cells | under 32%; cluster's own cells under 3.0% (1.4) | 2.7%, 2.0% | own check in 078/079 | 2.4%, 6.2% | own check in 067/068 |
| Sustained edge updates per 1,000 cycles | at least 4,000 | 4,000 | 079 | 4,000 | 068 |
| A tile alone, gathers per 1,000 cycles | one a cycle | 1,000 | 079 | 1,000 | 068 |
| Static IR drop at the virus power | tile 0.8%, cluster 1.6% | 0.142%, 0.710% | 078, 079 | 0.142%, 0.709% | 067, 068 |
| IR drop at 1.25 times the virus, both levels | 3% per rail | 0.178%, 0.887%, sum 1.065% | 078, 079 (scaled by 1.25) | sum 1.06% | 067, 068 |
| DRC, LVS, routing violations | none beyond a stock block's | 0, 0 | 078, 079 | 0, 0 | 067, 068 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30 and 19 of 20, 28 of 30 and 18 of 20 | 078, 079 | same | 067, 068 |
| Coverage | 90% of lines and branches | 100%, 98.2%; 100%, 98.7% | 078, 079 | same | 067, 068 |
| Sign-off | SIGNOFF PASS at every level | PASS, PASS (release run); own checks miss the power goal | 078, 079 | **PASS, PASS** (release run, all own checks) | 067, 068 |

## Release 1.4, a trial: leakage recovery on the spine

- The locked testbench builds each clock period from two halves of whole
  picoseconds, so `clk` runs at exactly 909 ps. `make bench-clock` binds a
  probe into the bench, runs every line of `tb/runs.f` at the grade, and
  fails unless every period is exact, every 1,000 cycles take 909,000 ps,
  and the reset edges keep 40 ps from the clocks (`tb/README.rst`). It
  passed in run 071 and as an own check of the release run, and `make
  bench-clock-old` shows it failing on release 1.3's bench. Every bench,
  power and SAIF figure of 1.4 comes from the 909 ps bench. The integration
  notes' limit about the 910 ps bench clock and the drift of the
  asynchronous inputs is closed.
- The leakage stage keeps every clock network cell, clock gates included,
  at the threshold that its tree was built with, and fails if a cell that it
  moved drives a clock pin. `make leakage-break` (and
  `make cluster-leakage-break`), an own check at each level, shows it
  stopping on a copy with release 1.3's clock gate exception. Release 1.3's
  tile stage had moved 50 clock gates, so the tile was laid out again.
- Leakage recovery runs on the spine. The stage first repairs setup by
  threshold swaps of the same footprint, and it keeps 20 ps of setup in the
  flow's timing, derived from the grade's +10 ps goal. It moved 6,194 spine
  cells, and the cluster's own cells end at 2.0% SLVT.
- Goals: the cluster's sustained workload at most 22.60 mW and ring-loaded
  at most 29.0 mW (`make power-ratio`), and its own cells under 3.0% SLVT
  (own check `slvt_cluster`).
- Open: the cluster draws 22.69 mW in the sustained workload, against its
  goal of 22.60 mW. The tiles' clock gates keep the L and SL thresholds that
  the tree builder gave them, which costs each tile about 0.035 mW over
  release 1.3's tile. Three attempts are in record 027, and barring the
  fast gates before the tree gave deeper trees that drew more.
  `tb/pending` lists the miss, so release 1.4 is not signed off.

## Release 1.3, the 1.1 GHz grade

- `clk` runs at 909 ps in the functional and capture modes of both levels.
  Each level's constraint file sets the period in one line, and the design
  files (`scripts/design_json.py`), `make sim` and the SAIF runs read it
  from there. Scan shift, the ring clock, the uncertainties, the corners,
  the outside port budgets, the outline, the pins, the grid and the bench
  are release 1.2's. The plan (Speed grade) gives the clocking and budgets.
- The trial after the tree (`make trial-paths`) met every timing goal with
  release 1.2's RTL and flow, so no RTL changed. The tile's worst paths are
  ripple carry chains of the access unit's address arithmetic at +29 ps
  after the tree, and the cluster's are the tiles' scan outputs and the
  memory response decode (record 026).
- The goals stand as `[[goal]]` entries in `signoff/*.toml` (period of
  `clk`, setup, hold), in the flat timing script's bars and in `make
  power-ratio`.
- A new white-box check, `response_gate_opens` (`tb/response_gate_checks.sv`),
  catches the tile's survivor 4, a response port gate held open outside
  reset. `make white-box-breaks` shows it failing on two broken copies.
  Sign-off's draw still counts the mutant, so `tb/pending` keeps its row.
- Measured and left as they are: the allocator's request register loads a
  new value in 98.7% of the workload's cycles, so a gate would save about
  0.004 mW.
- The cluster's flow has leakage recovery on the spine as a stage
  (`make cluster-final LEAKAGE_RECOVERY=1`), off in this release. A trial on
  the grade's layout (run 065) took the spine's SLVT share from 6.2% to
  1.9% and the sustained workload from 22.66 to 22.39 mW, with +33.5 ps of
  setup in the flow's timing. It was not signed off.
- The SAIF check (`make activity-saif`) accepts the simulator's stop at its
  last event before the window's end, less than half a period early. Both
  levels' checks had failed at 909 ps, whose window ends fall between
  events (run 062).
- `make handoff` fails unless each level's functional and capture SDC carry
  the constraint files' periods, which it lists in `periods.txt`.
- Release 1.3's testbench toggles `clk` every half period rounded to a
  whole picosecond, so it runs the clock at 910 ps when given 0.909 ns. The
  bench, power and SAIF figures of 1.3 come from such runs, and at 909 ps
  the power would be about 0.1% higher (22.68 mW in the cluster's
  workload). The locked bench of release 1.4 fixes it, and beside that lock
  release 1.3's bench fails the lock check (run 072).

## Release 1.2

- The request-loop change of release 1.1 now stands in `rtl/`. The ECO
  stage, its patch and its sign-off configuration are gone, and the cluster
  is laid out from the RTL and signed off as `graph_cluster`, with the tile
  as a hardened partition. The folded design's first layout is the baseline
  of the power work: it matches release 1.1 (record 023).
- Clock gates now stop the idle register groups that the unit power table
  named: the offset prefetch's frontier bits, vertex records and row-offset
  address, the update buffer's gather counts, the changed word, the gather
  queues' weight flags and the request flit register in the tile, and the
  free slot of each request FIFO in the spine. Each gate goes through the
  clock gate wrapper with the reset in its enable, and each has a white-box
  check in `make sim` that `make white-box-breaks` shows failing on a copy
  whose gate is held open (`tb/README.rst`). Equivalence is proved at both
  levels.
- The clock trees are built for power (`runs/024_clock_trees_for_power.rst`):
  no DC-family gates, each gate at its registers' centroid before the tree
  is built, and leaves aiming at 45 ps. `make clock-tree-report` gives the
  tree's buffers, levels, insertion delay and skew, and the capacitance
  above and below the gates.
- Leakage recovery (`make leakage`) moves the tile's cells with at least
  35 ps of setup and 7 ps of hold to the high threshold after routing.
- The power table splits the clock network into tree cells, clock gates,
  wire and the flops' clock pins, and gives each gate's open share and the
  leakage by threshold. `make power-ratio` holds the release's power goals
  and fails when one is missed.
- Timing margins were kept by repair after global routing with 20 ps of
  setup in hand at both levels, and a cluster hold margin of 12 ps ahead of
  routing (record 025).
- The bench is unchanged: the locked files in `tb/` equal release 1.1.1's.
  The clock gate checks (`tb/clock_gate_checks.sv`) and `tb/pending` are
  the project's own additions.
- Open: in sign-off's draws the tile keeps survivors 4, 5 and 102
  and the cluster 5, 6, 93 and 103. Mutants 4, 6 and 103 hold a clock gate
  open, which no port shows. `make sim` catches 103 by the flit gate's
  check and the break that equals 6 by the chunk gate's check; no check
  covers 4 (a response port gate). `tb/pending` lists 103 and 4 with what
  each changes. Probe simulations showed that 102 (a weight address bit)
  never reaches a weight read, because the register reloads its own output
  at each gather grant, and that the cluster's 5 (a FIFO occupancy bit) only
  changes the full flag, which no tile can reach while it keeps its credits
  (record 025). The integration notes list the known limits.

## Release 1.1.1

Release 1.1.1 (e260196) signed off both levels with the release bars and all
19 own checks in one clean run, on release 1.1's netlists and layouts
unchanged (`runs/022_release_1_1_1.rst`). It made `tb/` release 1.1's bench,
caught the ECO draw's survivor 28 with a stray response on every channel,
added the white-box checks behind the tile's survivors 5, 19, 109 and 99
(`runs/021_white_box_invariants.rst`), and ran the protocol models on
release 1.1 (`runs/020_models_1_1_1.rst`). Release 1.1 had applied the
request-loop change as an ECO on release 1.0's routed cluster
(`runs/016_request_loop_eco.rst`).

The hand-off views are built by `make handoff` after `make signoff` (the
integration notes list them).

### Rebuilding earlier releases

Each release is rebuilt from its own commit, in a clean checkout placed
beside the locked limits, with an empty `build/`:

| Release | Commands |
|---|---|
| 1.0 | `git checkout 1839c00 && make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `git checkout 1cbb292 && make signoff SIGNOFF_FLAGS=--release` (its own-check target ends with status 2 there, on the unit power table of the cluster, which commit 5ad7cb3 fixed) |
| 1.1.1 | `git checkout e260196 && make signoff SIGNOFF_FLAGS=--release` |
| 1.2 | `git checkout 70359f9 && make signoff SIGNOFF_FLAGS=--release` |
| 1.3 | `git checkout 19201c2 && make signoff SIGNOFF_FLAGS=--release` (beside the locked copy of release 1.4 its lock check fails on `tb/graph_cluster_tb.sv`, so rebuild its layouts and judge them with `--only timing`) |
| 1.4 (trial) | `git checkout c93741a && make signoff SIGNOFF_FLAGS=--release` |

Release 1.3's flows were rebuilt from 19201c2 in a clean clone beside the
locked copy at 4 threads (run 072). Both levels' final netlists, DEF and
SPEF are byte for byte those of its release run, and sign-off's timing
checks gave its slack: tile +40.6 / +6.8 ps, cluster +47.9 / +10.6 ps.

Release 1.2's flows were rebuilt from 70359f9 in a clean checkout at 4
threads in 6.5 minutes (run 059). The tile's and the cluster's final
netlists, DEF and the tile's SPEF are byte for byte those of its release
run, and sign-off's timing checks (`--only timing`) gave its period of
1.000 ns and its slack: tile +44.4 / +8.0 ps, cluster +62.3 / +11.2 ps.

Release 1.1.1's flows were rebuilt from e260196 in a clean checkout with
the tools of release 1.2 (run 051). Sign-off's timing and placement checks
on that build gave its release run's slack and cell counts exactly.

At head the cluster is laid out from the RTL, which holds release 1.1's
request-loop change, so release 1.0's and 1.1's layouts are rebuilt only
from their own commits. The bench in `tb/` is release 1.1's and fails on
release 1.0's spine (the stall and virus runs).

## Use

You need the installed tools listed in `tools/README.rst` (synthesis, the
router, the simulator and the equivalence check), OpenROAD, KLayout,
Verilator, and the sign-off command `signoff`, which is the project's
sign-off. Make `build/` a link to a scratch folder if you want the results to
outlive the checkout. The test command, which CI runs, is:

    make ci

| Command | What it does |
|---|---|
| `make sim` | every testbench run in the two-state and the four-state simulator, with the white-box checks |
| `make white-box-breaks` | fails each white-box check of the bench once on a broken copy of the sources, and passes the unbroken copy |
| `make model` | the Murphi models of the link protocol and the update-buffer pipeline (needs the Debian package rumur; not in CI) |
| `make final BLOCK=dae_tile` | the tile from RTL to GDS, LEF and Liberty views, stage by stage, with leakage recovery after routing (`make leakage`) |
| `make clock-tree-report BLOCK=dae_tile` | the tile's clock tree on its final layout: buffers, levels, insertion delay, skew, and the capacitance above and below the gates (`make -f flow/graph_cluster/stages.mk clock-tree-report` for the cluster) |
| `make trial-paths BLOCK=dae_tile` | every endpoint's setup slack in the functional mode at SS after the tree (`TRIAL_STAGE`, default `3_cts`) as a histogram, and the worst 20 paths sorted by cause (`make cluster-trial-paths` for the cluster) |
| `make cluster-final cluster-views` | the cluster from RTL to GDS, LEF and Liberty views, with the tile's views, and leakage recovery on the spine after routing (`make cluster-leakage`); `LEAKAGE_RECOVERY=0` leaves it out |
| `make leakage-break BLOCK=dae_tile`, `make cluster-leakage-break` | runs a copy of the leakage stage that lets clock gates move, which must stop on the stage's clock rule |
| `make bench-clock` | every testbench run at the grade with a probe that writes the clocks and resets as VCD, and the check of their periods and edges; `make bench-clock-old` must fail it on release 1.3's bench |
| `make tile-compare TILE_REFERENCE=DIR` | compares the tile's netlists, layout and views with an earlier build of the tile (`DIR` is its `dae_tile` build folder) |
| `make cluster-compare CLUSTER_REFERENCE=DIR` | the same for the cluster (`DIR` is its `graph_cluster` build folder) |
| `make signoff` | both levels from a clean checkout, each level's sign-off, then `make own-checks`; fails unless both give SIGNOFF PASS; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make own-checks` | the checks that sign-off does not make: floorplan and scan targets, SLVT share, scan shift through every chain, the leakage stage's breaks, the bench clock, four-state outputs after reset, flat timing, placed cells of the whole cluster, virus power ratio on both sustained runs and the release's power goals, the power of each unit with the clock network's parts, SAIF activity, IR maps and hot spots |
| `make handoff` | collects GDS, LEF, Liberty at each corner, netlists, SPEF at each corner, the SDC of each mode, activity files and IR maps of both levels, after `make signoff`, and fails unless the clock periods of the functional and capture SDC equal those of the constraint files (`periods.txt`) |
| `make ci` | lock, design and bench checks with mutants and coverage of the cluster; `make sim` in the four-state simulator with the white-box checks, and `make white-box-breaks`; the tile flow to global placement with its floorplan check and equivalence proof; early constraint checks of both levels |

Each flow stage saves its database and runs again only when the content of
its inputs or settings changes.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets
- `doc/interface.rst`: the specification at the ports and registers
- `doc/integration.rst`: what the chip provides and receives
- `doc/design_review.rst`: the review findings, their fixes and their tests
- `doc/models.rst`: the Murphi models, their decisions and counterexamples
- `tb/README.rst`: the testbench runs and checks
- `flow/dae_tile/README.rst`: the tile flow and its derived settings
- `tools/README.rst`: the tools, their versions and which one runs each step
- `runs/`: the run table and the records of the runs that decided something
