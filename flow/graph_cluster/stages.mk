# graph_cluster layout stages

SHELL := /bin/bash
NUM_THREADS ?= 8

include flow/common/asap7.mk
include flow/graph_cluster/config.mk
include tools/tools.mk

BUILD_DIR = build/graph_cluster
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_COMMON = flow/common
BLOCK_DIR = flow/graph_cluster
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
STAMP = $(FLOW_COMMON)/stamp.sh
RTL_FILES = $(shell sed -e 's:#.*::' -e 's://.*::' $(RTL_FILELIST) 2>/dev/null)
TILE_HOT_FILE = $(BUILD_DIR)/tile_hot.tcl

# Variables that the stage scripts read
FLOW_VARIABLES = DESIGN_NAME RTL_FILELIST SDC_FILE CLOCK_PORT PLATFORM_DIR TECH_LEF SC_LEFS SC_GDS \
  SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES SET_RC_TCL RCX_RULES KLAYOUT_TECH DONT_USE_CELLS \
  SITE ROW_HEIGHT TAP_CELL FILL_CELLS SLVT_MAX_PCT SYNTH_EFFORT \
  TILE_MODULE TILE_LEF TILE_SLOW_LIB TILE_FAST_LIB TILE_TYPICAL_LIB TILE_GDS TILE_PLACED_DEF \
  TILE_SYNTH_NETLIST TILE_RTL_DIR \
  CHANNEL_WIDTH SPINE_HEIGHT MACRO_HALO TAP_DISTANCE PASS_BAND_HEIGHT PASS_STAGE_WIDTH MAX_CHANNEL_WIDTH \
  NORTH_PIN_LAYER SOUTH_PIN_LAYER SIDE_PIN_LAYERS PIN_TRACK_STEP \
  PDN_STRAP_PITCH PDN_M7_WIDTH PDN_M7_OFFSET PDN_MESH_WIDTH PDN_MESH_PITCH CROSSBAR_HALF_WIDTH TILE_HOT_PATTERNS \
  BUMP_PITCH BUMP_PAD SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CORE_FIRST SCAN_CORE_CHAINS SCAN_RING_FIRST \
  SCAN_RING_CHAINS SCAN_MAX_LENGTH RING_CLOCK_PORT PLACE_DENSITY MAX_ROW_UTILIZATION SETUP_WNS_TARGET \
  CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CLOCK_WIRE_LAYER HOLD_MARGIN \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER TOP_SUPPLY_LAYER ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_SEED
export $(FLOW_VARIABLES) BUILD_DIR SYNTH_DIR FLOW_COMMON BLOCK_DIR SYNTH_NETLIST NUM_THREADS TILE_HOT_FILE
FLOW_SETTINGS = $(foreach variable,$(FLOW_VARIABLES),$(variable)=$($(variable)))

# Leakage recovery runs between routing and the final stage, with the
# tile's margins. The settings stand here and not in config.mk, which every
# stage reads, so that LEAKAGE_RECOVERY=0 leaves the routed layout current.
# The stage first repairs setup by threshold swaps up to the margin, since
# routing can cost the spine's port paths 20 ps that the router's estimate
# had kept.
LEAKAGE_RECOVERY = 1
LEAKAGE_SETUP_REPAIR = 1
LEAKAGE_SETUP_MARGIN = 20
LEAKAGE_HOLD_FLOOR = 7
LEAKAGE_BATCH = 200
LEAKAGE_VARIABLES = LEAKAGE_SETUP_MARGIN LEAKAGE_HOLD_FLOOR LEAKAGE_BATCH LEAKAGE_SETUP_REPAIR
FINAL_FROM = $(if $(filter 1,$(LEAKAGE_RECOVERY)),leakage,route)
FINAL_FROM_STAGE = $(if $(filter 1,$(LEAKAGE_RECOVERY)),4_leakage,4_route)
export $(LEAKAGE_VARIABLES) FINAL_FROM_STAGE
LEAKAGE_SETTINGS = $(foreach variable,$(LEAKAGE_VARIABLES),$(variable)=$($(variable)))
FINAL_SETTINGS = FINAL_FROM_STAGE=$(FINAL_FROM_STAGE)

# Inputs of each stage beside the stage before it
SETUP_SCRIPTS = $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/report.tcl \
  $(FLOW_COMMON)/asap7.mk $(BLOCK_DIR)/config.mk $(BLOCK_DIR)/views.tcl $(BLOCK_DIR)/report.tcl $(SDC_FILE) $(TILE_LEF) $(TILE_SLOW_LIB)
