# Simulator commands of the project's own checks

# Scan shift: $(1) file list, $(2) log. The kit's table-based flops let a
# value pass two flops on one edge in Verilator 5.046, so the shift runs in
# the four-state simulator, which takes the kit's models as they are.
scan_sim_command = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  -f $(1) $(ASAP7_CELL_MODELS) --top scan_shift_tb > $(2) 2>&1 || { tail -20 $(2); false; }
