# Simulator commands of the project's own checks

# Scan shift: $(1) file list, $(2) log. The kit's table-based flops let a
# value pass two flops on one edge in Verilator 5.046, so the shift runs in
# the four-state simulator, which takes the kit's models as they are.
scan_sim_command = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  -f $(1) $(ASAP7_CELL_MODELS) --top scan_shift_tb > $(2) 2>&1 || { tail -20 $(2); false; }

# Netlist run that writes a power run's activity as SAIF: $(1) work folder of
# scripts/activity_saif.py prepare. Times are in ticks of the 1 ps precision.
# The run stops at the window's end, so its exit code is 1 and the status
# file records how it ended. The simulator writes no pins of cells that have
# timing blocks, and the script adds them from the netlist.
activity_sim_command = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  -f $(1)/files.f $(ASAP7_CELL_MODELS) --top $$(cat $(1)/top) $$(cat $(1)/plusargs) \
  --activity $(1)/raw.saif --activity-scope $$(cat $(1)/scope) --activity-from $$(cut -d' ' -f1 $(1)/window) \
  -timeout $$(cut -d' ' -f2 $(1)/window) --status $(1)/status --status-ended > $(1)/sim.log 2>&1 || true
