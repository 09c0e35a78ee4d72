# Functional ECO of release 1.1

# The frozen sources stay as release 1.0 left them. Each patch applies to a
# copy in build/eco/src, in the order of its number.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/[0-9]*.patch))

eco-src:
	@bash eco/apply.sh $(ECO_SRC) $(ECO_PATCHES)
.PHONY: eco-src

# The cluster after the ECO. Synthesis of the patched sources gives the
# netlist that equivalence compares the ECO's layout with. The route stage
# edits release 1.0's routed layout, and the final stage and views follow
# as in the flow.
ECO_BUILD = build/graph_cluster_eco
eco_make = $(cluster_make) BUILD_DIR=$(ECO_BUILD) ECO_START_DIR=build/graph_cluster \
  RTL_FILELIST=$(ECO_SRC)/rtl/graph_cluster.f TILE_RTL_DIR=$(ECO_SRC)/rtl/tile

eco-synth: eco-src
	@$(eco_make) synth

# the synthesized netlist for the early sign-off check in CI
eco-early-netlist: eco-src
	@$(eco_make) early-netlist

eco-route: eco-src cluster-route
	@$(eco_make) route

eco-final: eco-route
	@$(eco_make) final

eco-views: eco-final
	@$(eco_make) views

eco: eco-synth eco-final eco-views

# the top's floorplan check and flat timing on the layout after the ECO
eco-check: eco-route
	@$(eco_make) check

eco-flat-timing: eco-final
	@$(eco_make) flat-timing

.PHONY: eco-synth eco-early-netlist eco-route eco-final eco-views eco eco-check eco-flat-timing

# The ECO leaves the tile as it was. Compare its views with a build of the
# tile from release 1.0's commit, given as TILE_REFERENCE.
TILE_REFERENCE ?=
tile-compare:
	@[ -n "$(TILE_REFERENCE)" ] || { echo "tile-compare: FAILED: set TILE_REFERENCE to a dae_tile build folder of release 1.0"; exit 1; }
	python3 scripts/compare_block.py --block dae_tile --reference $(TILE_REFERENCE) --build build/dae_tile
.PHONY: tile-compare

# Compare the cluster after the ECO with a build of it from an earlier
# commit, given as CLUSTER_REFERENCE (its graph_cluster_eco folder)
CLUSTER_REFERENCE ?=
cluster-compare:
	@[ -n "$(CLUSTER_REFERENCE)" ] || { echo "cluster-compare: FAILED: set CLUSTER_REFERENCE to a graph_cluster_eco build folder"; exit 1; }
	python3 scripts/compare_block.py --block graph_cluster --reference $(CLUSTER_REFERENCE) --build $(ECO_BUILD)
.PHONY: cluster-compare
