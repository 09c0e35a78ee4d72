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

**Status: release 1.0, signed off.** One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit 1839c00 gives SIGNOFF PASS at `dae_tile` and
at `graph_cluster`, with the release bars, and every one of the project's own
checks passes. `signoff/pending` holds no row. The commits after 1839c00
change only documents, records and the generated pictures.

## Targets and measured results

Every figure comes from that release run (runs 025 and 026 in `runs/runs.csv`)
unless the last column names another run. The records in `runs/` give the
reports behind them.

| Target | Specification | Tile | Cluster | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +34.6 ps | +59.3 ps | release |
| Ring clock, setup at SS | 1.25 GHz, 25 ps uncertainty | | met (in the +59.3 ps above) | release |
| Hold at FF | 8 ps uncertainty | +6.8 ps | +8.7 ps | release |
| Flat timing across both levels (own script) | no negative slack | | setup +29.3 ps, hold +6.4 ps at FF | release, own checks |
| Placed cells | about 236,000 in all | 22,203 (19,858 after synthesis) | 21,509 (11,826); 8 x 22,203 + 21,509 = 199,133 in all | release, own checks |
| Outline and utilization | tile square at 58%; at most 6,562 and 74,950 um2 | 81.00 um square (6,561 um2), 58.2% | 353.16 x 212.22 um (74,947.6 um2), channels 9.72 um (at most 10) | release |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | M6 | M7, supply to M9 | release |
| SLVT share of cells (own script) | under 32% | 3.9% | 3.7% | release, own checks |
| Sustained edge updates per 1,000 cycles | at least 4,000 | | 4,000 (whole run 3,376) | release |
| Static IR drop at the virus power | tile 0.8%, cluster 1.6% | 0.128% | 0.673% | release |
| IR drop at 1.25 times the virus, both levels | 3% per rail | 0.160% | 0.841%, sum 1.00% | 014 |
| Virus over sustained power (own script) | at least 1.3 | 1.949 (5.187 over 2.662 mW) | 2.150 (58.49 over 27.20 mW) | release, own checks |
| Scan chains of at most 400 flops (own script) | shift through every chain | 16 chains pass | 142 chains pass | release, own checks |
| DRC, LVS, routing violations | none beyond a stock block's | 0 | 0 | release |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | 28 of 30, 19 of 20 | release |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.3% | release |
| Sign-off | SIGNOFF PASS at every level | **PASS** | **PASS** | release |

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from the release run on
commit 1839c00.

- Signed off: both levels, with every check of sign-off and the release bars,
  and the project's own checks (floorplan and scan targets, SLVT share, scan
  shift, four-state outputs, flat timing, placed cells, virus ratio and unit
  power, IR maps and hot spots).
- Open: nothing stands in `signoff/pending`. The known limits of the design
  are listed in the integration notes: a tile streaming alone reaches 6
  gathers in 7 cycles (review case N7), the cluster places 199,133 cells
  against about 236,000 planned (the plan, Size), one power-saving enable of
  the spine is specified but shows at no port, and the drop analysis is
  static. The mutants that no test catches yet are listed in
  `runs/015_release.rst`.
- Not judged in the release run: the lock check, which had no locked copy to
  compare with in the clean checkout and gave N/A (`signoff lock` passes in
  the working tree). The Murphi models (`make model`) run outside CI and
  sign-off, and were not run again for this release.

The hand-off views are built by `make handoff` after `make signoff` (the
integration notes list them). Since the RTL freeze the tile's idle registers
were gated (runs/013), which changed the RTL with the unit power table as its
reason, and the spine's scan chains are stitched after the timed placement
(runs/012).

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
| `make signoff` | both levels from a clean checkout, each level's sign-off, then `make own-checks`; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make own-checks` | the checks that sign-off does not make: floorplan and scan targets, SLVT share, scan shift through every chain, four-state outputs after reset, flat timing, placed cells of the whole cluster, virus power ratio and the power of each unit, IR maps and hot spots |
| `make handoff` | collects GDS, LEF, Liberty at each corner, netlists, SPEF at each corner, the SDC of each mode, activity files and IR maps of both levels, after `make signoff` |
| `make ci` | lock, design and bench checks with mutants and coverage; the tile flow to global placement with its floorplan check and equivalence proof; early constraint checks of both levels |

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