SYNTH_INPUTS = $(RTL_FILELIST) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk \
  $(FLOW_COMMON)/asap7.mk $(BLOCK_DIR)/config.mk $(BLOCK_DIR)/tile_box.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/scan.tcl \
  $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/run_floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/regions.tcl \
  $(BLOCK_DIR)/pdn.tcl $(BLOCK_DIR)/pins.tcl $(wildcard $(TILE_HOT_FILE))
PLACE_GLOBAL_INPUTS = $(BUILD_DIR)/floorplan.stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/scan.tcl \
  $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/run_place_global.tcl
PLACE_INPUTS = $(BUILD_DIR)/place_global.stamp $(SETUP_SCRIPTS) $(BLOCK_DIR)/run_place_detail.tcl
CTS_INPUTS = $(BUILD_DIR)/place.stamp $(SETUP_SCRIPTS) $(TILE_FAST_LIB) $(BLOCK_DIR)/run_cts.tcl $(BLOCK_DIR)/clock.tcl tools/cts_options.tcl \
  $(FLOW_COMMON)/clock_gates.tcl
ROUTE_INPUTS = $(BUILD_DIR)/cts.stamp $(SETUP_SCRIPTS) $(TILE_FAST_LIB) $(BLOCK_DIR)/run_route.tcl
LEAKAGE_INPUTS = $(BUILD_DIR)/route.stamp $(SETUP_SCRIPTS) $(TILE_FAST_LIB) $(FLOW_COMMON)/leakage.tcl
FINAL_INPUTS = $(BUILD_DIR)/$(FINAL_FROM).stamp $(SETUP_SCRIPTS) $(BLOCK_DIR)/run_final.tcl \
  $(FLOW_COMMON)/gds_merge.py $(TILE_GDS)

# stage NAME, inputs, outputs, command, the stage's own settings
flow_stage = @mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs $(SYNTH_DIR); \
  if $(STAMP) check $(BUILD_DIR)/$(1).stamp $(1) "$(2)" "$(3)" "$(FLOW_SETTINGS)$(if $(5), $(5))"; then :; \
  elif [ -f $(BUILD_DIR)/$(1).stamp.pending ]; then \
    { $(4); } && $(STAMP) done $(BUILD_DIR)/$(1).stamp $(1) "$(3)" || { echo "$(1): FAILED"; exit 1; }; \
  else exit 1; fi
pnr_stage = $(call flow_stage,$(1),$(2),$(3),$(call pnr_command,$(BLOCK_DIR)/$(4),$(BUILD_DIR)/logs/$(1).log))

.PHONY: synth early-netlist tile-hot floorplan place-global place cts route leakage final power-sources check flat-timing \
  net-report flow_always
flow_always:

synth: $(BUILD_DIR)/synth.stamp
floorplan: $(BUILD_DIR)/floorplan.stamp
place-global: $(BUILD_DIR)/place_global.stamp
place: $(BUILD_DIR)/place.stamp
cts: $(BUILD_DIR)/cts.stamp
route: $(BUILD_DIR)/route.stamp
leakage: $(BUILD_DIR)/leakage.stamp
final: $(BUILD_DIR)/final.stamp

# The tiles stay instances of a macro. Synthesis reads the tile's slow view
# last, as a macro, and leaves out the tile's RTL, so that the top's paths
# into the tiles are timed. Before the tile has views, as in CI, a view with
# the tile's pins alone, taken from its synthesized netlist, stands in.
SYNTH_FILES = $(SYNTH_DIR)/files.f
TILE_BOX_LIB = $(BUILD_DIR)/tile_box.lib
$(BUILD_DIR)/synth.stamp: flow_always
	$(call flow_stage,synth,$(SYNTH_INPUTS) $(wildcard $(TILE_SLOW_LIB) $(TILE_SYNTH_NETLIST)),$(SYNTH_NETLIST), \
	  if [ -f $(TILE_SLOW_LIB) ]; then \
	    tile_view=$(TILE_SLOW_LIB); \
	  elif [ -f $(TILE_SYNTH_NETLIST) ]; then \
	    tclsh $(BLOCK_DIR)/tile_box.tcl $(TILE_SYNTH_NETLIST) $(TILE_BOX_LIB) $(TILE_MODULE) && tile_view=$(TILE_BOX_LIB); \
	  else \
	    echo "synth: FAILED: neither $(TILE_SLOW_LIB) nor $(TILE_SYNTH_NETLIST) exists so synthesize the tile first"; false; \
	  fi && \
	  grep -v '^$(TILE_RTL_DIR)/' $(RTL_FILELIST) > $(SYNTH_FILES) && \
	  export SLOW_LIB_FILES="$(SLOW_LIB_FILES) $$tile_view" RTL_FILELIST=$(SYNTH_FILES) && \
	  $(synth_command) && tclsh $(FLOW_COMMON)/vt_count.tcl $(SYNTH_NETLIST) $(SLVT_MAX_PCT) | tee $(BUILD_DIR)/reports/synth_vt.txt)

