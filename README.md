# Deckhand-DAE graph cluster

The graph cluster of a sparse analytics processor: eight identical decoupled
access-execute tiles (`dae_tile`, a hardened partition) in two rows of four
around a flat spine (`cluster_spine`), in ASAP7 at 1.0 GHz. Each tile walks
CSR neighbor lists, issues property gathers well ahead of use and reduces the
results in two execute lanes (add, min or OR, for PageRank, BFS, SSSP and
connected components). The spine holds the crossbar to four memory-network
channels, the work dispenser, the configuration decoder and a two-stage
256-bit pass-through bus on its own 1.25 GHz ring clock. There are no macros:
every queue and buffer is built from flip-flops.

![Cluster layout: eight tiles around the spine, north channel pins, west and east pass-through pins](doc/pictures/graph_cluster.png)

**Status: release 1.1.1 is the last signed-off release** (commit e260196).
The main line now holds the work toward release 1.2, a power recovery of
the sustained workload at both levels. The request-loop change of release
1.1 now stands in the RTL, the cluster is laid out again from it and signs
off under its own level name (`graph_cluster`), and the ECO stage is gone.
The laid-out baseline matches release 1.1 (tile +34.6 / +6.8 ps, 2.663 mW
in the workload; flat timing +29.3 / +6.4 ps). No figure in the table
below comes from the main line yet; the table is release 1.1.1's.

## Releases

| Version | Commit | What changed | `dae_tile` | Cluster |
|---|---|---|---|---|
| 1.0 | 1839c00 | first release | SIGNOFF PASS | SIGNOFF PASS (`graph_cluster`) |
| 1.1 | 1cbb292 | request-loop ECO of the spine on 1.0's routed layout (the tile unchanged); lone-tile rate checked at one gather a cycle; the virus drives tile 0 at that rate; tests for the surviving mutants; a ring-loaded sustained power figure and SAIF activity; `make signoff` fails unless both levels pass | SIGNOFF PASS | SIGNOFF PASS (`graph_cluster_eco`) |
| 1.1.1 | e260196 | `tb/` is release 1.1's bench, with no bench patch; the config run sends a stray response to every tile on every channel (catches the ECO draw's survivor 28); white-box checks of the invariants behind the tile's survivors 5, 19, 109 and 99, with `make white-box-breaks`; the protocol models run on release 1.1; no layout, netlist or constraint change | SIGNOFF PASS | SIGNOFF PASS (`graph_cluster_eco`) |

The repository holds no release tags: a release is named by its commit.

## Targets and measured results

Every figure comes from release 1.1.1's release run (runs 036 and 037 in
`runs/runs.csv`, record `runs/022_release_1_1_1.rst`, from commit e260196)
unless the last column names another run. The records in `runs/` give the
reports behind them.

| Target | Specification | Tile | Cluster | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +34.6 ps | +58.5 ps | release |
| Ring clock, setup at SS | 1.25 GHz, 25 ps uncertainty | | met (in the +58.5 ps above) | release |
| Hold at FF | 8 ps uncertainty | +6.8 ps | +8.7 ps | release |
| Flat timing across both levels (own script) | no negative slack | | setup +29.3 ps, hold +6.4 ps at FF | release, own checks |
| Placed cells | about 236,000 in all | 22,203 (19,858 after synthesis) | 21,525 (11,863); 8 x 22,203 + 21,525 = 199,149 in all | release, own checks |
| Outline and utilization | tile square at 58%; at most 6,562 and 74,950 um2 | 81.00 um square (6,561 um2), 58.2% | 353.16 x 212.22 um (74,947.6 um2), channels 9.72 um (at most 10) | release |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | M6 | M7, supply to M9 | release |
| SLVT share of cells (own script) | under 32% | 3.9% | 3.7% | release, own checks |
| Sustained edge updates per 1,000 cycles | at least 4,000 | | 4,000 | release |
| A tile alone, gathers per 1,000 cycles | one a cycle | | 1,000 (release 1.0: 857) | release, 016 |
| Static IR drop at the virus power | tile 0.8%, cluster 1.6% | 0.126% | 0.676% | release |
| IR drop at 1.25 times the virus, both levels | 3% per rail | 0.158% | 0.845%, sum 1.00% | release (static drop scaled by 1.25) |
| Virus over sustained power (own script) | at least 1.3 | 2.029 (5.401 over 2.663 mW) | 2.210 (60.10 over 27.19 mW) | release, own checks |
| Virus over the ring-loaded sustained power (own script) | reported | 2.026 (over 2.666 mW) | 1.818 (over 33.06 mW) | release, own checks |
| Scan chains of at most 400 flops (own script) | shift through every chain | 16 chains pass | 142 chains pass | release, own checks |
| DRC, LVS, routing violations | none beyond a stock block's | 0 | 0 | release |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | 29 of 30, 19 of 20 | release |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.3% | release |
| Sign-off | SIGNOFF PASS at every level | **PASS** | **PASS** | release |

