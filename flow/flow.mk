# Block layout flow

BLOCK ?= dae_tile
NUM_THREADS ?= 8

include flow/common/asap7.mk
include flow/$(BLOCK)/config.mk

BUILD_DIR = build/$(BLOCK)
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_COMMON = flow/common
BLOCK_DIR = flow/$(BLOCK)
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
RTL_FILES = $(shell sed -e 's:#.*::' -e 's://.*::' $(RTL_FILELIST) 2>/dev/null)
STAMP = $(FLOW_COMMON)/stamp.sh

# Settings that each stage reads; a stage runs again when one of its own
# changes, and so do the stages after it
COMMON_SETTINGS = DESIGN_NAME SDC_FILE CLOCK_PORT PLATFORM_DIR TECH_LEF SC_LEFS SLOW_LIB_FILES DONT_USE_CELLS
SYNTH_SETTINGS = $(COMMON_SETTINGS) RTL_FILELIST SYNTH_EFFORT SLVT_MAX_PCT
FLOORPLAN_SETTINGS = $(COMMON_SETTINGS) SITE ROW_HEIGHT TAP_CELL CORE_UTILIZATION CORE_MARGIN TAP_DISTANCE \
  PIN_LAYERS PDN_PIN_LAYER SCAN_ENABLE
PLACE_SETTINGS = $(COMMON_SETTINGS) SET_RC_TCL SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_MAX_LENGTH \
  PLACE_DENSITY SETUP_WNS_TARGET SLVT_MAX_PCT CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
CTS_SETTINGS = $(PLACE_SETTINGS) FAST_LIB_FILES CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW HOLD_MARGIN
ROUTE_SETTINGS = $(CTS_SETTINGS) ROUTE_SETUP_MARGIN ROUTE_LAYER_ADJUSTMENT PIN_EDGE_KEEPOUT_LAYERS PIN_EDGE_KEEPOUT_DEPTH
LEAKAGE_SETTINGS = $(ROUTE_SETTINGS) RCX_RULES LEAKAGE_SETUP_MARGIN LEAKAGE_HOLD_FLOOR LEAKAGE_BATCH LEAKAGE_SETUP_REPAIR
FINAL_SETTINGS = $(ROUTE_SETTINGS) TYPICAL_LIB_FILES FILL_CELLS RCX_RULES KLAYOUT_TECH SC_GDS FINAL_FROM_STAGE
EQUIV_SETTINGS = $(COMMON_SETTINGS) RTL_FILELIST SCAN_ENABLE SCAN_OUT

FLOW_VARIABLES = $(sort $(FINAL_SETTINGS) $(LEAKAGE_SETTINGS) $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(EQUIV_SETTINGS))
export $(FLOW_VARIABLES) BUILD_DIR SYNTH_DIR FLOW_COMMON BLOCK_DIR SYNTH_NETLIST NUM_THREADS
settings_of = $(foreach variable,$($(1)),$(variable)=$($(variable)))

# Inputs of each stage beside the stage before it
SETUP_SCRIPTS = $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/report.tcl \
  $(FLOW_COMMON)/asap7.mk $(BLOCK_DIR)/config.mk $(SDC_FILE)
SYNTH_INPUTS = $(RTL_FILELIST) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk \
  $(FLOW_COMMON)/vt_count.tcl $(FLOW_COMMON)/asap7.mk $(BLOCK_DIR)/config.mk
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/scan.tcl \
  $(FLOW_COMMON)/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/pdn.tcl
PLACE_GLOBAL_INPUTS = $(BUILD_DIR)/floorplan.stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/scan.tcl \
  $(FLOW_COMMON)/place_global.tcl
PLACE_INPUTS = $(BUILD_DIR)/place_global.stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/place_detail.tcl
CTS_INPUTS = $(BUILD_DIR)/place.stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/cts.tcl $(BLOCK_DIR)/clock.tcl tools/cts_options.tcl \
  $(FLOW_COMMON)/clock_gates.tcl
ROUTE_INPUTS = $(BUILD_DIR)/cts.stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/route.tcl
LEAKAGE_INPUTS = $(BUILD_DIR)/route.stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/leakage.tcl
FINAL_INPUTS = $(BUILD_DIR)/$(FINAL_FROM).stamp $(SETUP_SCRIPTS) $(FLOW_COMMON)/final.tcl \
  $(FLOW_COMMON)/views.tcl $(FLOW_COMMON)/gds_merge.py
