# Testbench runs

-include tools/sim.mk

TB_TOP := graph_cluster_tb
TB_BUILD := build/tb
TB_RTL_LIST ?= rtl/graph_cluster.f
TB_BENCH_LIST ?= tb/bench.f tb/gate_checks.f tb/response_gate_checks.f
TB_RUN_LIST := tb/runs.f
TEST ?=
SIMULATORS ?= two four
TB_DEFINES ?= +define+BENCH_WHITE_BOX

# Run at the core clock period that the cluster's constraints set, as
# sign-off does, by way of the design description
SIM_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("designs/graph_cluster.json"))["clocks"][0]["period_ns"])')
ifeq ($(SIM_PERIOD_NS),)
$(error tb.mk: no core clock period in designs/graph_cluster.json)
endif

strip_list = $(shell sed -e 's:#.*::' -e 's://.*::' $(1) 2>/dev/null)
TB_SOURCES = $(call strip_list,$(TB_RTL_LIST)) $(call strip_list,$(TB_BENCH_LIST))

$(TB_BUILD)/files.f: $(TB_RTL_LIST) $(TB_BENCH_LIST) tb/tb.mk | $(TB_BUILD)
	@printf '%s\n' $(TB_DEFINES) $(TB_SOURCES) > $@

$(TB_BUILD):
	@mkdir -p $@

$(TB_BUILD)/two_state/bench: $(TB_BUILD)/files.f $(TB_SOURCES) $(SIM_CELL_MODELS)
	@echo "sim: building the two-state bench"
	@$(call sim_two_state_build,$(TB_BUILD)/files.f,$(TB_BUILD)/two_state)

# Runs are the lines of tb/runs.f, or those whose test is $(TEST), or else
# +test=$(TEST) alone. A run is named after its plusargs.
sim: $(TB_BUILD)/files.f $(if $(filter two,$(SIMULATORS)),$(TB_BUILD)/two_state/bench)
	@mkdir -p $(TB_BUILD)/logs; \
	runs=$$(sed -e 's:#.*::' -e '/^\s*$$/d' $(TB_RUN_LIST)); \
	if [ -n "$(TEST)" ]; then \
	  chosen=$$(printf '%s\n' "$$runs" | grep -E -e '(^| )\+test=$(TEST)( |$$)'); \
	  runs=$${chosen:-+test=$(TEST)}; \
	fi; \
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(printf '%s' "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  for simulator in $(SIMULATORS); do \
	    log=$(TB_BUILD)/logs/$$name.$$simulator.log; \
	    start=$$(date +%s.%N); \
	    if [ $$simulator = two ]; then \
	      $(call sim_two_state_run,$(TB_BUILD)/two_state,$$args,$$log); \
	    else \
	      $(call sim_four_state_run,$(TB_BUILD)/files.f,$$args,$$log,$(TB_BUILD)/four_state); \
	    fi; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    figures=$$(grep -E '^FIGURE (cycles|edge_updates_per_kcycle) ' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	    if $(call sim_log_passed,$$log); then \
	      passed=$$((passed + 1)); printf 'PASS %-24s %-5s %6.2f s  %s\n' "$$name" $$simulator $$seconds "$$figures"; \
	    else \
	      failed=$$((failed + 1)); printf 'FAIL %-24s %-5s %6.2f s  %s\n' "$$name" $$simulator $$seconds "$$log"; \
	      grep -m 3 -E '$(sim_failure_pattern)' $$log | sed -e 's/^/     /'; \
	    fi; \
	  done; \
	done <<< "$$runs"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each white-box check against a copy of the design that breaks its rule
white-box-breaks:
	@bash scripts/white_box_breaks.sh

.PHONY: sim white-box-breaks
