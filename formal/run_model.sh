#!/bin/bash
# Run one protocol model

set -u

if [ $# -ne 2 ] && [ $# -ne 5 ]; then
  echo "usage: run_model.sh MODEL DEADLOCK [CONSTANT VALUE EXPECTED_FAILURE_REGEX]"
  exit 2
fi

model=$1
deadlock=$2
constant=${3:-}
value=${4:-}
expected=${5:-}

out=${MODEL_BUILD:-build/formal}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

# name the run and write its source
if [ -n "$constant" ]; then
  name=${model}_${constant,,}_${value,,}
  sed -e "s/^\(  $constant :\).*/\1 $value;/" formal/$model.m > $out/$name.m
  if cmp -s formal/$model.m $out/$name.m; then
    echo "model: $name: constant $constant not found in formal/$model.m"
    exit 1
  fi
  echo "model: $name: $model with $constant = $value, must fail"
else
  name=$model
  cp formal/$model.m $out/$name.m
  echo "model: $name: full check"
fi

# generate and compile the verifier
rumur --quiet --threads $threads --deadlock-detection $deadlock --pack-state off \
  --output $out/$name.c $out/$name.m || exit 1
cc -O2 -mcx16 -o $out/$name $out/$name.c -lpthread || exit 1

# explore
start=$(date +%s)
timeout $limit $out/$name > $out/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states' $out/$name.log | tail -1 | sed 's/^[[:space:]]*//')
failure=$(awk '/error trace for the error/ { take = 1; next }
                take && NF { print; exit }
                /liveness property .* violated/ { print; exit }' $out/$name.log \
  | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')

# judge
if [ $status -eq 124 ]; then
  echo "model: $name: FAIL, no result within $limit s"
  exit 1
fi
if [ -z "$constant" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' $out/$name.log; then
    echo "model: $name: pass, $states, $seconds s"
    exit 0
  fi
  echo "model: $name: FAIL, ${failure:-see $out/$name.log}"
  exit 1
fi
if [ $status -ne 0 ] && echo "$failure" | grep -Eq "$expected"; then
  echo "model: $name: counterexample as expected, $failure ($states, $seconds s)"
  exit 0
fi
echo "model: $name: FAIL, expected a failure matching '$expected', got '${failure:-none}'"
exit 1