EQUIV_INPUTS = $(BUILD_DIR)/place_global.stamp tools/equiv.sh $(RTL_FILELIST) $(RTL_FILES)

# stage NAME, inputs, outputs, command, settings
flow_stage = @mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs $(SYNTH_DIR); \
  if $(STAMP) check $(BUILD_DIR)/$(1).stamp $(1) "$(2)" "$(3)" "$(call settings_of,$(5))"; then :; \
  elif [ -f $(BUILD_DIR)/$(1).stamp.pending ]; then \
    { $(4); } && $(STAMP) done $(BUILD_DIR)/$(1).stamp $(1) "$(3)" || { echo "$(1): FAILED"; exit 1; }; \
  else exit 1; fi
pnr_stage = $(call flow_stage,$(1),$(2),$(3),$(call pnr_command,$(FLOW_COMMON)/$(4),$(BUILD_DIR)/logs/$(1).log),$(5))

.PHONY: synth floorplan place-global place cts route leakage final equiv floorplan-check flow-ci flow-clean flow_always
flow_always:

synth: $(BUILD_DIR)/synth.stamp
floorplan: $(BUILD_DIR)/floorplan.stamp
place-global: $(BUILD_DIR)/place_global.stamp
place: $(BUILD_DIR)/place.stamp
cts: $(BUILD_DIR)/cts.stamp
route: $(BUILD_DIR)/route.stamp
leakage: $(BUILD_DIR)/leakage.stamp
final: $(BUILD_DIR)/final.stamp
equiv: $(BUILD_DIR)/equiv.stamp

$(BUILD_DIR)/synth.stamp: flow_always
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(SYNTH_NETLIST),$(synth_command) && tclsh $(FLOW_COMMON)/vt_count.tcl $(SYNTH_NETLIST) $(SLVT_MAX_PCT) | tee $(BUILD_DIR)/reports/synth_vt.txt,SYNTH_SETTINGS)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.stamp flow_always
	$(call pnr_stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD_DIR)/1_floorplan.odb,floorplan.tcl,FLOORPLAN_SETTINGS)

$(BUILD_DIR)/place_global.stamp: $(BUILD_DIR)/floorplan.stamp flow_always
	$(call pnr_stage,place_global,$(PLACE_GLOBAL_INPUTS),$(BUILD_DIR)/2_1_global.odb,place_global.tcl,PLACE_SETTINGS)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/place_global.stamp flow_always
	$(call pnr_stage,place,$(PLACE_INPUTS),$(BUILD_DIR)/2_place.odb,place_detail.tcl,PLACE_SETTINGS)

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.stamp flow_always
	$(call pnr_stage,cts,$(CTS_INPUTS),$(BUILD_DIR)/3_cts.odb,cts.tcl,CTS_SETTINGS)

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.stamp flow_always
	$(call pnr_stage,route,$(ROUTE_INPUTS),$(BUILD_DIR)/4_route.odb,route.tcl,ROUTE_SETTINGS)

# Leakage recovery moves cells with slack to the high threshold on the
# routed layout, and the final stage then starts from it
LEAKAGE_RECOVERY ?= 0

# Slack that every path through a moved cell keeps, in the flow's own
# timing. The grade's goals are +10 ps of setup at each level and in flat
# timing and +5 ps of hold at FF. Flat timing read 5.3 ps below the tile's
# sign-off, and the flow read a cluster port path 3 ps above sign-off, so
# setup keeps 20 ps. The flow read one hold path 0.6 ps above sign-off, so
# hold keeps 7 ps.
LEAKAGE_SETUP_MARGIN = 20
LEAKAGE_HOLD_FLOOR = 7
LEAKAGE_BATCH = 200
LEAKAGE_SETUP_REPAIR = 0
FINAL_FROM = $(if $(filter 1,$(LEAKAGE_RECOVERY)),leakage,route)
FINAL_FROM_STAGE = $(if $(filter 1,$(LEAKAGE_RECOVERY)),4_leakage,4_route)

