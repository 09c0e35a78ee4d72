#!/bin/bash
# Own checks of both levels

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/own_checks
passed=0
failed=0
failures=()

check() {
  local name="$1"
  shift
  echo "own checks: ${name} ..."
  if "$@" >"build/own_checks/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "own checks: ${name} passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "own checks: ${name} FAILED; last lines of build/own_checks/${name}.log:"
    tail -n 15 "build/own_checks/${name}.log"
  fi
}

# placed design against the floorplan and scan targets
check floorplan_tile make floorplan-check BLOCK=dae_tile
check floorplan_cluster make cluster-check

# SLVT share of the final netlist at each level, where the cluster's own
# cells are held to the goal that leakage recovery on the spine sets
check slvt_tile tclsh flow/common/vt_count.tcl build/dae_tile/5_final.v 32
check slvt_cluster tclsh flow/common/vt_count.tcl build/graph_cluster/5_final.v 3.0

# leakage stage against a copy that lets clock gates move
check leakage_break_tile make leakage-break BLOCK=dae_tile
check leakage_break_cluster make cluster-leakage-break

# scan shift through every chain
check scan_tile make scan-check LEVEL=dae_tile
check scan_cluster make scan-check LEVEL=graph_cluster

# bench clocks and resets at the grade, read from every run
check bench_clock make bench-clock

# no control output unknown after reset
check four_state bash scripts/four_state_check.sh

# flat timing across both levels, every mode, SS and FF
check flat_timing make cluster-flat-timing

# placed cells of the whole cluster, against the plan
check cluster_cells make cluster-cells

# virus over sustained power, and the sustained power goals, at each level
check power_ratio_tile make power-ratio LEVEL=dae_tile
check power_ratio_cluster make power-ratio LEVEL=graph_cluster

# power of each unit in both runs
check power_table_tile make power-table LEVEL=dae_tile
check power_table_cluster make power-table LEVEL=graph_cluster

# activity of the power runs as SAIF, read back on the final netlists
check activity_tile make activity-saif LEVEL=dae_tile
check activity_cluster make activity-saif LEVEL=graph_cluster

# IR maps at each level
check ir_maps_tile make ir-maps LEVEL=dae_tile
check ir_maps_cluster make ir-maps LEVEL=graph_cluster

# hot spots of each rail with what lies under them
check ir_hotspots_tile make ir-hotspots LEVEL=dae_tile
check ir_hotspots_cluster make ir-hotspots LEVEL=graph_cluster

echo "own checks: failed: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
