# Project checks beyond sign-off

LEVEL ?= dae_tile
CHECK_LEVELS = dae_tile graph_cluster
TILE_LEVEL = dae_tile
CLUSTER_LEVEL = graph_cluster
CHECKS_THREADS ?= 4
CHECKS_DIR ?= build/checks

-include tools/checks.mk

check_level = $(if $(filter $(LEVEL),$(CHECK_LEVELS)),,$(error LEVEL must be one of $(CHECK_LEVELS), not '$(LEVEL)'))

# Newest netlist of a level from global placement on, so that it matches
# the chain file that global placement writes
newest_netlist = $(firstword $(shell ls -t build/$(1)/[2-5]_*.v 2>/dev/null) build/$(1)/2_1_global.v)

# Kit cell models. dff.v defines the SEQ file's flops a second time.
ASAP7_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(ASAP7_MODEL_DIR)/*.v))

# scan shift through every chain
SCAN_NETLIST ?= $(call newest_netlist,$(LEVEL))
SCAN_TILE_NETLIST ?= $(call newest_netlist,$(TILE_LEVEL))
SCAN_DIR = $(CHECKS_DIR)/scan/$(LEVEL)
scan_tile_args = $(if $(filter $(TILE_LEVEL),$(LEVEL)),,--tile-netlist $(SCAN_TILE_NETLIST) \
  --tile-chains build/$(TILE_LEVEL)/scan_chains.txt --tile-module $(TILE_LEVEL))

scan-check:
	$(check_level)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift/scan_check.py prepare --netlist $(SCAN_NETLIST) \
	  --chains build/$(LEVEL)/scan_chains.txt $(scan_tile_args) --out $(SCAN_DIR)
	@echo "scan: simulating the shift, log in $(SCAN_DIR)/shift.log"
	@$(call scan_sim_command,$(SCAN_DIR)/files.f,$(SCAN_DIR)/shift.log)
	python3 scripts/scan_shift/scan_check.py judge --out $(SCAN_DIR) --log $(SCAN_DIR)/shift.log

# virus against sustained workload, from sign-off power runs
VIRUS_RATIO_MIN = 1.3
POWER_RUN_VARIABLE = power_run
POWER_PLUSARGS_VARIABLE = power_plusargs

# The workload again with a random flit on the ring in every ring_clk cycle.
# Its ratio is reported and not judged, and at the cluster its power is held to a goal.
RING_LOAD_PERCENT = 100
RING_LOAD_RUN = workload_ring

# Goals of the sustained power at each level at the 909 ps speed grade,
# beside the ratio. The cluster's goals ask for leakage recovery on the
# spine: release 1.3's layout draws about 22.68 mW with the bench at 909 ps.
POWER_GOAL_MW_dae_tile = 2.20
POWER_GOAL_MW_graph_cluster = 22.60
POWER_GOAL_RING_MW_graph_cluster = 29.0
power_goal_args = --max-workload-mw $(POWER_GOAL_MW_$(LEVEL)) \
  $(if $(POWER_GOAL_RING_MW_$(LEVEL)),--max-loaded-mw $(POWER_GOAL_RING_MW_$(LEVEL)))

# POWER_RATIO_FLAGS=--reuse judges runs already in the folder
POWER_RATIO_FLAGS ?=

# The top counts each tile with the tile's own power in the same bench run,
# so the tile's runs go first.
power_ratio_macros = $(if $(filter $(TILE_LEVEL),$(LEVEL)),,--macro $(TILE_LEVEL)=$(CHECKS_DIR)/power/$(TILE_LEVEL))

power-ratio:
	$(check_level)
	python3 scripts/power_ratio.py --level $(LEVEL) --config signoff/$(LEVEL).toml \
	  --variable $(POWER_RUN_VARIABLE) --workload workload --virus virus --min-ratio $(VIRUS_RATIO_MIN) \
	  --loaded $(RING_LOAD_RUN) --loaded-run workload --loaded-plusargs +ring_load_percent=$(RING_LOAD_PERCENT) \
	  --loaded-says "ring: a flit in $(RING_LOAD_PERCENT)% of ring_clk cycles" --plusargs-variable $(POWER_PLUSARGS_VARIABLE) \
	  $(power_ratio_macros) $(power_goal_args) $(POWER_RATIO_FLAGS) --threads $(CHECKS_THREADS) --out $(CHECKS_DIR)/power/$(LEVEL)

# activity of each power run as SAIF, over the window that sign-off's power
# counted, and read back on the final netlists
ACTIVITY_DIR = $(CHECKS_DIR)/activity/$(LEVEL)
ACTIVITY_RUNS = workload virus $(RING_LOAD_RUN)
ACTIVITY_POWER_TOLERANCE = 5
activity_blocks = $(if $(filter $(TILE_LEVEL),$(LEVEL)),,--block $(TILE_LEVEL)=build/$(TILE_LEVEL)/5_final.v)
activity_netlists = --netlist build/$(LEVEL)/5_final.v $(if $(filter $(TILE_LEVEL),$(LEVEL)),,--netlist build/$(TILE_LEVEL)/5_final.v)

activity-saif:
	$(check_level)
	@for run in $(ACTIVITY_RUNS); do \
	  work=$(ACTIVITY_DIR)/work/$$run; \
	  rm -rf $$work $(ACTIVITY_DIR)/$$run.saif; \
	  python3 scripts/activity_saif.py prepare --level $(LEVEL) --config signoff/$(LEVEL).toml --run $$run \
	    --power-dir $(CHECKS_DIR)/power --netlist build/$(LEVEL)/5_final.v $(activity_blocks) --out $$work || exit 1; \
	  echo "activity: $$run: simulating the final netlist, log in $$work/sim.log"; \
	  $(call activity_sim_command,$$work); \
	  python3 scripts/activity_saif.py finish --window $$work/window --scope $$work/scope --status $$work/status \
	    --log $$work/sim.log --raw $$work/raw.saif $(activity_netlists) --saif $(ACTIVITY_DIR)/$$run.saif || exit 1; \
	  echo "activity: $$run: reading it on the final netlist, log in $$work/read.log"; \
	  ( set -a; . $$work/read.env; ACTIVITY_SAIF=$(ACTIVITY_DIR)/$$run.saif; ACTIVITY_LIBERTY="$(SLOW_LIB_FILES)"; \
	    ACTIVITY_UNANNOTATED_MAX=0; ACTIVITY_POWER_TOLERANCE=$(ACTIVITY_POWER_TOLERANCE); \
	    openroad -no_init -exit scripts/activity_read.tcl ) > $$work/read.log 2>&1; status=$$?; \
	  grep -E '^activity read:' $$work/read.log; \
	  [ $$status -eq 0 ] || { grep -m5 -E 'ERROR|Error' $$work/read.log; exit 1; }; \
	done
	@echo "activity: SAIF files in $(ACTIVITY_DIR)"
.PHONY: activity-saif

# drop maps from the last whole sign-off run of a level
IR_NETS = VDD VSS
IR_SIGNOFF_DIR ?= build/signoff/$(LEVEL)

ir-maps:
	$(check_level)
	python3 scripts/ir_map.py --level $(LEVEL) --ir-dir $(IR_SIGNOFF_DIR)/ir --limits signoff/$(LEVEL).limits.toml \
	  --liberty $(firstword $(SLOW_LIB_FILES)) --nets $(IR_NETS) --out $(CHECKS_DIR)/ir/$(LEVEL)

# placed cells of the whole cluster against the plan
PLANNED_CELLS = 236000

cluster-cells:
	python3 scripts/cluster_cells.py --tile-def build/$(TILE_LEVEL)/5_final.def --top-def build/$(CLUSTER_LEVEL)/5_final.def \
	  --tile-module $(TILE_LEVEL) --planned $(PLANNED_CELLS)

.PHONY: scan-check power-ratio ir-maps cluster-cells

# Layout pictures, drawn from the final DEF of each level
doc/pictures/dae_tile.png: build/dae_tile/5_final.def scripts/layout_picture.tcl
	mkdir -p doc/pictures
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.16 PICTURE_BLOCK_LEFS= QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl

doc/pictures/graph_cluster.png: build/$(CLUSTER_LEVEL)/5_final.def build/dae_tile/5_final.lef scripts/layout_picture.tcl
	mkdir -p doc/pictures
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.7 PICTURE_BLOCK_LEFS=build/dae_tile/5_final.lef QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl

pictures: doc/pictures/dae_tile.png doc/pictures/graph_cluster.png
.PHONY: pictures

# IR maps for the documents, from make ir-maps
ir-pictures:
	for net in $(IR_NETS); do \
	  cp $(CHECKS_DIR)/ir/dae_tile/$$net.png doc/pictures/ir_dae_tile_$$net.png || exit 1; \
	  cp $(CHECKS_DIR)/ir/$(CLUSTER_LEVEL)/$$net.png doc/pictures/ir_graph_cluster_$$net.png || exit 1; done
.PHONY: ir-pictures

# power of each unit in the two runs of power-ratio
POWER_TABLE_DIR = $(CHECKS_DIR)/power/$(LEVEL)
POWER_TABLE_WORKLOAD ?= $(POWER_TABLE_DIR)/workload
POWER_TABLE_VIRUS ?= $(POWER_TABLE_DIR)/virus
POWER_TABLE_NETLIST ?= build/$(LEVEL)/5_final.v
POWER_TABLE_MACRO_LIBERTY ?= build/$(TILE_LEVEL)/views/$(TILE_LEVEL)_slow.lib
power_table_macros = $(if $(filter $(TILE_LEVEL),$(LEVEL)),,--macro-lef build/$(TILE_LEVEL)/5_final.lef \
  --macro-liberty $(POWER_TABLE_MACRO_LIBERTY))

power-table:
	$(check_level)
	python3 scripts/power_table.py --level $(LEVEL) --netlist $(POWER_TABLE_NETLIST) \
	  --liberty $(SLOW_LIB_FILES) $(power_table_macros) \
	  --workload $(POWER_TABLE_WORKLOAD) --virus $(POWER_TABLE_VIRUS) \
	  --csv $(POWER_TABLE_DIR)/units.csv --groups $(POWER_TABLE_DIR)/groups.csv
.PHONY: power-table

# IR drop hot spots of a level, with the cells under them and the straps over them
IR_HOTSPOT_BIN = $(if $(filter $(TILE_LEVEL),$(LEVEL)),5,10)
IR_HOTSPOT_COUNT = 5
IR_HOTSPOT_DIR ?= $(IR_SIGNOFF_DIR)/ir
IR_HOTSPOT_POWER ?= $(IR_SIGNOFF_DIR)/power/instances.tsv
IR_HOTSPOT_DEF ?= build/$(LEVEL)/5_final.def
ir_hotspot_macros = $(if $(filter $(TILE_LEVEL),$(LEVEL)),,--macro-lef build/$(TILE_LEVEL)/5_final.lef)

ir-hotspots:
	$(check_level)
	python3 scripts/ir_hotspots.py --level $(LEVEL) --ir-dir $(IR_HOTSPOT_DIR) --power $(IR_HOTSPOT_POWER) \
	  --def $(IR_HOTSPOT_DEF) $(ir_hotspot_macros) --liberty $(firstword $(SLOW_LIB_FILES)) \
	  --bin $(IR_HOTSPOT_BIN) --count $(IR_HOTSPOT_COUNT) --nets $(IR_NETS) --out $(CHECKS_DIR)/ir/$(LEVEL)/hotspots.rst
.PHONY: ir-hotspots

# Compare a level's views with a build of it from another commit, given as
# TILE_REFERENCE or CLUSTER_REFERENCE (that build's dae_tile or graph_cluster folder)
TILE_REFERENCE ?=
tile-compare:
	@[ -n "$(TILE_REFERENCE)" ] || { echo "tile-compare: FAILED: set TILE_REFERENCE to a dae_tile build folder"; exit 1; }
	python3 scripts/compare_block.py --block dae_tile --reference $(TILE_REFERENCE) --build build/dae_tile

CLUSTER_REFERENCE ?=
cluster-compare:
	@[ -n "$(CLUSTER_REFERENCE)" ] || { echo "cluster-compare: FAILED: set CLUSTER_REFERENCE to a graph_cluster build folder"; exit 1; }
	python3 scripts/compare_block.py --block graph_cluster --reference $(CLUSTER_REFERENCE) --build build/$(CLUSTER_LEVEL)
.PHONY: tile-compare cluster-compare