# The netlist that the early sign-off run reads in CI
early-netlist: $(BUILD_DIR)/synth.stamp
	@mkdir -p $(BUILD_DIR)/ci
	cp $(SYNTH_NETLIST) $(BUILD_DIR)/ci/synth.v
	@echo "early-netlist: $(BUILD_DIR)/ci/synth.v"

# Where the tile's lanes and update buffer sit, from its placement, for the
# denser straps above them
tile-hot: $(TILE_HOT_FILE)
$(TILE_HOT_FILE): $(TILE_PLACED_DEF) $(BLOCK_DIR)/tile_hot.tcl
	@mkdir -p $(BUILD_DIR)/logs
	$(call pnr_command,$(BLOCK_DIR)/tile_hot.tcl,$(BUILD_DIR)/logs/tile_hot.log)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.stamp $(if $(wildcard $(TILE_PLACED_DEF)),$(TILE_HOT_FILE)) flow_always
	$(call pnr_stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD_DIR)/1_floorplan.odb,run_floorplan.tcl)

$(BUILD_DIR)/place_global.stamp: $(BUILD_DIR)/floorplan.stamp flow_always
	$(call pnr_stage,place_global,$(PLACE_GLOBAL_INPUTS),$(BUILD_DIR)/2_1_global.odb,run_place_global.tcl)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/place_global.stamp flow_always
	$(call pnr_stage,place,$(PLACE_INPUTS),$(BUILD_DIR)/2_place.odb $(BUILD_DIR)/2_place.def,run_place_detail.tcl)

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.stamp flow_always
	$(call pnr_stage,cts,$(CTS_INPUTS),$(BUILD_DIR)/3_cts.odb,run_cts.tcl)

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.stamp flow_always
	$(call pnr_stage,route,$(ROUTE_INPUTS),$(BUILD_DIR)/4_route.odb,run_route.tcl)

# Spine cells with slack move to the high threshold on the routed layout,
# and the final stage then starts from it
$(BUILD_DIR)/leakage.stamp: $(BUILD_DIR)/route.stamp flow_always
	$(call flow_stage,leakage,$(LEAKAGE_INPUTS),$(BUILD_DIR)/4_leakage.odb,$(call pnr_command,$(FLOW_COMMON)/leakage.tcl,$(BUILD_DIR)/logs/leakage.log),$(LEAKAGE_SETTINGS))

# The leakage stage against a copy that lets clock gates move, which must
# stop on the stage's clock rule
LEAKAGE_BREAK_DIR = $(BUILD_DIR)/leakage_break
leakage-break: $(BUILD_DIR)/route.stamp
	@bash scripts/leakage_break.sh prepare $(LEAKAGE_BREAK_DIR) $(FLOW_COMMON)/leakage.tcl
	@BUILD_DIR=$(LEAKAGE_BREAK_DIR) $(call pnr_command,$(LEAKAGE_BREAK_DIR)/leakage.tcl,$(LEAKAGE_BREAK_DIR)/logs/leakage.log); \
	  echo $$? > $(LEAKAGE_BREAK_DIR)/status
	@bash scripts/leakage_break.sh judge $(LEAKAGE_BREAK_DIR)
.PHONY: leakage-break

