#!/bin/bash
# Hand-off views of both levels

set -euo pipefail
cd "$(dirname "$0")/.."
out=build/handoff
rm -rf "$out"
mkdir -p "$out/dae_tile" "$out/graph_cluster"

# copy one file, failing if it is missing or empty
take() {
  local level=$1 file=$2 name=${3:-$(basename "$2")}
  if [ ! -s "$file" ]; then
    echo "handoff: missing $file"
    exit 1
  fi
  cp "$file" "$out/$level/$name"
  echo "handoff: $level: $name"
}

for level in dae_tile graph_cluster; do
  signed=build/signoff/$level

  # layout, abstract, netlist and timing views from the flow
  for ext in gds lef v def; do
    take "$level" "build/$level/5_final.$ext" "$level.$ext"
  done
  for corner in slow typical fast; do
    take "$level" "build/$level/views/${level}_$corner.lib"
  done

  # parasitics and constraints of each corner and mode from the sign-off run
  for corner in SS TT FF; do
    take "$level" "$signed/parasitics/$corner.spef" "${level}_$corner.spef"
  done
  for mode in func shift capture; do
    take "$level" "$signed/timing/$mode/SS/effective.sdc" "${level}_$mode.sdc"
  done
  take "$level" "constraints/$level/$level.sdc" "${level}_source.sdc"

  # activity of the virus and sustained runs, as Tcl and as SAIF, and the IR maps
  for run in virus workload workload_ring; do
    take "$level" "build/checks/power/$level/$run/activity/activity.tcl" "${level}_${run}_activity.tcl"
    take "$level" "build/checks/activity/$level/$run.saif" "${level}_${run}_activity.saif"
  done
  for net in VDD VSS; do
    take "$level" "build/checks/ir/$level/$net.png" "${level}_ir_$net.png"
  done
done

# clock periods of the handed-off constraints against the source
python3 scripts/handoff_periods.py --handoff "$out" --constraints constraints --levels dae_tile graph_cluster
echo "handoff: views in $out"