## Release 1.1.1

- Signed off: both levels, with every check of sign-off and the release bars,
  and all 19 own checks (floorplan and scan targets, SLVT share, scan shift,
  four-state outputs, flat timing, placed cells, virus ratio on both
  sustained runs, unit power, SAIF activity, IR maps and hot spots) in the
  same run, which ended with status 0. `make handoff` passed on its build.
- Same design as release 1.1: `make tile-compare` and `make cluster-compare`
  find the release run's netlists, DEF, LEF, parasitics and Liberty views
  byte for byte equal to those of release 1.1's release run, and its GDS of
  the same geometry, at both levels (`runs/022_release_1_1_1.rst`).
- The ECO of release 1.1 (`runs/016_request_loop_eco.rst`, in that commit): the RTL
  patch makes the allocator count a tile's request from the edge that writes
  it into its FIFO, so the request credit loop is 6 cycles against 6 places.
  The layout script edits release 1.0's routed cluster (8 inverters and 8
  cloned cells added, 59 cells reconnected in place, 40 nets routed again,
  nothing moved or removed), and its sign-off configuration holds the start
  layout frozen.
- The bench: `tb/` holds release 1.1's bench, and `make sim`, CI, sign-off's
  bench, mutant and coverage runs and the power runs all read it, against
  the ECO's patched spine. The config run now sends a stray response to
  every tile on every channel, which catches the ECO draw's survivor 28
  (review row M28). The bench's figures are unchanged, and were recorded
  again (runs 034 and 035).
- The tile's survivors 5, 19, 109 and 99: the invariants that they are argued
  on are white-box checks of `make sim` in every tile, and `make
  white-box-breaks` shows each failing on a broken copy of the design
  (`runs/021_white_box_invariants.rst`, review rows M5, M19 and M99). They
  are not proved by a tool, and sign-off's draw still counts them.
- The protocol models ran on release 1.1 and pass, with all thirteen
  deliberate counterexamples (`runs/020_models_1_1_1.rst`). The models
  document says why the ECO does not reach the link model, which leaves the
  spine's waiting count out. `make model` stays outside CI, because the
  project's requirements keep it there and its four minutes would bring CI near its
  20-minute aim.
- Open: nothing stands in `signoff/pending`. In sign-off's draw the cluster
  keeps survivors 4 and 93 and the tile keeps 5, 19, 109 and 99, all caught
  or guarded only by the white-box checks of `make sim`, since sign-off's
  netlist runs cannot see the names. The known limits are listed in the
  integration notes: the cluster places 199,149 cells against about 236,000
  planned (the plan, Size), some idle registers still take a clock, and the
  drop analysis is static, with no dynamic drop or electromigration check.
  The lock check gives N/A in a clone with no locked copy beside it.
- Not judged in the release run: nothing. The clean checkout stood beside
  the locked limits, so the lock check ran and passed at both levels.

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
| `make final BLOCK=dae_tile` | the tile from RTL to GDS, LEF and Liberty views, stage by stage |
| `make cluster-final cluster-views` | the cluster from RTL to GDS, LEF and Liberty views, with the tile's views |
| `make tile-compare TILE_REFERENCE=DIR` | compares the tile's netlists, layout and views with an earlier build of the tile (`DIR` is its `dae_tile` build folder) |
| `make cluster-compare CLUSTER_REFERENCE=DIR` | the same for the cluster (`DIR` is its `graph_cluster` build folder) |
| `make signoff` | both levels from a clean checkout, each level's sign-off, then `make own-checks`; fails unless both give SIGNOFF PASS; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make own-checks` | the checks that sign-off does not make: floorplan and scan targets, SLVT share, scan shift through every chain, four-state outputs after reset, flat timing, placed cells of the whole cluster, virus power ratio on both sustained runs, the power of each unit, SAIF activity, IR maps and hot spots |
| `make handoff` | collects GDS, LEF, Liberty at each corner, netlists, SPEF at each corner, the SDC of each mode, activity files and IR maps of both levels, after `make signoff` |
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
