#!/bin/bash
# Four-state check of the control outputs after reset

set -euo pipefail
cd "$(dirname "$0")/.."

# A different bench list can be given, to see the check fail on a bad bench
bench_list="${BENCH_LIST:-tb/bench.f}"
build="${BUILD:-build/tb/four_state_check}"
log="$build/logs/test=four_state.four.log"

# run the short case from unknown state with both resets at their minimum
echo "four-state: bench from $bench_list, every register unknown at the start"
status=0
make --no-print-directory sim TEST=four_state SIMULATORS=four TB_BENCH_LIST="$bench_list" TB_BUILD="$build" || status=$?

# the check must have judged the outputs, and found none unknown
checked=$(sed -n -e 's/.*control outputs checked at \([0-9]*\) clk and \([0-9]*\) ring_clk edges.*/\1 \2/p' "$log" | tail -n 1)
unknown=$(grep -c 'control_outputs_known' "$log" || true)
echo "four-state: edges checked (clk, ring_clk): ${checked:-none}; unknown control outputs: $unknown"
if [ "$status" -ne 0 ] || [ -z "$checked" ] || [ "${checked%% *}" -eq 0 ] || [ "${checked##* }" -eq 0 ] || [ "$unknown" -ne 0 ]; then
  grep -m 5 'control_outputs_known' "$log" || true
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS"
