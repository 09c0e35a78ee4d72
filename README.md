# Deckhand-DAE graph cluster

The graph cluster of a sparse analytics processor: eight identical decoupled
access-execute tiles (`dae_tile`, a hardened partition) in two rows of four
around a flat spine (`cluster_spine`), in ASAP7 at 1.0 GHz. Each tile walks
CSR neighbor lists, issues property gathers well ahead of use and reduces the
results in two execute lanes (add, min or OR, for PageRank, BFS, SSSP and
connected components). The spine holds the crossbar to four memory-network
channels, the work dispenser, the configuration decoder and a two-stage
256-bit pass-through bus on its own 1.25 GHz ring clock.

The design is not signed off. The layout picture and the measured figures
will appear here as the runs land.

## Status

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz | not run yet | |
| Ring clock | 1.25 GHz | not run yet | |
| Tile cells | about 27,400 (ceiling 54,800) | not run yet | |
| Spine cells | about 17,000 (ceiling 34,000) | not run yet | |
| Sustained edge updates per 1,000 cycles | at least 4,000 | not run yet | |
| Static IR drop at the virus power, tile / cluster | 0.8% / 1.6% | not run yet | |
| Virus over sustained power | at least 1.3 | not run yet | |
| SLVT share of cells | under 32% | not run yet | |

## Use

You need the installed tools named in `tools/README.rst` and the sign-off
command `signoff`. The test command, which CI runs, is:

    make ci

| Command | What it does |
|---|---|
| `make sim` | runs every testbench run |
| `make model` | runs the Murphi models of the link protocol and the update-buffer pipeline |
| `make ci` | bench, design and lock checks with mutants; the tile flow to global placement with its equivalence proof; early constraint checks of both levels |

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets
- `doc/interface.rst`: the specification at the ports and registers
- `doc/design_review.rst`: the review findings, their fixes and their tests
- `tools/README.rst`: the tools, their versions and which runs each step
