#!/bin/bash
# Hand-off views of both levels

set -euo pipefail
cd "$(dirname "$0")/.."
out=build/handoff
rm -rf "$out"
mkdir -p "$out/dae_tile" "$out/graph_cluster"

# collect a level's views, failing on any that is missing
collect() {
  local level=$1
  shift
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "handoff: missing $file"
      exit 1
    fi
    cp "$file" "$out/$level/"
    echo "handoff: $level: $(basename "$file")"
  done
}

collect dae_tile build/dae_tile/5_final.gds build/dae_tile/5_final.lef build/dae_tile/5_final.v \
  build/dae_tile/5_final.spef build/dae_tile/5_final.sdc build/dae_tile/5_final.def \
  build/dae_tile/views/dae_tile_slow.lib build/dae_tile/views/dae_tile_typical.lib build/dae_tile/views/dae_tile_fast.lib
collect graph_cluster build/graph_cluster/5_final.gds build/graph_cluster/5_final.lef build/graph_cluster/5_final.v \
  build/graph_cluster/5_final.spef build/graph_cluster/5_final.def constraints/graph_cluster/graph_cluster.sdc \
  build/graph_cluster/views/graph_cluster_slow.lib build/graph_cluster/views/graph_cluster_typical.lib \
  build/graph_cluster/views/graph_cluster_fast.lib

# activity of the virus and sustained runs, and the IR maps, from the own checks
for level in dae_tile graph_cluster; do
  for run in virus workload; do
    activity=build/checks/power/$level/$run/activity/activity.tcl
    if [ ! -s "$activity" ]; then
      echo "handoff: no $run activity for $level; run make power-ratio LEVEL=$level first"
      exit 1
    fi
    cp "$activity" "$out/$level/${run}_$(basename "$activity")"
    echo "handoff: $level: ${run} activity"
  done
  cp build/checks/ir/"$level"/*.png "$out/$level/" 2>/dev/null || { echo "handoff: no IR maps for $level"; exit 1; }
done
echo "handoff: views in $out"
