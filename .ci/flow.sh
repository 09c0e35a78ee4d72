#!/bin/bash
# Tile flow of CI: synthesis, floorplan and global placement, then the
# floorplan and scan check and the equivalence of the placed netlist

set -euo pipefail
cd "$(dirname "$0")/.."

threads="${CI_THREADS:-8}"
export HOME="${HOME:-$(mktemp -d)}"
mkdir -p build
start=$SECONDS

make --no-print-directory flow-ci BLOCK=dae_tile NUM_THREADS="$threads"

# Hand the placed layout and its netlists to sign-off's early check
mkdir -p build/dae_tile/ci
cp build/dae_tile/2_1_global.def build/dae_tile/ci/placed.def
cp build/dae_tile/2_1_global.v build/dae_tile/ci/placed.v
cp build/dae_tile/synth/dae_tile.v build/dae_tile/ci/synth.v

echo "flow-ci: tile flow, checks and equivalence passed in $((SECONDS - start)) s"
