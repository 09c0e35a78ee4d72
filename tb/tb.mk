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

# The clock probe bench is the sim bench with tb/clock_probe.sv bound in,
# built in its own folder. CLOCK_PROBE_BENCH can name another copy of the
# testbench.
CLOCK_PROBE_BUILD ?= $(TB_BUILD)/clock_probe
CLOCK_PROBE_BENCH ?= tb/graph_cluster_tb.sv
CLOCK_PROBE_SOURCES = $(call strip_list,$(TB_RTL_LIST)) \
  $(patsubst tb/graph_cluster_tb.sv,$(CLOCK_PROBE_BENCH),$(call strip_list,$(TB_BENCH_LIST) tb/clock_probe.f))
design_period_ps = $(shell python3 -c 'import json; print(round(1000 * json.load(open("designs/graph_cluster.json"))["clocks"][$(1)]["period_ns"]))')

$(CLOCK_PROBE_BUILD)/files.f: $(TB_RTL_LIST) $(TB_BENCH_LIST) tb/clock_probe.f tb/tb.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_DEFINES) $(CLOCK_PROBE_SOURCES) > $@

$(CLOCK_PROBE_BUILD)/two_state/bench: $(CLOCK_PROBE_BUILD)/files.f $(CLOCK_PROBE_SOURCES) $(SIM_CELL_MODELS)
	@echo "bench-clock: building the two-state bench with the clock probe"
	@$(call sim_two_state_build,$(CLOCK_PROBE_BUILD)/files.f,$(CLOCK_PROBE_BUILD)/two_state)

# Runs the lines of tb/runs.f (or TEST, as for sim) in the two-state bench at
# the grade, each writing its own VCD, then checks the clocks and the reset
# edges of every VCD with scripts/bench_clock.py.
bench-clock: $(CLOCK_PROBE_BUILD)/two_state/bench
	@mkdir -p $(CLOCK_PROBE_BUILD)/logs; \
	report=$(CLOCK_PROBE_BUILD)/report.txt; : > $$report; \
	rm -f $(CLOCK_PROBE_BUILD)/*.vcd; \
	runs=$$(sed -e 's:#.*::' -e '/^\s*$$/d' $(TB_RUN_LIST)); \
	if [ -n "$(TEST)" ]; then \
	  chosen=$$(printf '%s\n' "$$runs" | grep -E -e '(^| )\+test=$(TEST)( |$$)'); \
	  runs=$${chosen:-+test=$(TEST)}; \
	fi; \
	begin=$$(date +%s.%N); failed=0; vcds=""; \
	while read -r args; do \
	  name=$$(printf '%s' "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(CLOCK_PROBE_BUILD)/logs/$$name.log; \
	  vcd=$(CLOCK_PROBE_BUILD)/$$name.vcd; \
	  start=$$(date +%s.%N); \
	  $(call sim_two_state_run,$(CLOCK_PROBE_BUILD)/two_state,$$args +clock_probe_vcd=$$vcd,$$log); \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  cycles=$$(grep -E '^FIGURE cycles ' $$log | cut -d' ' -f3); \
	  if $(call sim_log_passed,$$log); then \
	    printf 'PASS %-24s %6.2f s  %s cycles  %s\n' "$$name" $$seconds "$$cycles" "$$vcd" | tee -a $$report; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL %-24s %6.2f s  %s\n' "$$name" $$seconds "$$log" | tee -a $$report; \
	    grep -m 3 -E '$(sim_failure_pattern)' $$log | sed -e 's/^/     /' | tee -a $$report; \
	  fi; \
	  vcds="$$vcds $$vcd"; \
	done <<< "$$runs"; \
	python3 scripts/bench_clock.py --clk-period-ps $(call design_period_ps,0) \
	  --ring-period-ps $(call design_period_ps,1) $$vcds | tee -a $$report; \
	checked=$${PIPESTATUS[0]}; \
	seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	printf 'bench-clock: %d runs failed, clock check status %d, %.1f s\n' $$failed $$checked $$seconds | tee -a $$report; \
	[ $$failed -eq 0 ] && [ $$checked -eq 0 ]

# The testbench before its clock change keeps clk at 910 ps when given
# 0.909 ns, so bench-clock must fail on its directed run while the run passes.
CLOCK_PROBE_OLD := $(TB_BUILD)/clock_probe_old
CLOCK_PROBE_OLD_COMMIT := 19201c2

$(CLOCK_PROBE_OLD)/graph_cluster_tb.sv:
	@mkdir -p $(@D)
	@git show $(CLOCK_PROBE_OLD_COMMIT):tb/graph_cluster_tb.sv > $@

bench-clock-old: $(CLOCK_PROBE_OLD)/graph_cluster_tb.sv
	@if $(MAKE) --no-print-directory bench-clock TEST=$(or $(TEST),directed) \
	    CLOCK_PROBE_BUILD=$(CLOCK_PROBE_OLD) CLOCK_PROBE_BENCH=$<; then \
	  echo "bench-clock-old: FAIL, the old testbench passed the clock check"; false; \
	elif ! grep -q '^FAIL ' $(CLOCK_PROBE_OLD)/report.txt && \
	    grep -q '^  clk: FAIL, .* windows differ' $(CLOCK_PROBE_OLD)/report.txt; then \
	  echo "bench-clock-old: PASS, the old testbench's runs passed and its clk windows failed the check"; \
	else \
	  echo "bench-clock-old: FAIL, see $(CLOCK_PROBE_OLD)/report.txt"; false; \
	fi

# Each white-box check against a copy of the design that breaks its rule
white-box-breaks:
	@bash scripts/white_box_breaks.sh

.PHONY: sim bench-clock bench-clock-old white-box-breaks
