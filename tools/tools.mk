# Tool layer

# synthesis: netlist, reports and stages under $(SYNTH_DIR)
synth_command = { gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; false; }; } && \
  { grep -E '^Note: \[FLOW-04[0-6]\]' $(SYNTH_DIR)/synth.log | sed -e 's/^Note: /synth: /'; true; }

# layout stage: $(1) script, $(2) log
pnr_command = tools/run_pnr.sh $(1) $(2)

# equivalence of a netlist and the RTL: $(1) netlist
equiv_command = tools/equiv.sh $(1)

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@eqcheck --version | tail -1
	@poppy --version
