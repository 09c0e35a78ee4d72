#!/bin/bash
# Checks of every landing

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads="${CI_THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "ci: ${name} ..."
  local start=$SECONDS
  if "$@" >"build/ci/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name} FAILED in $((SECONDS - start)) s; last lines of build/ci/${name}.log:"
    tail -n 25 "build/ci/${name}.log"
  fi
}

# run the bench, design and lock checks with mutants and coverage
step bench signoff run signoff/graph_cluster.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/ci/signoff-bench

# run the white-box checks in the four-state simulator, and see each fail on its broken copy
step white_box bash -c 'make sim SIMULATORS=four TB_BUILD=build/ci/tb && make white-box-breaks'

# place the tile and prove its netlist
step tile_flow bash .ci/flow.sh

# synthesize the top for its early check
step cluster_netlist make cluster-early-netlist

# hold the constraints of each level to the limits
step early_tile signoff run signoff/dae_tile.toml --early build/dae_tile/ci/placed.def -j "$threads" --out build/ci/signoff-early-tile
step early_cluster signoff run signoff/graph_cluster.toml --early build/graph_cluster/ci/synth.v -j "$threads" --out build/ci/signoff-early-cluster

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
