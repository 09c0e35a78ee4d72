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

**Status: not signed off.** The tile `dae_tile` gives SIGNOFF PASS. The cluster gives SIGNOFF OPEN: 27 checks pass, and the two that do not (two pins 5 ps over the slew limit, and 25 of 30 mutants caught against 26) stand in `signoff/pending`. The virus draws 1.20 times the sustained power at the tile and 1.15 times at the cluster, against at least 1.3. The RTL is frozen at this state (see Open items).

## Targets and measured results

The figures come from the sign-off runs of commit e696a95 (the tile's RTL and layout are the same as at a74728a, where its sign-off ran), recorded in
`runs/` (run numbers in the last column).

| Target | Specification | Tile | Cluster | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +25.3 ps | +49.1 ps | 010, 013 |
| Ring clock, setup at SS | 1.25 GHz, 25 ps uncertainty | | met (in the +49.1 ps above) | 013 |
| Hold at FF | 8 ps uncertainty | +7.3 ps | +7.8 ps | 010, 013 |
| Flat timing across both levels (own script) | no negative slack | | setup +16.7 ps, hold +7.4 ps at FF | own checks |
| Cells after synthesis | tile about 27,400 (ceiling 54,800), spine about 17,000 (ceiling 34,000) | 19,728 at `GATHER_DEPTH` 16 | 11,816 | 001, 013 |
| Utilization and outline | tile square at 58% | 58.1% at placement, 81.00 um square | 353.16 x 212.22 um, channels 9.72 um (at most 10) | 002, 004 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | M6 | M7, supply to M9 | 010, 013 |
| SLVT share of cells (own script) | under 32% | 2.5% | 3.8% | own checks |
| Sustained edge updates per 1,000 cycles | at least 4,000 | | 4,000 (whole run 3,376) | 013 |
| Static IR drop at the virus power | tile 0.8%, cluster 1.6% | 0.154% | 0.445% | 010, 013 |
| Virus over sustained power (own script) | at least 1.3 | **1.198 (missed)** | **1.148 (missed)** | 014 |
| Scan chains, at most 400 flops (own script) | shift through every chain | 16 chains of 320 or 321 | 142 chains pass | own checks |
| DRC, LVS, routing violations | none beyond a stock block's | 0 | 0 | 010, 013 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | **25 of 30 (missed)**, 19 of 20 | 010, 013 |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.0% | 010, 013 |
| Sign-off | SIGNOFF PASS at every level | **PASS** | **OPEN** | 010, 013 |

## Open items

The design is not signed off. These items are open, each with its figure in
`signoff/pending`:

- Cluster electrical: two pins on one long scan net of the spine have 0.3254 ns of slew against 0.32 ns at SS. A slew repair with margin after routing and an ECO on the extracted wires both cleared it, but one added 11,000 buffers and the other lost 55 ps of setup, so neither was kept (runs/006). A targeted buffer by ECO script is the next step.
- Cluster mutants: 25 of 30 are caught. The survivors are order-free reductions within a lane, power-saving enables, a gather entry's weight-tag window, and the test-mode reset bypass, which a test-mode reset pulse would catch (runs/007).
- Virus power ratio: 1.198 at the tile and 1.148 at the cluster, against at least 1.3. The virus must drive the gated queue and update-buffer registers every cycle, and tile 0 must run at its own limit (runs/008).

The RTL is frozen from this state. The outlines follow from it as the plan
derives them: the tile is 81.00 um square, and the cluster is 353.16 by 212.22 um.

Not run: a whole `make signoff` from a clean checkout. Both levels' sign-offs
and the own checks were run stage by stage from the committed scripts. The
`--release` bars were not run either.

## Use

You need the installed tools listed in `tools/README.rst` (synthesis, the
router, the simulator and the equivalence check), OpenROAD, KLayout,
Verilator, and the sign-off command `signoff`, which is the project's
sign-off. Make `build/` a link to a scratch folder if you want the results to
outlive the checkout. The test command, which CI runs, is:

    make ci

| Command | What it does |
|---|---|
| `make sim` | every testbench run in the two-state and the four-state simulator |
| `make model` | the Murphi models of the link protocol and the update-buffer pipeline (needs the Debian package rumur; not in CI) |
| `make final BLOCK=dae_tile` | the tile from RTL to GDS, LEF and Liberty views, stage by stage |
| `make cluster-final cluster-views` | the cluster from RTL to GDS, LEF and Liberty views |
| `make signoff` | both levels from a clean checkout, each level's sign-off, then `make own-checks` |
| `make own-checks` | the checks that sign-off does not make: floorplan and scan targets, scan shift through every chain, SLVT share, four-state outputs after reset, flat timing, virus power ratio, IR maps |
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF, SDC, activity files and IR maps of both levels |
| `make ci` | lock, design and bench checks with mutants; the tile flow to global placement with its equivalence proof; early constraint checks of both levels |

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
