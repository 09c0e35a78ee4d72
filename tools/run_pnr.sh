#!/bin/bash
# Run one layout stage
set -uo pipefail

script=$1
log=$2
mkdir -p "$(dirname "$log")"

# Show the flow's progress and the errors, and keep the whole log
laypnr -threads "$NUM_THREADS" -no_splash -exit "$script" 2>&1 | tee "$log" \
    | grep --line-buffered -E '^flow: |^\[(ERROR|CRITICAL)|^Error'
status=${PIPESTATUS[0]}

# The timer only warns when a constraint matches nothing or does nothing.
# The flow's query wrappers stop most of these, and this stops the rest.
if grep -E '^\[WARNING STA-(0361|0363|0366|0471)\]|^\[WARNING STA-[0-9]+\].* not found' "$log"; then
    echo "flow: FAILED: a constraint matches nothing, see $log"
    exit 1
fi
exit "$status"