# Database, DEF, netlist, parasitics and GDS with the tiles merged in
FINAL_OUTPUTS = $(foreach ext,odb def v spef gds,$(BUILD_DIR)/5_final.$(ext))
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/$(FINAL_FROM).stamp flow_always
	$(call flow_stage,final,$(FINAL_INPUTS),$(FINAL_OUTPUTS),$(call pnr_command,$(BLOCK_DIR)/run_final.tcl,$(BUILD_DIR)/logs/final.log) && \
	  klayout -zz -rd input_def=$(BUILD_DIR)/5_final.def -rd output_gds=$(BUILD_DIR)/5_final.gds \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(abspath $(TILE_LEF))" \
	    -rd gds_files="$(SC_GDS) $(abspath $(TILE_GDS))" -rd top_name=$(DESIGN_NAME) -r $(FLOW_COMMON)/gds_merge.py,$(FINAL_SETTINGS))

# The bump feed points for sign-off's drop analysis, on the floorplan's mesh
power-sources: $(BUILD_DIR)/power_sources.toml
$(BUILD_DIR)/power_sources.toml: $(BUILD_DIR)/floorplan.stamp $(BLOCK_DIR)/power_sources.tcl
	$(call pnr_command,$(BLOCK_DIR)/power_sources.tcl,$(BUILD_DIR)/logs/power_sources.log)

# The top's own floorplan check, on the detailed placement. A scan hop
# from flop to flop may be at most SCAN_HOP_LIMIT um long. A hop across the
# pass-through band is about 20 um, and a turn in a sparse column up to
# about 47 um, while the hop that left a scan input at the far end of an
# output net was 75 um.
SCAN_HOP_LIMIT = 60
check: $(BUILD_DIR)/place.stamp
	SCAN_HOP_LIMIT=$(SCAN_HOP_LIMIT) CHECK_STAGE=2_place $(call pnr_command,scripts/cluster_floorplan_check.tcl,$(BUILD_DIR)/logs/floorplan_check.log)

# Driver, loads, routed length and slow-corner slews of the nets named in
# NET_REPORT_NETS, on the final layout
net-report:
	@mkdir -p $(BUILD_DIR)/logs
	NET_REPORT_NETS='$(NET_REPORT_NETS)' $(call pnr_command,scripts/net_report.tcl,$(BUILD_DIR)/logs/net_report.log)

# Timing across both levels, in every mode, from each level's final
# netlist and parasitics. Sign-off's own netlists and parasitics can stand
# in for the flow's, by these four variables.
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/5_final.v
FLAT_TOP_SPEF ?= $(BUILD_DIR)/5_final.spef
FLAT_TILE_NETLIST ?= build/dae_tile/5_final.v
FLAT_TILE_SPEF ?= build/dae_tile/5_final.spef
# Release 1.3 holds flat timing to the same margins as each level at the
# speed grade: setup at least +10 ps and hold at least +5 ps.
FLAT_SETUP_MIN_PS ?= 10
FLAT_HOLD_MIN_PS ?= 5
export FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SETUP_MIN_PS FLAT_HOLD_MIN_PS
flat-timing:
	@mkdir -p $(BUILD_DIR)/flat $(BUILD_DIR)/logs
	@status=0; for mode in func shift capture; do \
	  export SIGNOFF_MODE=$$mode; \
	  $(call pnr_command,scripts/flat_timing.tcl,$(BUILD_DIR)/logs/flat_timing_$$mode.log) || status=1; \
	done; exit $$status

# Abstract and one timing view a corner, each corner in a session of its own
VIEWS_OUTPUTS = $(BUILD_DIR)/5_final.lef $(foreach corner,slow typical fast,$(BUILD_DIR)/views/$(DESIGN_NAME)_$(corner).lib)
VIEWS_INPUTS = $(BUILD_DIR)/final.stamp $(SETUP_SCRIPTS) $(BLOCK_DIR)/run_views.tcl $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB)
views: $(BUILD_DIR)/views.stamp
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.stamp flow_always
	$(call flow_stage,views,$(VIEWS_INPUTS),$(VIEWS_OUTPUTS),for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner CLUSTER_VIEWS=1 $(call pnr_command,$(BLOCK_DIR)/run_views.tcl,$(BUILD_DIR)/logs/views_$$corner.log) || exit 1; done)
.PHONY: views

# Buffers, levels, insertion delay and skew of each clock tree, and each
# clock gate with its sinks, at the slow corner
CLOCK_REPORT_STAGE ?= 5_final
clock-tree-report:
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) $(call pnr_command,scripts/clock_tree_report.tcl,$(BUILD_DIR)/logs/clock_tree_report_$(CLOCK_REPORT_STAGE).log)
.PHONY: clock-tree-report

# Setup slack of every endpoint and the worst paths of one stage
TRIAL_STAGE ?= 3_cts
trial-paths:
	@mkdir -p $(BUILD_DIR)/logs
	TRIAL_STAGE=$(TRIAL_STAGE) $(call pnr_command,scripts/trial_paths.tcl,$(BUILD_DIR)/logs/trial_paths_$(TRIAL_STAGE).log)
	python3 scripts/trial_classes.py $(BUILD_DIR)/trial/$(TRIAL_STAGE) --level $(DESIGN_NAME)
.PHONY: trial-paths