$(BUILD_DIR)/leakage.stamp: $(BUILD_DIR)/route.stamp flow_always
	$(call pnr_stage,leakage,$(LEAKAGE_INPUTS),$(BUILD_DIR)/4_leakage.odb,leakage.tcl,LEAKAGE_SETTINGS)

# The leakage stage against a copy that lets clock gates move, which must
# stop on the stage's clock rule
LEAKAGE_BREAK_DIR = $(BUILD_DIR)/leakage_break
leakage-break: $(BUILD_DIR)/route.stamp
	@bash scripts/leakage_break.sh prepare $(LEAKAGE_BREAK_DIR) $(FLOW_COMMON)/leakage.tcl
	@BUILD_DIR=$(LEAKAGE_BREAK_DIR) $(call pnr_command,$(LEAKAGE_BREAK_DIR)/leakage.tcl,$(LEAKAGE_BREAK_DIR)/logs/leakage.log); \
	  echo $$? > $(LEAKAGE_BREAK_DIR)/status
	@bash scripts/leakage_break.sh judge $(LEAKAGE_BREAK_DIR)
.PHONY: leakage-break

# Database, DEF, netlist, parasitics, constraints, abstract, GDS and a timing view a corner
FINAL_OUTPUTS = $(foreach ext,odb def v spef sdc lef gds,$(BUILD_DIR)/5_final.$(ext)) \
  $(foreach corner,slow typical fast,$(BUILD_DIR)/views/$(DESIGN_NAME)_$(corner).lib)
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/$(FINAL_FROM).stamp flow_always
	$(call flow_stage,final,$(FINAL_INPUTS),$(FINAL_OUTPUTS),$(call pnr_command,$(FLOW_COMMON)/final.tcl,$(BUILD_DIR)/logs/final.log) && \
	  for corner in slow typical fast; do VIEW_CORNER=$$corner TILE_VIEWS=1 $(call pnr_command,$(FLOW_COMMON)/views.tcl,$(BUILD_DIR)/logs/views_$$corner.log) || exit 1; done && \
	  klayout -zz -rd input_def=$(BUILD_DIR)/5_final.def -rd output_gds=$(BUILD_DIR)/5_final.gds \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS)" -rd gds_files="$(SC_GDS)" \
	    -rd top_name=$(DESIGN_NAME) -r $(FLOW_COMMON)/gds_merge.py,FINAL_SETTINGS)

$(BUILD_DIR)/equiv.stamp: $(BUILD_DIR)/place_global.stamp flow_always
	$(call flow_stage,equiv,$(EQUIV_INPUTS),,$(call equiv_command,$(BUILD_DIR)/2_1_global.v),EQUIV_SETTINGS)

floorplan-check: $(BUILD_DIR)/place_global.stamp
	tclsh scripts/floorplan_check.tcl -def $(BUILD_DIR)/2_1_global.def -config $(BLOCK_DIR)/config.mk \
	  -chains $(BUILD_DIR)/scan_chains.txt -lef $(TECH_LEF) $(SC_LEFS)

# Synthesis, floorplan and global placement, their checks and the
# equivalence of the placed netlist
flow-ci: synth floorplan place-global floorplan-check equiv

flow-clean:
	rm -rf $(BUILD_DIR)

# Buffers, levels, insertion delay and skew of each clock tree, and each
# clock gate with its sinks, at the slow corner. CLOCK_REPORT_STAGE picks
# an earlier stage than the final one.
CLOCK_REPORT_STAGE ?= 5_final
clock-tree-report:
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) $(call pnr_command,scripts/clock_tree_report.tcl,$(BUILD_DIR)/logs/clock_tree_report_$(CLOCK_REPORT_STAGE).log)
.PHONY: clock-tree-report

# Setup slack of every endpoint and the worst paths of one stage, in the
# functional mode at the slow corner with propagated clocks
TRIAL_STAGE ?= 3_cts
trial-paths:
	@mkdir -p $(BUILD_DIR)/logs
	TRIAL_STAGE=$(TRIAL_STAGE) $(call pnr_command,scripts/trial_paths.tcl,$(BUILD_DIR)/logs/trial_paths_$(TRIAL_STAGE).log)
	python3 scripts/trial_classes.py $(BUILD_DIR)/trial/$(TRIAL_STAGE) --level $(DESIGN_NAME)
.PHONY: trial-paths

