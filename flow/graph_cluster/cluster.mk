# graph_cluster targets

# The top's stages run in a make of their own, so that its settings stay
# apart from the tile's, which the including make exports. Its settings are
# therefore plain assignments, and a command-line value still wins.
cluster_make = $(MAKE) --no-print-directory -f flow/graph_cluster/stages.mk

CLUSTER_TARGETS = synth early-netlist tile-hot floorplan place-global place cts route leakage leakage-break final views \
  power-sources check flat-timing net-report trial-paths
.PHONY: $(addprefix cluster-,$(CLUSTER_TARGETS))
$(addprefix cluster-,$(CLUSTER_TARGETS)): cluster-%:
	@$(cluster_make) $*
