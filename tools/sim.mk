# Simulator commands of the testbench

SIM_THREADS ?= 4

# Behavioural model of the kit's clock gate for the project's own runs.
# Sign-off brings its own kit models, so this file stays out of tb/bench.f.
SIM_CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/INVx1_ASAP7_75t_R.sv tb/cells/AO22x1_ASAP7_75t_R.sv

# two-state build: $(1) file list, $(2) build folder
sim_two_state_build = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -j $(SIM_THREADS) --top-module $(TB_TOP) -Mdir $(2) -o bench \
  -f $(1) $(SIM_CELL_MODELS) > $(2)/build.log 2>&1 || { grep -A4 -m10 '%Error' $(2)/build.log; false; }

# two-state run: $(1) build folder, $(2) plusargs, $(3) log
sim_two_state_run = $(1)/bench +verilator+quiet $(2) +period_ns=$(SIM_PERIOD_NS) > $(3) 2>&1

# four-state run, compiled and run at once: $(1) file list, $(2) plusargs, $(3) log, $(4) cache folder
sim_four_state_run = mkdir -p $(4) && poppy sim --threads 1 --build-threads $(SIM_THREADS) --cache $(4) \
  --timescale 1ns/1ps -f $(1) $(SIM_CELL_MODELS) --top $(TB_TOP) $(2) +period_ns=$(SIM_PERIOD_NS) > $(3) 2>&1

# Failure lines of the bench and of both simulators
sim_failure_pattern = ERROR|BENCH FAIL|%Error|Assertion failed|error:

# A run passes when it ends with BENCH PASS, leaving aside the simulator's
# own closing lines, and reports no failure: $(1) log
sim_log_passed = [ "$$(grep -v -e '^- ' -e '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS" ] && \
  ! grep -q -E '$(sim_failure_pattern)' $(1)
